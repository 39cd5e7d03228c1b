# Tranas-U3A

Tranas-U3A is the USB3 tunnel adapter of a USB4 dock router. Each adapter
engine terminates one SuperSpeedPlus link from the dock's internal hub, checks
and acknowledges its packets, and carries them across the USB4 transport layer
as HopID-tagged TLPs with per-path credits. The block is flat on ASAP7 with an
asynchronous 200 MHz register ring, memory BIST and full scan. This build has
five engines (ENGINES = 5) and 30 SRAM macros. One layout serves two speed
grades: a core clock of 667 ps (1.5 GHz) and of 709 ps (1.41 GHz).

![Routed layout of release 1.4: signal routing on M2 to M7, macros in mirrored pairs against the north and south edges](runs/routed.png)

**Release 1.4: commit `1504f6d`, SIGNOFF PASS at 667 ps and at 709 ps on one
layout from one `make signoff`, with every own script passing, and SIGNOFF
PASS from the release run of each grade (`signoff run ... --release`) on the
same layout.** Release 1.4 has the function of release 1.3 and its outline
and pins, and is built at the faster grade. The length rule of 1.3 now stands
in `rtl/` and `tb/`, and the testbench is that of 1.3. `make signoff` on a
clean checkout of commit `1504f6d`, with `build/` empty, built the layout,
its GDS and views, and ran both sign-off configurations and every check (run
release_1_4 in `runs/release_1_4.rst`, figures in `runs/signoff.csv`), in 148
minutes. The two release runs on the same layout then compared every figure
with that record and gave SIGNOFF PASS (93 and 91 minutes side by side). Later
commits change only documents, run records and a test of the pin list
script. The figures below come from that run at 667 ps unless another run is
named.

| target | limit | measured | run |
|---|---|---|---|
| per-engine rate, 1,024-byte packets | at least 20 Gb/s | 20.00 Gb/s | bench workload |
| per-engine rate, credits 1.2 us late | at least 20 Gb/s | 20.00 Gb/s, every engine both ways | bench credit_delay |
| header latency, hub_in to tunnel_out | at most 9 cycles | 7 | bench latency |
| LGOOD latency | at most 7 cycles | 4 | bench latency |
| BIST of all macros, start to last result read | under 50,000 cycles | 5,757; the bist run also passes on the routed netlist | bench bist, sign-off gatesim |
| setup slack at SS, 5% OCV, every mode | not negative | +31.1 ps at 667 ps, +57.4 ps at 709 ps | sign-off slack of each grade |
| hold slack at FF, every mode | not negative | +3.1 ps | sign-off slack |
| clock slew at TT, port skew at SS | 60 ps, 33.4 ps (5% of 667 ps) | 39.7 ps, 18.5 ps | sign-off clocks |
| longest scan chain | at most 1,000 flops | 807 (42 chains) | scan shift check |
| SLVT share of cells | at most 25% | 10.0% | `scripts/vt_share.py` on the routed DEF |
| static IR drop | at most 3% per rail | 1.17% VDD, 1.24% VSS | sign-off ir at 667 ps |
| DRC, LVS | as a stock block | pass | sign-off drc, lvs |
| coverage, lines and branches | 90% | 99.3%, 99.4% with the further bench; 99.3%, 99.2% by the twelve runs alone | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | 96.7%, 95.0% with the further bench; 93.3%, 95.0% by the twelve runs alone, which bind at a release | sign-off mutants |
| workload power at TT, sum over instances | at most 100 mW | 66.0 mW at 667 ps | sign-off power, `scripts/power_groups.py` |
| hold cells in the routed layout | at most 6,000 | 2,003 | `make hold-cells` |
| outline, pins and pin positions | those of 1.3 | equal, 792 pins | `scripts/pin_list.py` |
| die area | 58,636.8 um2 | 58,636.8 um2 (379.885 x 154.354 um) | sign-off goals |

