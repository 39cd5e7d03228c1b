# Tranas-U3A

Tranas-U3A is the USB3 tunnel adapter of a USB4 dock router. Each adapter
engine terminates one SuperSpeedPlus link from the dock's internal hub, checks
and acknowledges its packets, and carries them across the USB4 transport layer
as HopID-tagged TLPs with per-path credits. The block is flat on ASAP7 with a
709 ps core clock, an asynchronous 200 MHz register ring, memory BIST and full
scan. This build has five engines (ENGINES = 5) and 30 SRAM macros.

![Routed layout of release 1.1: signal routing on M2 to M7, macros in mirrored pairs against the north and south edges](runs/routed.png)

**Release 1.1: commit `6fba2f3`, SIGNOFF PASS.** Release 1.1 recovers the area
and power that release 1.0 spent without function, in the same outline and
judged by the testbench of 1.0 unchanged. `make signoff` on a clean checkout
of commit `6fba2f3`, with `build/` empty, rebuilt the GDS, the views and every
check, and `signoff run signoff/tranas_u3a.toml --release` then ran on the same
layout (run release_1_1 in `runs/release_1_1.rst`, figures in
`runs/signoff.csv`). Later commits change only documents and run records. The
figures below come from that run unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| per-engine rate, 1,024-byte packets | at least 20 Gb/s | 20.00 Gb/s | bench workload |
| per-engine rate, credits 1.2 us late | at least 20 Gb/s | 20.00 Gb/s, every engine both ways | bench credit_delay |
| header latency, hub_in to tunnel_out | at most 9 cycles | 7 | bench latency |
| LGOOD latency | at most 7 cycles | 4 | bench latency |
| BIST of all macros, start to last result read | under 50,000 cycles | 5,670; the bist run also passes on the routed netlist | bench bist, sign-off gatesim |
| setup slack at SS, 709 ps, 5% OCV, every mode | not negative | +16.0 ps | sign-off slack |
| hold slack at FF, every mode | not negative | +9.4 ps | sign-off slack |
| clock slew at TT, port skew at SS | 60 ps, 35.5 ps | 51.4 ps, 22.7 ps | sign-off clocks |
| longest scan chain | at most 1,000 flops | 799 (42 chains) | scan shift check |
| SLVT share of cells | at most 25% | 7.8% | `scripts/vt_share.py` on the routed DEF |
| static IR drop | at most 3% per rail | 2.74% VDD, 1.72% VSS | sign-off ir |
| DRC, LVS | as a stock block | pass | sign-off drc, lvs |
| coverage, lines and branches | 90% | 99.2%, 99.2% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | 93.3%, 95.0% | sign-off mutants |
| workload power at TT, sum over instances | at most 100 mW (this release's target) | 63.2 mW | sign-off power, `scripts/power_groups.py` |
| power that the IR run carries | - | 182.2 mW (typical-only SRAM views) | sign-off power and ir |
| die area | at most 58,637 um2 | 58,636.8 um2 (379.885 x 154.354 um) | sign-off goals |

The outline is fixed by coordinates: a core of 375.786 x 150.120 um inside a
die of 379.885 x 154.354 um. The design is flat, so there is one level, and
flat timing across a hierarchy does not apply.

## Release 1.1 against release 1.0

| figure | 1.0 (d99f95c) | 1.1 (`6fba2f3`) | run |
|---|---|---|---|
| synthesized cells | 95,051 | 89,287 | sign-off design |
| flops | 36,806 | 32,975 | sign-off design |
| standard-cell area, synthesized | 17,612.3 um2 | 16,191.1 um2 | `make utilization` |
| standard-cell area, routed | 23,575.3 um2 | 21,381.2 um2 | sign-off figures |
| standard cells in the fixed core less macros, synthesized | 45.4% | 41.8% | `make utilization` |
| row utilization, placed | 58.6% | 53.8% | floorplan check |
| workload power: SRAM macros | 118.1 mW | 20.9 mW | power groups |
| workload power: clock buffers and inverters | 21.1 mW | 14.5 mW | power groups |
| workload power: registers | 18.4 mW | 14.0 mW | power groups |
| workload power: combinational cells | 10.1 mW | 10.2 mW | power groups |
| workload power: clock gates | 2.1 mW | 3.6 mW | power groups |
| workload power, sum | 169.9 mW | 63.2 mW | power groups |
| power that the IR run carries | 171.9 mW | 182.2 mW | sign-off power |
| setup slack at SS | +11.0 ps | +16.0 ps | sign-off slack |
| hold slack at FF | +6.7 ps | +9.4 ps | sign-off slack |
| static IR drop, VDD and VSS | 1.45%, 1.55% | 2.74%, 1.72% | sign-off ir |

The 1.0 figures come from run closure_signoff, and its area, utilization and
power groups from a clean rebuild of d99f95c, which gave the same
synthesized netlist (run power_recovery). Workload power is the sum of
sign-off's per-instance power under the workload run at TT, split by
`scripts/power_groups.py`. The IR analysis carries more:
every macro's workload power plus a whole full access on top, the
specification's 4 mW for a 256x64 and the kit's 3.9 mW full-clock figure
(above the specification's 2.5 mW) for a 128x64. `scripts/macro_power.py`
holds each instance to at least the specification's figure. The causes and
each fix's figures are in `runs/power_recovery.rst`.

The static IR drop on VDD is the one figure that got worse. It rose from
1.45% to 2.74%, at a row end beside engine 4's header macros where a leaf
clock buffer sits, and stays under the 3% limit. Its cause was not looked
into further.

Release 1.0 is rebuilt from its own commit: `git checkout d99f95c`, then
`make signoff` with `build/` empty, as run closure_signoff recorded.

## Closed and open

Closed in 1.1:
- The ingress queue holds 16 beats, its bound, with no room flag. The bound
  is proved by induction (`formal/ingress_bound.sby`, in `make model` and in
  CI), and an assertion in the RTL, carried by every testbench run, fails on
  a push into a full queue. `hub_in_ready` no longer depends on the queues.
  The ready_low run passes. Its `+require_ready_low` variant, which the
  locked testbench keeps, fails with "hub_in_ready never fell", since ready
  can no longer fall outside a reset.
- Synthesis prints no SV-276: the queues and the skid that could be read past
  their ends are now 16 entries deep or use one-hot pointers.
- Each macro's clock is gated by its access, and registers whose readers
  wait for a valid bit load only with a beat. Workload power is 63.2 mW
  against the target of 100 mW.
- The changed plan was reviewed again (`doc/design_review.rst`, rows A1 to
  A8).
- Setup and hold keep more margin than in 1.0. The first layout of 1.1
  (commit c4bc0c3) missed setup on a scan input path by 11.6 ps and port
  skew by 5.7 ps, because the port budgets still counted from the register
  that stood at the mean before routing. The ECO stage now reads the budgets
  again on the routed layout and moves the clocks of port registers that lie
  far from the mean (`runs/release_1_1.rst`, `doc/design_review.rst` rows K1
  to K8).

Open (none of these is a sign-off item):
- Three surviving mutants, listed in `doc/design_review.rst` with the
  reason the testbench misses each. The testbench is locked for this
  release, so no run was added for them.
- Short packets with late credits: at 64 bytes a 1.2 us round trip carries
  about 13.6 Gb/s each way, and no run measures it. The buffers are sized for
  maximum packets, as the requirements state.
- A moved wrapper gate takes its registers away from the 40 ps lead of their
  macro's clock, and hold repair then pads the macro inputs (48 to 112 hold
  cells per tile). Moving the macro gate with them is not done.
- The link reads a DP header's length from bits [47:32] and the receive path
  from bits [42:32]. A length above 1,024 bytes is outside the interface, and
  nothing rejects it.

## Building and testing

The test command, which CI runs from a clean clone through `.ci/run`:

    make ci

It runs the model's and scripts' tests, the proof of the ingress queue bound
with its failing variants, `signoff run signoff/tranas_u3a.toml --only
lock,design,bench,coverage,mutants`, synthesis and the flow to GDS, a layout
gate after placement, `signoff run --early` on the placed DEF, the floorplan
and utilization checks, a gate on router violations and the flow's final
slack, the SLVT share, the equivalence check of the routed netlist, and the
four-state and scan shift simulations. A clean clone of commit `fb223df`
passed it through `.ci/run`, with an empty HOME, in 21 minutes on this
machine.

Other targets:

| target | what it does |
|---|---|
| `make final` | synthesis and the flow to GDS |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and one SDC per mode in `build/views/`, then `scripts/check_views.py` |
| `make signoff` | the flow, the views, the whole `signoff run` (recorded in `runs/signoff.csv`) and the project's own checks, the power split among them; outside CI |
| `make utilization` | the standard cells' share of the fixed core |
| `make picture`, `make routed-picture` | layout pictures in `runs/` |
| `make model` | the Murphi models, the proof of the ingress queue bound and their failing variants, outside CI |

The project needs the installed sign-off command `signoff`; only its SIGNOFF
PASS signs the block off. Synthesis, place and route, simulation and
equivalence tools, their versions and which step each runs are described in
`tools/README.rst`. The flow is OpenROAD-flow-scripts from `$FLOW_HOME` on the
ASAP7 platform. The proof runs in SymbiYosys with the Yices solver.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` behavioural SRAM models |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, its tests and the vector generator |
| `tests/cases/` | generated vectors; `tests/fourstate/`, `tests/scanshift/` own checks; `tests/scripts/` tests of the own scripts |
| `formal/` | Murphi models of the link layer and the proof of the ingress queue bound |
| `constraints/` | SDC for the func, bist and shift modes |
| `flow/` | flow settings and the floorplan, pin, grid, scan, clock, routing, ECO and view scripts |
| `scripts/` | the project's own checks and reports |
| `tools/` | everything tied to the team's tools |
| `signoff/` | sign-off configuration, locked limits and pending misses |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table, run records, sign-off figures and layout pictures |
