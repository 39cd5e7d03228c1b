# Tranas-U3A

Tranas-U3A is the USB3 tunnel adapter of a USB4 dock router. Each adapter
engine terminates one SuperSpeedPlus link from the dock's internal hub, checks
and acknowledges its packets, and carries them across the USB4 transport layer
as HopID-tagged TLPs with per-path credits. The block is flat on ASAP7 with an
asynchronous 200 MHz register ring, memory BIST and full scan. The part is
built with five engines (ENGINES = 5) and 30 SRAM macros, and one layout
serves two speed grades: a core clock of 667 ps (1.5 GHz) and of 709 ps
(1.41 GHz). The eight-engine derivative, with all 48 macros, is built beside
it from the same RTL at 709 ps (`make final-8e`, below).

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
with that record and gave SIGNOFF PASS (93 and 91 minutes side by side).
Later commits add the eight-engine derivative, and the five-engine part on
them still synthesizes the netlist and routes the layout of `1504f6d` byte
for byte. The figures below come from that run at 667 ps unless another run
is named.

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

## Eight-engine derivative

**Derivative, release 2.0 candidate: not signed off.** The derivative has
eight engines and all 48 macros in its own outline of 466.393 x 189.184 um
(88,234.1 um2), the same port list and pin sides, at 709 ps (configuration
`tranas_u3a_8e`, `design_8e.json`, `flow/config_8e.mk`). `make signoff-8e` on
a clean checkout of commit `b435913`, with `build/` empty, built its layout
(trial3 of run derivative_8e) and ran the whole sign-off and the own checks
in 166 minutes, 148 of them in the sign-off command with three jobs, its
largest process at 23.1 GB. Every check passed but the goals. credit_delay is
the listed miss below, and the die area goal had been written rounded down
(88,234 against 88,234.09 um2) and is corrected since, so the verdict was
SIGNOFF FAIL where it would have been SIGNOFF OPEN. The own checks passed,
the hold cell count on a second call (`runs/derivative_8e.rst`). Later
commits make the derivative's routed stage extract as sign-off does
(trial4). That layout passed sign-off's slack and electrical checks (setup
+21.8 ps, hold +3.9 ps), but its clocks check did not finish, it has had no
whole run, and no release run has been made. The figures below come from
the whole run on trial3 unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| per-engine rate, 1,024-byte packets | at least 20 Gb/s | 20.00 Gb/s | bench workload |
| per-engine rate, credits 1.2 us late | at least 20 Gb/s | 19.99 Gb/s, engine 0 hub to tunnel (19.992); a miss of the bench's 18-packet window, listed in `signoff/pending` | bench credit_delay |
| header latency, free tunnel_out | at most 9 cycles | 7 | bench latency |
| LGOOD latency | at most 7 cycles | 4 | bench latency |
| header latency under load | at most 31 cycles | 23 | bench workload |
| BIST of 48 macros, start to last result read | under 50,000 cycles | 5,924; the bist run also passes on the routed netlist | bench bist, sign-off gatesim |
| setup slack at SS, 5% OCV, every mode | not negative | +23.0 ps (trial4: +21.8 ps) | sign-off slack |
| hold slack at FF, every mode | not negative | +3.6 ps (trial4: +3.9 ps) | sign-off slack |
| clock slew at TT, port skew at SS | 60 ps, 35.5 ps (5% of 709 ps) | 43.0 ps, 20.4 ps | sign-off clocks |
| longest scan chain | at most 1,000 flops | 845 (60 chains) | scan shift check |
| SLVT share of cells | at most 25% | 10.2% of 163,800 cells | `scripts/vt_share.py` |
| static IR drop | at most 3% per rail | 1.69% VDD, 1.31% VSS | sign-off ir |
| DRC, LVS | as a stock block | pass, pass | sign-off drc, lvs |
| coverage, lines and branches | 90% | 99.3%, 99.2% by the twelve runs alone | sign-off coverage |
| mutants caught | 26 of 30, 14 of 20 | 93.3%, 95.0%; three survivors, two of them new at eight engines | sign-off mutants |
| workload power at TT, sum over instances | at most 160 mW (the five-engine target scaled by 8/5) | 102.1 mW | sign-off power, `scripts/power_groups.py` |
| hold cells in the routed layout | at most 6,000 | 1,772 | `make hold-cells-8e` |
| die area | 88,234.1 um2 (62% from its synthesis) | 88,234.1 um2 | sign-off goals |

## Five against eight engines

| figure | five engines (release 1.4) | eight engines (derivative) | run |
|---|---|---|---|
| synthesized cells | 90,026 (667 ps) | 137,440 (709 ps) | synthesis |
| registers | 32,975 | 49,724 | synthesis |
| routed standard cells | 105,708 | 163,800 | `scripts/vt_share.py` |
| macros | 30 | 48 | |
| die area | 58,636.8 um2 | 88,234.1 um2 | sign-off goals |
| standard cells in the core, synthesis | 28.8% | 28.9% | `make utilization`, `make utilization-8e` |
| setup slack at SS, 709 ps | +57.4 ps | +23.0 ps | sign-off slack |
| hold slack at FF | +3.1 ps | +3.6 ps | sign-off slack |
| hold cells | 2,003 | 1,772 | hold cell count |
| SLVT share | 10.0% | 10.2% | `scripts/vt_share.py` |
| workload power, sum, 709 ps | 64.3 mW | 102.1 mW | power groups |
| static IR drop, VDD and VSS | 1.17%, 1.24% (667 ps) | 1.69%, 1.31% | sign-off ir |
| BIST cycles | 5,670 | 5,924 | bench bist |
| scan chains, longest | 42, 807 | 60, 845 | scan shift check |
| header and LGOOD latency | 7 and 4 cycles | 7 and 4 cycles | bench latency |
| rate, workload and credits 1.2 us late | 20.00, 20.00 Gb/s | 20.00, 19.99 Gb/s | bench |
| whole sign-off run | 91 to 93 min, two runs side by side at most 38 GB together | 148 min, largest process 23.1 GB, 3 jobs | `make signoff`, `make signoff-8e` |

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