Setup at 667 ps ends at +31.1 ps on the header bound, from engine 4's TLP
credits to the tunnel arbiter's count of granted beats. That path carries one
hold cell, which the global-route stage's repair put in front of
`u_tunnel_if.granted_beats[2]` for a hold miss at its estimate: the register
is clocked about 29 ps after its launch register, on a deeper leaf near the
east edge. On the routed layout the path meets hold by +37.7 ps with the cell,
so about 22 ps more than it needs, and the cell costs it about 18.6 ps of
setup. At 709 ps setup ends at +57.4 ps on the hub input from
`hub_in_kind[0]`. Hold at FF ends at +3.1 ps on port input paths, from
`scan_in[32]` into a chain's first flop in the func mode and from
`tunnel_in_data` into the tunnel-in register. The five worst setup and hold
paths at 667 ps are listed in `runs/release_1_4.rst`.

## Release 1.4 against release 1.3

| figure | 1.3 (`c67adb3`) | 1.4 (`1504f6d`) | run |
|---|---|---|---|
| synthesized cells | 89,600 | 90,026 (89,996 by sign-off's count) | synthesis, sign-off design |
| routed standard cells | 106,749 | 105,708 | `scripts/vt_share.py` |
| standard-cell area | 20,187 um2 | 19,965 um2 | sign-off figures |
| setup slack at SS, 709 ps | +19.5 ps | +57.4 ps | sign-off slack |
| setup slack at SS, 667 ps | - | +31.1 ps | sign-off slack |
| hold slack at FF | +9.9 ps | +3.1 ps | sign-off slack |
| hold cells | 3,049 | 2,003 | `make hold-cells` |
| SLVT share | 9.3% | 10.0% | `scripts/vt_share.py` |
| workload power, sum | 63.0 mW at 709 ps | 66.0 mW at 667 ps | power groups |
| static IR drop, VDD and VSS | 1.08%, 1.45% | 1.17%, 1.24% at 667 ps | sign-off ir |
| header and LGOOD latency | 7 and 4 cycles | 7 and 4 cycles | bench latency |

The 1.3 RTL met 667 ps after the tree's repair, but missed at placement on
two paths inside units: the retry timer (-26.4 ps) and the register file's
read mux (-20.2 ps). Both cones were rewritten with the same behaviour, and
placement now meets by +11.8 ps. Every class of the plan, the port paths, the
header bound, the acknowledge loop, the macro paths with the BIST mux and
the ring crossings, meets at placement with no RTL change (`doc/plan.rst`,
Release 1.4). The hold cell on 1.3's worst path did not come from a late
clock. The repair pads ends that already meet hold whenever its margin is 0
or more, and it padded that path. Repair before routing now cures violations
only, and the routed stage keeps a 3 ps margin through the hold uncertainty,
which took the hold cells from 3,451 to 2,003 at 667 ps (run grade_1500).

Release 1.3 is rebuilt from its own commit: `git checkout c67adb3`, then
`make signoff` with `build/` empty, as run release_1_3 recorded. Releases
1.0, 1.1 and 1.2 are rebuilt the same way from `d99f95c`, `6fba2f3` and
`6ae6100`.

## Closed and open

Closed in 1.4:
- A 1.5 GHz grade of the 1.3 function in the 1.3 outline and pins, signed
  off at 667 ps and at 709 ps on one layout, with the locked bench passing
  at both periods.
- The cause of the hold cell on 1.3's worst path (the repair's padding of
  ends that meet hold), fixed in the flow.
- A buffer at every read input: the placement could leave one bare, which
  sign-off's port check failed on the first 667 ps layout.
- The plan of the grade was reviewed (`doc/design_review.rst`, rows G1 to
  G4), and the interface and integration notes give both grades' budgets.

Open:
- The bench check takes twelve runs at most, and the runs oversize and
  header_backlog form a further bench of the same testbench. Sign-off's
  coverage and mutants count it, but its bench check, its gate-level runs and
  the release runs judge only the twelve (design review, E10).
