# Tranas-U3A

Tranas-U3A is the USB3 tunnel adapter of a USB4 dock router. Each adapter
engine terminates one SuperSpeedPlus link from the dock's internal hub, checks
and acknowledges its packets, and carries them across the USB4 transport layer
as HopID-tagged TLPs with per-path credits. The block is flat on ASAP7 with a
709 ps core clock, an asynchronous 200 MHz register ring, memory BIST and full
scan. This build has five engines (ENGINES = 5) and 30 SRAM macros.

![Routed layout of release 1.2: signal routing on M2 to M7, macros in mirrored pairs against the north and south edges](runs/routed.png)

**Release 1.2: commit `6ae6100`, SIGNOFF PASS from `make signoff`, with every own
script passing, and SIGNOFF PASS from the release run (`signoff run --release`)
on the same layout.** Release 1.2 gives back the
area that release 1.1 spent on hold repair and on mending the clock tree
after routing, and fixes the power grid at the 1.1 IR peak. The RTL, the
constraints and the testbench are those of 1.1, and the testbench of 1.0
judges it unchanged. `make signoff` on a clean checkout of commit `6ae6100`,
with `build/` empty, rebuilt the GDS, the views and every check (run
release_1_2 in `runs/release_1_2.rst`, figures in `runs/signoff.csv`), and
the release run on that layout compared every figure with the record and
passed (same run record). Later
commits change only documents and run records. The figures below come from
that run unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| per-engine rate, 1,024-byte packets | at least 20 Gb/s | 20.00 Gb/s | bench workload |
| per-engine rate, credits 1.2 us late | at least 20 Gb/s | 20.00 Gb/s, every engine both ways | bench credit_delay |
| header latency, hub_in to tunnel_out | at most 9 cycles | 7 | bench latency |
| LGOOD latency | at most 7 cycles | 4 | bench latency |
| BIST of all macros, start to last result read | under 50,000 cycles | 5,670; the bist run also passes on the routed netlist | bench bist, sign-off gatesim |
| setup slack at SS, 709 ps, 5% OCV, every mode | not negative | +33.0 ps | sign-off slack |
| hold slack at FF, every mode | not negative | +11.4 ps | sign-off slack |
| clock slew at TT, port skew at SS | 60 ps, 35.5 ps | 43.9 ps, 19.1 ps | sign-off clocks |
| longest scan chain | at most 1,000 flops | 811 (42 chains) | scan shift check |
| SLVT share of cells | at most 25% | 9.3% | `scripts/vt_share.py` on the routed DEF |
| static IR drop | at most 3% per rail (this release's target 2.0%) | 1.08% VDD, 1.45% VSS | sign-off ir |
| DRC, LVS | as a stock block | pass | sign-off drc, lvs |
| coverage, lines and branches | 90% | 99.2%, 99.2% | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | 93.3%, 95.0% | sign-off mutants |
| workload power at TT, sum over instances | at most 100 mW | 63.0 mW | sign-off power, `scripts/power_groups.py` |
| power that the IR run carries | - | 182.0 mW (typical-only SRAM views) | sign-off power and ir |
| hold cells in the routed layout | at most 6,000 (this release's target) | 3,040 | `make hold-cells` |
| fall of routed standard-cell area | at least the 1,211.5 um2 of the removed hold cells (this release's target) | 1,202.8 um2, missed by 8.7 um2 | `make hold-cells`, run hold_recovery |
| die area | at most 58,637 um2 | 58,636.8 um2 (379.885 x 154.354 um) | sign-off goals |

The outline is fixed by coordinates: a core of 375.786 x 150.120 um inside a
die of 379.885 x 154.354 um. The design is flat, so there is one level, and
flat timing across a hierarchy does not apply.

## Release 1.2 against releases 1.1 and 1.0

| figure | 1.0 (d99f95c) | 1.1 (`6fba2f3`) | 1.2 (`6ae6100`) | run |
|---|---|---|---|---|
| synthesized cells | 95,051 | 89,287 | 89,287 | sign-off design |
| routed standard cells | 126,268 | 122,078 | 106,649 | `make hold-cells` on each layout |
| hold cells | 13,272 | 19,084 | 3,040 | `make hold-cells` |
| hold cells on macro inputs | 1,000 | 1,379 | 737 | `make hold-cells` |
| hold cells on port paths | 1,366 | 1,930 | 1,300 | `make hold-cells` |
| hold cells on scan shift paths | 10,414 | 12,661 | 578 | `make hold-cells` |
| hold cells on BIST paths | 33 | 103 | 6 | `make hold-cells` |
| hold cells on functional paths | 459 | 3,011 | 419 | `make hold-cells` |
| clock tree buffers (1.2: 30 of them carry the macro gates) | 5,446 | 1,865 | 2,007 | routed netlist |
| mean clock insertion at SS, FF | 354.0, 211.5 ps | 335.1, 208.8 ps | 292.5, 180.6 ps | `make hold-cells` |
| tree levels | 7 to 9 | 5 to 10 | 6 to 8 | `make hold-cells` |
| standard-cell area, routed | 23,575.3 um2 | 21,381.2 um2 | 20,178.4 um2 | sign-off figures, `make hold-cells` |
| workload power: SRAM macros | 118.1 mW | 20.9 mW | 20.8 mW | power groups |
| workload power: clock buffers and inverters | 21.1 mW | 14.5 mW | 15.2 mW | power groups |
| workload power: registers | 18.4 mW | 14.0 mW | 14.0 mW | power groups |
| workload power: combinational cells | 10.1 mW | 10.2 mW | 9.6 mW | power groups |
| workload power: clock gates | 2.1 mW | 3.6 mW | 3.4 mW | power groups |
| workload power, sum | 169.9 mW | 63.2 mW | 63.0 mW | power groups |
| power that the IR run carries | 171.9 mW | 182.2 mW | 182.0 mW | sign-off power |
| setup slack at SS | +11.0 ps | +16.0 ps | +33.0 ps | sign-off slack |
| hold slack at FF | +6.7 ps | +9.4 ps | +11.4 ps | sign-off slack |
| port skew at SS | 24.5 ps | 22.7 ps | 19.1 ps | sign-off clocks |
| port clock moves in the ECO stage | no such stage | 20 | 0 | flow log |
| static IR drop, VDD and VSS | 1.45%, 1.55% | 2.74%, 1.72% | 1.08%, 1.45% | sign-off ir |

The 1.0 and 1.1 figures come from runs closure_signoff and release_1_1. The
hold cells, clock buffers, insertion and levels of 1.0 and 1.1 come from
layouts rebuilt from commits `d99f95c` and `c029fae` (the flow of `6fba2f3`,
with later documents), which gave 23,575.3 and 21,381.2 um2 of routed
standard cells again (run hold_recovery). Workload power is the sum of
sign-off's per-instance power under the workload run at TT, split by
`scripts/power_groups.py`. The IR analysis carries more: every macro's
workload power plus a whole full access on top, which
`scripts/macro_power.py` holds to at least the specification's figure.

Hold cells fell because the scan chains are cut again after the tree, so
that chain neighbours share their leaf, and because the macro clock gates
hang on buffers of their own instead of loading upper tree nets. The
constraints are read again on the routed tree before each repair, and the
hold margin is derived from measured flow-to-sign-off differences (1 ps,
against 9 ps in 1.1). The IR peak of 1.1 sat at a row end that ran 9 um on
its rails before the first via stack, under a leaf clock buffer. The M9
straps are now 0.4 um wide at a 5.4 um pitch, so no rail end lies more than
5.45 um from a stack. The causes and each step's figures are in
`runs/hold_recovery.rst`.

Releases 1.0 and 1.1 are rebuilt from their own commits: `git checkout
d99f95c` or `git checkout 6fba2f3`, then `make signoff` with `build/` empty,
as runs closure_signoff and release_1_1 recorded.

## Closed and open

Closed in 1.2:
- Release 1.2 signs off: SIGNOFF PASS from `make signoff` on a clean
  checkout of commit `6ae6100` and from the release run on its layout
  (run release_1_2), with the testbench of 1.0 unchanged.
- Hold cells: 3,040 against 19,084 in 1.1 and the target of 6,000, with
  hold at FF and setup at SS met in every mode (figures above).
- The ECO stage makes no port clock move (20 in 1.1), and a macro's gate
  buffer now moves with its wrapper's gate where a move is made (design
  review, row K2).
- Static IR drop: 1.08% on VDD and 1.45% on VSS, against the target of
  2.0% on each rail.
- The worst setup and hold paths of the release layout, with their clock
  arrivals and hold cells, are in `runs/release_1_2.rst` (`make worst-paths`).
- The changed plan was reviewed again (`doc/design_review.rst`, rows L1 to
  L25).

Open:
- Routed standard-cell area fell by 1,202.8 um2, 8.7 um2 less than the
  1,211.5 um2 that the removed hold cells took. On the finer power grid the
  tree builder makes 95 more buffers than on the 1.1 grid, and five layouts
  on that grid missed by 6.6 to 122.0 um2. On the 1.1 grid (trial3) the
  target was met by 13.7 um2 (`runs/hold_recovery.rst`).
- Port input registers carry 1,035 hold cells (about four a bit on
  `hub_in_data` and `tunnel_in_data`), set by the minimum input delay of 0
  from the register at the mean. Clocking them earlier was not tried.
- The ECO's rule that moves a macro's gate buffer with its wrapper's gate is
  not exercised, since the release layout needs no move (design review, L8
  and L9). No mode times a scan capture cycle at speed (L4).
- Three surviving mutants, listed in `doc/design_review.rst` with the
  reason the testbench misses each. The testbench is locked, so no run was
  added for them.
- Short packets with late credits: at 64 bytes a 1.2 us round trip carries
  about 13.6 Gb/s each way, and no run measures it. The buffers are sized for
  maximum packets, as the requirements state.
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
| `make hold-cells` | hold cells of the routed layout by path class, stage and unit, with the clock figures |
| `make worst-paths` | the five worst setup and hold paths of the last `make signoff`, with clock arrivals and hold cells |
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
