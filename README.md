# Tranas-U3A

Tranas-U3A is the USB3 tunnel adapter of a USB4 dock router. Each adapter
engine terminates one SuperSpeedPlus link from the dock's internal hub, checks
and acknowledges its packets, and carries them across the USB4 transport layer
as HopID-tagged TLPs with per-path credits. The block is flat on ASAP7 with a
709 ps core clock, an asynchronous 200 MHz register ring, memory BIST and full
scan. This build has five engines (ENGINES = 5) and 30 SRAM macros.

![Routed layout of release 1.3: signal routing on M2 to M7, macros in mirrored pairs against the north and south edges](runs/routed.png)

**Release 1.3: commit `c67adb3`, SIGNOFF PASS with every own script passing
from `make signoff`, and SIGNOFF PASS from the release run (`signoff run
--release`) on the same layout.** Release 1.3 drops a DP header whose length
is above 1,024 bytes on both sides, as the interface now specifies, and was
made as a functional ECO on the signed-off 1.2 layout: same outline, same
pins, and every unchanged cell where it was (the [frozen] check of sign-off
passes against the 1.2 layout). The RTL and testbench changes stand as patches
in `eco/`, so that `make` still rebuilds the 1.2 layout from the frozen RTL
before patching it. `make signoff` on a clean checkout of commit `c67adb3`,
with `build/` empty, rebuilt the 1.2 layout, the ECO, the GDS, the views and
every check (run release_1_3 in `runs/release_1_3.rst`, figures in
`runs/signoff.csv`), and the release run on that layout compared every figure
with the record. Later commits change only documents and run records. The
figures below come from that run unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| per-engine rate, 1,024-byte packets | at least 20 Gb/s | 20.00 Gb/s | bench workload |
| per-engine rate, credits 1.2 us late | at least 20 Gb/s | 20.00 Gb/s, every engine both ways | bench credit_delay |
| header latency, hub_in to tunnel_out | at most 9 cycles | 7 | bench latency |
| LGOOD latency | at most 7 cycles | 4 | bench latency |
| BIST of all macros, start to last result read | under 50,000 cycles | 5,670; the bist run also passes on the routed netlist | bench bist, sign-off gatesim |
| setup slack at SS, 709 ps, 5% OCV, every mode | not negative (this release: name the path below +20 ps) | +19.5 ps | sign-off slack |
| hold slack at FF, every mode | not negative | +9.9 ps | sign-off slack |
| clock slew at TT, port skew at SS | 60 ps, 35.5 ps | 43.9 ps, 18.9 ps | sign-off clocks |
| longest scan chain | at most 1,000 flops | 811 (42 chains, unchanged by the ECO) | scan shift check |
| SLVT share of cells | at most 25% | 9.3% | `scripts/vt_share.py` on the routed DEF |
| static IR drop | at most 3% per rail | 1.08% VDD, 1.45% VSS | sign-off ir |
| DRC, LVS | as a stock block | pass | sign-off drc, lvs |
| coverage, lines and branches | 90% | 99.2%, 99.2% with the further bench; 99.1%, 99.1% by the twelve runs alone | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 95.0% with the further bench; 93.3%, 95.0% by the twelve runs alone, which bind at a release | sign-off mutants |
| workload power at TT, sum over instances | at most 100 mW | 63.0 mW | sign-off power, `scripts/power_groups.py` |
| hold cells in the routed layout | at most 6,000 | 3,049 | `make hold-cells` |
| layout frozen against 1.2 | ports, pins, pin order, outline, placement, clock tree | pass, 5 moved and 56 removed cells listed | sign-off frozen |
| die area | unchanged, 58,636.8 um2 | 58,636.8 um2 (379.885 x 154.354 um) | sign-off goals |

Setup ends at +19.5 ps, below +20 ps. The worst path runs from the input port
`tunnel_out_ready` to `u_tunnel_if.skid_count[3]`, the worst path of 1.2 as
well (+33.0 ps there). The repair after the patch runs hold repair with its
setup repair, found this path under its 1 ps hold margin and gave it a hold
cell, which costs it about 13.5 ps. The second (+23.0 ps, to `skid_count[4]`)
carries such a cell too. The next three (+23.7 to +26.1 ps) end at registers
of the change (`header_valid`, `header_error`, `data_mode`) and run through
the oversize compare and the gate behind their old cones. The five worst paths
are listed in `runs/release_1_3.rst`.

## Release 1.3 against release 1.2