Closed in the work on the derivative:
- The eight-engine derivative builds beside the five-engine part from the
  same RTL (a size package for each part, `design_8e.json`,
  `signoff/tranas_u3a_8e.toml`, `flow/config_8e.mk`, `make TARGET-8e`), in
  its own outline from its own synthesis, and CI runs its lock, bench, flow
  to GDS, early sign-off and own checks.
- The locked testbench runs at eight engines. Every figure but
  credit_delay meets its goal (below).
- The plan derives the derivative (`doc/plan.rst`, Eight-engine
  derivative), and its review is rows D1 to D15 of `doc/design_review.rst`.
  The ring pins moved over the middle gap (D6), and the integration notes
  give the grid's real M9 straps (D15).
- Sign-off read hold below the flow because the router's extraction ignores
  the resistance of vias and differs from OpenROAD's besides. The
  derivative's routed stage and final report extract the DEF as sign-off
  does, and its flow now reads setup and hold within 0.4 ps of sign-off.
- The hold cell count and the views check follow the engine count.
- The five-engine part on this commit builds the layout of release 1.4 byte
  for byte (routed DEF equal in CI).

Open:
- The derivative is not signed off. Its whole run on trial3 gave
  SIGNOFF FAIL on the goals alone (above), and trial4, which main builds, has passed only sign-off's slack,
  electrical and clocks checks. Neither `make signoff-8e` on a clean
  checkout of this commit nor a release run has been made. The checkout of
  the whole run had no lock folder beside it, so its lock check was not
  applicable.
- credit_delay at eight engines reads 19.99 Gb/s against 20.0: the bench fits
  its rate over 18 packets of a load offered at exactly 20 Gb/s, and at
  95.6% tunnel_out load the window starts fast and ends slow. 48 packets give
  20.00, and an engine carries up to 20.93 Gb/s (design review D1,
  `signoff/pending`).
- The derivative's placement misses the placement gate at -106.7 ps since
  the ring pins moved, and the repair after the tree closes it
  (`signoff/pending`).
- The five-engine part keeps the router's extraction and its 3 ps hold
  margin, and its `make signoff` was not run again this time.
- Two mutants survive at eight engines that the locked testbench has no test
  for: the write that clears an engine's header error count held off, and
  bit 5 of the tunnel arbiter's header pick held low, which only an engine
  from 5 up with a waiting header shows (`runs/derivative_8e.rst`).
- The bench check takes twelve runs at most, and the runs oversize and
  header_backlog form a further bench of the same testbench. Sign-off's
  coverage and mutants count it, but its bench check, its gate-level runs and
  the release runs judge only the twelve (design review, E10).
- Two mutants survive: a capture gate's test enable held high, and
  `running` in the BIST sequencer's fail logic held high. Neither changes a
  port, and the mutant tool's proof of each reached its CPU limit without a
  verdict (`doc/design_review.rst`, known gaps).
- Port input registers still carry real hold cells (806 of 1.4's 2,003, and
  1,117 of the derivative's 1,772), because an input's minimum delay of 0
  counts from the register at the mean with no common clock path credited.
  They are not clocked ahead of the mean, because sign-off's window of 5% of
  the period leaves about 10 ps beyond the routed stage's 25 ps, against
  about 40 ps of need (plan, Hold and sign-off).
- Hold at FF ends at +3.1 ps on port input paths, the routed stage's 3 ps
  margin less what sign-off reads below the flow.
- Hold cells that routing makes unneeded stay in. One of them, put in by the
  global-route stage, sits on the worst setup path at 667 ps and costs it
  about 18.6 ps (above). None sits on the derivative's five worst setup
  paths.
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
configuration and of the derivative, and then for each part synthesis and
the flow to GDS, a layout gate after placement, `signoff run --early` of each
configuration on the placed DEF, the floorplan, pin and utilization checks, a
gate on router violations and the flow's final slack, the SLVT share, the
equivalence check of the routed netlist against the RTL, and the four-state
and scan shift simulations. The checks of the derivative have keys ending in
`_8e` in `signoff/pending`. A clean clone of commit `e6e91b3` passed it through `.ci/run`, with an
empty HOME, in 49 minutes (2,933 s) on this machine, while the derivative's
whole sign-off ran beside it.

Other targets:

| target | what it does |
|---|---|
| `make final` | synthesis and the flow to GDS, at 667 ps |
| `make TARGET-8e` | the same target for the eight-engine derivative, at 709 ps, in `build/flow_8e`, `build/views_8e` and `build/checks_8e` (for example `make final-8e`, `make signoff-8e`) |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and one SDC per mode and grade in `build/views/`, then `scripts/check_views.py` |
| `make signoff` | the flow, the views, the whole `signoff run` of both grades (recorded in `runs/signoff.csv`) and the project's own checks, the power split among them; outside CI. `make signoff-8e` does the same for the derivative with three jobs |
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
