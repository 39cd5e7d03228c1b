# Tranas-U3A

Tranas-U3A is the USB3 tunnel adapter of a USB4 dock router. Each adapter
engine terminates one SuperSpeedPlus link from the dock's internal hub, checks
and acknowledges its packets, and carries them across the USB4 transport layer
as HopID-tagged TLPs with per-path credits. The block is flat on ASAP7 with a
709 ps core clock, an asynchronous 200 MHz register ring, memory BIST and full
scan. This build has five engines (ENGINES = 5) and 30 SRAM macros.

![Routed layout: signal routing on M2 to M7, macros in mirrored pairs against the north and south edges](runs/routed.png)

**Release 1.1 is not signed off.** `make signoff` on a clean checkout of commit
`c4bc0c3` gave SIGNOFF FAIL on two checks, both listed in `signoff/pending`:
setup at SS of -11.6 ps on a scan input path that carries 12 hold buffers, and
port skew of 41.2 ps against 35.5 ps (run release_1_1 in
`runs/release_1_1.rst`). Every own script passed. Workload power fell from
169.9 to 63.1 mW (macros 118.1 to 20.9 mW), synthesized cells from 95,051 to
89,287 and registers from 36,806 to 32,975 (`runs/power_recovery.rst`). The
release run was not run. The table below still gives release 1.0
(commit `d99f95c`, SIGNOFF PASS), which is rebuilt by `git checkout d99f95c`
and `make signoff` with `build/` empty.

| target | limit | measured | run |
|---|---|---|---|
| per-engine rate, 1,024-byte packets | at least 20 Gb/s | 20.00 Gb/s | bench workload |
| per-engine rate, credits 1.2 us late | at least 20 Gb/s | 20.00 Gb/s, every engine both ways | bench credit_delay |
| header latency, hub_in to tunnel_out | at most 9 cycles | 7 | bench latency |
| LGOOD latency | at most 7 cycles | 4 | bench latency |
| BIST of all macros, start to last result read | under 50,000 cycles | 5,670, also on the routed netlist | bench bist, sign-off gatesim |
| setup slack at SS, 709 ps, 5% OCV, every mode | not negative | +11.0 ps | sign-off slack |
| hold slack at FF, every mode | not negative | +6.7 ps | sign-off slack |
| clock slew at TT, port skew at SS | 60 ps, 35.5 ps | 50.4 ps, 24.5 ps | sign-off clocks |
| longest scan chain | at most 1,000 flops | 892 (42 chains) | scan shift check |
| SLVT share of cells | at most 25% | 7.5% | `scripts/vt_share.py` on the routed DEF |
| static IR drop | at most 3% per rail | 1.45% VDD, 1.55% VSS | sign-off ir |
| DRC, LVS | as a stock block | pass | sign-off drc, lvs |
| coverage, lines and branches | 90% | 99.3%, 99.4% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 95.0% | sign-off mutants |
| power under the workload, TT | - | 171.9 mW (estimate, typical-only SRAM views) | sign-off power |
| die area | at most 58,637 um2 | 58,636.8 um2 (379.885 x 154.354 um) | sign-off goals |

The outline is fixed by coordinates: a core of 375.786 x 150.120 um inside a
die of 379.885 x 154.354 um. The cut-through RTL fills 45.4% of the core less
the macros with standard cells (`make utilization`). The design is flat, so
there is one level, and flat timing across a hierarchy does not apply.

## Closed and open

Closed:
- The tunnel-to-hub rate with late credits. The transmit path now cuts
  through, after a review, a model run and a reference-model change
  (`runs/cut_through.rst`, `doc/design_review.rst` rows C1 to C8).
- The fixed outline, held by the floorplan check in CI.
- The hand-off views (`make views`) and their check, and the integration
  notes (`doc/integration.rst`).
- The full BIST run on the routed netlist: sign-off's gate-level simulation
  runs the bist run on the final netlist from three random starts and from
  all ones, 5,670 cycles from start to last result, and the bist mode closes
  at 709 ps in the sign-off timing.
- The scan shift simulation through every one of the 42 chains of the routed
  netlist (`make scanshift`).
- Every check of the whole sign-off run, from one `make signoff`, and the
  release run (`--release`, SIGNOFF PASS, recorded in
  `runs/closure_signoff.rst`).

Open (none of these is a sign-off item):
- `hub_in_ready` never falls outside a reset, so the ingress queue's spare
  entries and room flag go unused. The bench keeps the original requirement
  that it must fall behind `+require_ready_low`, where it fails.
- Two surviving mutants that no port shows, listed in
  `doc/design_review.rst`.
- Short packets with late credits: at 64 bytes a 1.2 us round trip carries
  about 13.6 Gb/s each way, and no run measures it. The buffers are sized for
  maximum packets, as the requirements state.

## Building and testing

The test command, which CI runs from a clean clone through `.ci/run`:

    make ci

It runs the model's and scripts' tests, `signoff run signoff/tranas_u3a.toml
--only lock,design,bench,coverage,mutants`, synthesis and the flow to GDS, a
layout gate after placement, `signoff run --early` on the placed DEF, the
floorplan and utilization checks, a gate on router violations and the flow's
final slack, the SLVT share, the equivalence check of the routed netlist, and
the four-state and scan shift simulations. A clean clone of commit
`d99f95c` passed it in 15 minutes on this machine.

Other targets:

| target | what it does |
|---|---|
| `make final` | synthesis and the flow to GDS |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and one SDC per mode in `build/views/`, then `scripts/check_views.py` |
| `make signoff` | the flow, the views, the whole `signoff run` (recorded in `runs/signoff.csv`) and the project's own checks; outside CI |
| `make utilization` | the standard cells' share of the fixed core |
| `make picture`, `make routed-picture` | layout pictures in `runs/` |
| `make model` | the Murphi models and their failing variants, outside CI |

The project needs the installed sign-off command `signoff`; only its SIGNOFF
PASS signs the block off. Synthesis, place and route, simulation and
equivalence tools, their versions and which step each runs are described in
`tools/README.rst`. The flow is OpenROAD-flow-scripts from `$FLOW_HOME` on the
ASAP7 platform.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` behavioural SRAM models |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, its tests and the vector generator |
| `tests/cases/` | generated vectors; `tests/fourstate/`, `tests/scanshift/` own checks; `tests/scripts/` tests of the own scripts |
| `formal/` | Murphi models of the link layer |
| `constraints/` | SDC for the func, bist and shift modes |
| `flow/` | flow settings and the floorplan, pin, grid, scan, clock, routing, ECO and view scripts |
| `scripts/` | the project's own checks and reports |
| `tools/` | everything tied to the team's tools |
| `signoff/` | sign-off configuration, locked limits and pending misses |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table, run records, sign-off figures and layout pictures |