| figure | 1.2 (`6ae6100`) | 1.3 (`c67adb3`) | run |
|---|---|---|---|
| synthesized cells | 89,287 | 89,600 (synthesis of the patched RTL) | sign-off design |
| routed standard cells | 106,649 | 106,749 | `scripts/vt_share.py` |
| cells added by the ECO | - | 156 | sign-off frozen |
| cells removed | - | 56 | sign-off frozen |
| cells resized | - | 50 | sign-off frozen |
| cells moved | - | 5 | sign-off frozen |
| nets routed again | - | 497 | sign-off frozen |
| setup slack at SS | +33.0 ps | +19.5 ps | sign-off slack |
| hold slack at FF | +11.4 ps | +9.9 ps | sign-off slack |
| hold cells | 3,040 | 3,049 | `make hold-cells` |
| workload power, sum | 63.0 mW | 63.0 mW | power groups |
| static IR drop, VDD and VSS | 1.08%, 1.45% | 1.08%, 1.45% | sign-off ir |

The ECO keeps the 1.2 cones of 20 of the 36 changed registers and adds one or
two gates and the oversize compare to each, builds the credit counts and the
tunnel check's cone from the layout's own nets, and removes the gates that
nothing reads any more. Its repair sizes old cells in place, and a cell that
grows may move. How the ECO finds its nets and what each trial showed is in
`runs/release_1_3.rst`.

Releases 1.0, 1.1 and 1.2 are rebuilt from their own commits: `git
checkout d99f95c`, `6fba2f3` or `6ae6100`, then `make signoff` with `build/`
empty, as runs closure_signoff, release_1_1 and release_1_2 recorded.

## Closed and open

Closed in 1.3:
- One 16-bit data length field, and a DP header above 1,024 bytes is dropped
  on both sides with its payload, its credit returned and the drop counted
  in ERRORS or TUNNEL_DROPS (Tranas-U3A interface, Header packet). The
  reference model and the link message model follow the rule, and four
  failing variants of the link model show that each part of it is needed.
- The oversize run tests lengths 0, 1,024, 1,025, 2,047 and 65,535 from both
  sides, back to back, beside engines at full rate and during retries. It
  fails on the 1.2 RTL and passes on 1.3.
- The header queue pointer mutant of engine 4 is caught by the run
  header_backlog.
- The change and the ECO plan were reviewed (`doc/design_review.rst`, rows
  E1 to E11).

Open:
- The bench check takes twelve runs at most, and 1.2 has twelve that stay
  unchanged, so the runs oversize and header_backlog form a further bench
  of the same testbench. Sign-off's coverage and mutants count it, but its
  bench check, its gate-level runs and the release run judge only the twelve
  (design review, E10).
- Two mutants survive: a capture gate's test enable held high, and
  `running` in the BIST sequencer's fail logic held high. Neither changes a
  port, and the mutant tool's proof of each reached its CPU limit without a
  verdict (`doc/design_review.rst`, known gaps).
- A DPP from the hub whose length differs from its header's, at 1,024 bytes
  or less, is not detected: the packet leaves at its header's length with
  undefined payload bytes. Data TLPs from the tunnel that do not add up to
  their header's length are outside the protocol and not checked.
- Port input registers carry about four hold cells a bit, set by the minimum
  input delay of 0 from the register at the mean (as in 1.2).
- The ECO's rule that moves a macro's gate buffer with its wrapper's gate is
  not exercised (L8, L9), and no mode times a scan capture cycle at speed
  (L4).
- Short packets with late credits: at 64 bytes a 1.2 us round trip carries
  about 13.6 Gb/s each way, and no run measures it.
- The 1.2 target on routed standard-cell area (missed by 8.7 um2) is not
  revisited, since the ECO keeps the 1.2 cells.

## Building and testing

The test command, which CI runs from a clean clone through `.ci/run`:

    make ci

It runs the model's and scripts' tests, the proof of the ingress queue bound
with its failing variants, `signoff run signoff/tranas_u3a.toml --only
lock,design,bench,coverage,mutants` on the patched sources, synthesis and the
1.2 flow to GDS, a layout gate after placement, `signoff run --early` on the
placed DEF, the floorplan and utilization checks, a gate on router violations
and the flow's final slack of the 1.2 layout, the ECO stages to GDS, the same
gate on the patched layout, the SLVT share, the equivalence check of the
patched netlist against the patched RTL, and the four-state and scan shift
simulations. A clean clone of the release commit `c67adb3` passed it through
`.ci/run`, with an empty HOME, in 23 minutes on this machine, while the
release's `make signoff` ran beside it.

Other targets:

| target | what it does |
|---|---|
| `make final` | synthesis and the 1.2 flow to GDS |
| `make eco-sources` | the patched RTL and testbench in `build/eco/src/` |
| `make eco-final` | the functional ECO on the 1.2 layout, to GDS |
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
| `rtl/` | SystemVerilog of release 1.2, one module per file; `rtl/macros/` behavioural SRAM models |
| `eco/` | the RTL and testbench patches of release 1.3, the registers that the change alters, and the design description of the patched sources |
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