- Two mutants survive: a capture gate's test enable held high, and
  `running` in the BIST sequencer's fail logic held high. Neither changes a
  port, and the mutant tool's proof of each reached its CPU limit without a
  verdict (`doc/design_review.rst`, known gaps).
- Port input registers still carry real hold cells (806 of the 2,003), because
  an input's minimum delay of 0 counts from the register at the mean with no
  common clock path credited. Clocking the input registers ahead of the mean
  would remove most of them and is not done yet (plan, Port input hold).
- Hold at FF ends at +3.1 ps on port input paths, the routed stage's 3 ps
  margin less what sign-off reads below the flow.
- Hold cells that routing makes unneeded stay in. One of them, put in by the
  global-route stage, sits on the worst setup path at 667 ps and costs it
  about 18.6 ps (above).
- A DPP from the hub whose length differs from its header's, at 1,024 bytes
  or less, is not detected: the packet leaves at its header's length with
  undefined payload bytes. Data TLPs from the tunnel that do not add up to
  their header's length are outside the protocol and not checked.
- The ECO's rule that moves a macro's gate buffer with its wrapper's gate is
  not exercised (L8, L9), and no mode times a scan capture cycle at speed
  (L4).
- Short packets with late credits: at 64 bytes a 1.2 us round trip carries
  less than 20 Gb/s each way, and no run measures it.

## Building and testing

The test command, which CI runs from a clean clone through `.ci/run`:

    make ci

It runs the model's and scripts' tests, the proof of the ingress queue bound
with its failing variants, `signoff run signoff/tranas_u3a_1500mhz.toml
--only lock,design,bench,coverage,mutants`, the bench of the 709 ps
configuration, synthesis and the flow to GDS, a layout gate after placement,
`signoff run --early` of both grades on the placed DEF, the floorplan, pin
and utilization checks, a gate on router violations and the flow's final
slack, the SLVT share, the equivalence check of the routed netlist against
the RTL, and the four-state and scan shift simulations. A clean clone of the
release commit `1504f6d` passed it through `.ci/run`, with an empty HOME, in
29 minutes (1,760 s) on this machine, while the release's `make signoff` ran
beside it.

Other targets:

| target | what it does |
|---|---|
| `make final` | synthesis and the flow to GDS, at 667 ps |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and one SDC per mode and grade in `build/views/`, then `scripts/check_views.py` |
| `make signoff` | the flow, the views, the whole `signoff run` of both grades (recorded in `runs/signoff.csv`) and the project's own checks, the power split among them; outside CI |
| `make path-classes` | worst setup slack of each path class of the plan on a placed database (`CLASS_STAGE`), in func and bist |
| `make utilization` | the standard cells' share of the fixed core |
| `make hold-cells` | hold cells of the routed layout by path class, stage and unit, with the clock figures |
| `make worst-paths` | the five worst setup and hold paths of the last `make signoff` at 667 ps, with clock arrivals and hold cells |
| `make picture`, `make routed-picture` | layout pictures in `runs/` |
| `make eco-final` | a functional ECO on the released layout, from patches in `eco/` (none at present) |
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
| `tests/cases/` | generated vectors and the pin list of release 1.3; `tests/fourstate/`, `tests/scanshift/` own checks; `tests/scripts/` tests of the own scripts |
| `formal/` | Murphi models of the link layer and the proof of the ingress queue bound |
| `constraints/` | SDC for the func, bist and shift modes, with the period of each grade from its variables |
| `flow/` | flow settings and the floorplan, pin, grid, scan, clock, routing, ECO and view scripts |
| `scripts/` | the project's own checks and reports |
| `tools/` | everything tied to the team's tools |
| `signoff/` | sign-off configuration of each grade, the locked limits and the pending misses |
| `doc/` | plan, interface, design review, integration notes |
| `runs/` | run table, run records, sign-off figures and layout pictures |
