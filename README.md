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

![Routed layout of release 1.5: signal routing on M2 to M7, macros in mirrored pairs against the north and south edges](runs/routed.png)

**Release 1.5: signed off.** Release 1.5 is commit `4bc3f95`. It repairs
four faults of 1.4's RTL (a disabled engine's queued beats and TLPs, a
disable during a TLP's read-out, a TLP with a bad HEC on tunnel_in, and the
acknowledge queue behind a long hub_out stall) and lays the part out again in
1.4's outline and pins. A TLP with a bad HEC is charged to a path only where
the HEC syndrome locates its error, and the syndromes are registered in a
tunnel-in stage of their own. `make signoff` on a clean checkout of
`4bc3f95`, with `build/` empty, built the layout, its GDS and views, ran both
sign-off configurations and every own check in 172 minutes, and gave SIGNOFF
PASS at 667 ps and at 709 ps with every own check passing. The release runs
(`signoff run ... --release`) of both configurations on that layout gave
SIGNOFF PASS (run signoff_1_5 in `runs/signoff_1_5.rst`, figures in
`runs/signoff.csv`). Later commits change only documents and run records.
The figures below come from that run at 667 ps unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| per-engine rate, 1,024-byte packets | at least 20 Gb/s | 20.00 Gb/s | bench workload |
| per-engine rate, credits 1.2 us late | at least 20 Gb/s | 20.00 Gb/s, every engine both ways | bench credit_delay |
| header latency, hub_in to tunnel_out | at most 9 cycles | 7 | bench latency |
| LGOOD latency | at most 7 cycles | 4 | bench latency |
| BIST of all macros, start to last result read | under 50,000 cycles | 5,757; the bist run also passes on the routed netlist | bench bist, sign-off gatesim |
| setup slack at SS, 5% OCV, every mode | not negative | +37.8 ps at 667 ps, +60.4 ps at 709 ps | sign-off slack of each grade |
| hold slack at FF, every mode | not negative | +7.4 ps | sign-off slack |
| clock slew at TT, port skew at SS | 60 ps, 33.4 ps (5% of 667 ps) | 42.6 ps, 18.2 ps | sign-off clocks |
| longest scan chain | at most 1,000 flops | 817 (42 chains) | scan shift check |
| SLVT share of cells | at most 25% | 10.2% of 109,330 cells | `scripts/vt_share.py` on the routed DEF |
| static IR drop | at most 3% per rail | 1.14% VDD, 1.31% VSS | sign-off ir at 667 ps |
| DRC, LVS | as a stock block | pass | sign-off drc, lvs |
| coverage, lines and branches | 90% | 98.6% and 98.5% by the design's own bench alone (98.8% and 98.7% at 709 ps) | sign-off coverage |
| mutants caught | 85% of 30, 70% of 20 | 90.0% of all and 95.0% of control by the design's own bench alone; survivors 12 and 100 | sign-off mutants |
| repair testbench, 13 runs | every run passes | pass at five and eight engines; each run fails on the RTL before its repair | `make repair-bench` in CI of `4bc3f95` and in `make signoff` |
| workload power at TT, sum over instances | at most 100 mW | 66.5 mW at 667 ps | sign-off power, `scripts/power_groups.py` |
| hold cells in the routed layout | at most 6,000 | 1,800 | `make hold-cells` |
| outline, pins and pin positions | those of 1.3 | equal, 792 pins | `scripts/pin_list.py` |
| die area | 58,636.8 um2 | 58,636.8 um2 (379.885 x 154.354 um) | sign-off goals |

Setup at 667 ps ends at +37.8 ps in engine 3's transmit path, from the
send unit to the read pipeline's count, and the next four lie within 2 ps of
it in the transmit and receive paths. Hold at FF ends at +7.4 ps on scan
inputs inside the receive path. The five worst paths of each are listed in
`runs/hec_locate.rst`.

## Eight-engine derivative

**Derivative, release 2.0 candidate: not signed off.** The derivative has
eight engines and all 48 macros in its own outline of 466.393 x 189.184 um
(88,234.1 um2), the same port list and pin sides, at 709 ps (configuration
`tranas_u3a_8e`, `design_8e.json`, `flow/config_8e.mk`). On the RTL of
release 1.5 it has been through what CI runs: its locked bench, every run of
which passes, its repair testbench, the flow to GDS, the early sign-off on
the placed DEF and every own check of the layout, on a clean clone of
`4bc3f95` with an empty HOME (run signoff_1_5). Sign-off's slack and
electrical checks passed on the same layout (run hec_locate in
`runs/hec_locate.rst`). It has had no whole sign-off run since 1.4's RTL
(trial3, commit `b435913`, setup +23.0 ps and hold +3.6 ps, failing only its
goals, `runs/derivative_8e.rst`), and credit_delay still reads 19.99 Gb/s.

| target | limit | measured | run |
|---|---|---|---|
| per-engine rate, 1,024-byte packets | at least 20 Gb/s | 20.00 Gb/s | bench workload |
| per-engine rate, credits 1.2 us late | at least 20 Gb/s | 19.99 Gb/s, engine 0 hub to tunnel (19.992); a miss of the bench's 18-packet window, listed in `signoff/pending` | bench credit_delay |
| header latency, free tunnel_out | at most 9 cycles | 7 | bench latency |
| LGOOD latency | at most 7 cycles | 4 | bench latency |
| header latency under load | at most 31 cycles | 23 | bench workload |
| BIST of 48 macros, start to last result read | under 50,000 cycles | 5,924 | bench bist |
| setup slack at placement, 709 ps | not negative | +12.7 ps | placement gate |
| setup and hold after routing, flow's own | not negative | +14.9 ps, +4.6 ps | flow, ECO stage |
| setup slack at SS, hold slack at FF, every mode | not negative | +16.1 ps, +5.2 ps | sign-off slack and electrical only |
| longest scan chain | at most 1,000 flops | 864 (60 chains) | scan shift check |
| SLVT share of cells | at most 25% | 10.5% of 172,810 cells | `scripts/vt_share.py` |
| repair testbench, 13 runs | every run passes | pass | `make repair-bench-8e` |
| die area | 88,234.1 um2 (62% from its synthesis) | 88,234.1 um2 | outline |

## Five against eight engines

| figure | five engines (release 1.5) | eight engines (derivative) | run |
|---|---|---|---|
| synthesized cells | 92,780 (667 ps) | 141,611 (709 ps) | sign-off size |
| routed standard cells | 109,330 | 172,810 | `scripts/vt_share.py` |
| macros | 30 | 48 | |
| die area | 58,636.8 um2 | 88,234.1 um2 | outline |
| standard cells in the core, synthesis | 29.5% | 29.6% | `make utilization`, `make utilization-8e` |
| setup slack at placement | +14.0 ps at 667 ps | +12.7 ps at 709 ps | placement gate |
| SLVT share | 10.2% | 10.5% | `scripts/vt_share.py` |
| BIST cycles | 5,757 (667 ps bench) | 5,924 | bench bist |
| scan chains, longest | 42, 817 | 60, 864 | scan shift check |
| header and LGOOD latency | 7 and 4 cycles | 7 and 4 cycles | bench latency |
| rate, workload and credits 1.2 us late | 20.00, 20.00 Gb/s | 20.00, 19.99 Gb/s | bench |

## Release 1.5 against release 1.4

| figure | 1.4 (`1504f6d`) | 1.5 (`4bc3f95`) | run |
|---|---|---|---|
| synthesized cells, sign-off's count | 89,996 | 92,780 | sign-off size |
| registers | 32,975 | 33,474 | sign-off figures |
| routed standard cells | 105,708 | 109,330 | `scripts/vt_share.py` |
| standard-cell area | 19,965 um2 | 20,327 um2 | sign-off figures |
| setup slack at placement, 667 ps | +11.8 ps | +14.0 ps | placement gate |
| setup slack at SS, 667 ps | +31.1 ps | +37.8 ps | sign-off slack |
| setup slack at SS, 709 ps | +57.4 ps | +60.4 ps | sign-off slack |
| hold slack at FF | +3.1 ps | +7.4 ps | sign-off slack |
| hold cells | 2,003 | 1,800 | `make hold-cells` |
| workload power, sum, 667 ps | 66.0 mW | 66.5 mW | power groups |
| static IR drop, VDD and VSS, 667 ps | 1.17%, 1.24% | 1.14%, 1.31% | sign-off ir |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | sign-off |

The repairs add live flags to the shared hub-out and tunnel-out queues, a
16-entry answer queue per engine, the lost-TLP count of each transmit path
and the tunnel-in syndrome stage, about 500 registers and 2,800 cells. The
plan derives them (`doc/plan.rst`, Release 1.5). Each release is rebuilt
from its own commit: `git checkout 4bc3f95` for 1.5 or `1504f6d` for 1.4,
then `make signoff` with `build/` empty. Releases 1.0 to 1.3 are rebuilt the
same way from `d99f95c`, `6fba2f3`, `6ae6100` and `c67adb3`.

## Closed and open

Closed in release 1.5:
- A disabled engine leaves nothing behind. Beats and TLPs that it had
  queued in the shared hub-out and tunnel-out stages are dropped, the beat on
  hub_out and a TLP already started on tunnel_out finish, and the engine
  restarts with exactly its initial credits and HSEQ 0. An engine disabled
  while its TLP streams out keeps its receive path out of reset until the
  TLP has left, so the TLP leaves whole and the tunnel arbiter's framing
  assertion holds (interface, Engine enable).
- A TLP with a bad HEC is charged only where its HopID is known to be right.
  The syndrome locates every single-bit header error, and such a TLP returns
  its credits, counted from its beats, to the path that its corrected HopID
  names. A TLP whose error is not located, such as one with two bits in
  error, is charged to no path, so no header error of one or two bits gives
  a path credits that its far side did not spend or touches a packet of
  another engine. A packet that lost a data TLP keeps its place and leaves
  with its CRC-32 inverted (interface, Tunnel-in handling and Path credits).
- The answer queue holds 16 and drops a copy's answer while any answer
  waits and an LBAD while another LBAD waits, so answers leave in verdict
  order behind any stall (interface, Receiving from the hub).
- The placement gate's setup test has its own key (`place_setup`), so the
  derivative's placement legality and supplies fail CI again.
- The repair testbench (`tb/u3a_repair_tb.sv`, 13 runs) checks each repair,
  every run failing on the RTL before its repair, and runs in CI as
  `make repair-bench` for both parts. Its runs hopid_credit, hopid_data and
  hec_doubt cover header errors in the HopID field and TLPs in doubt.
- The final report of the flow takes the routed ECO's constraints, so the
  route gate reads the port budgets that the ECO and sign-off read.
- The interface states what the design does on 21 points where it was false
  or left a choice (commit `66586dc`), and now also how long a header waits
  at the tunnel arbiter behind short data TLPs of other engines, and where an
  oversize header's credit falls among its engine's LCRDs.
- The reference model and the link message model follow the new rules.
- The locked testbench's errors run sends the header TLP of
  `orphan_data_tlps`, whose HEC is in doubt, charged to no path, and passes
  at five and at eight engines. Coverage, mutants and the errors run on the
  netlists are judged at both grades, and `signoff/pending` lists only the
  derivative's credit_delay.

Open:
- Synthesis warns that the function `engine_enabled` of the hub and
  tunnel interfaces reads the enable copies (`engine_on`, `enable_seen`) from
  the module rather than through an argument. Where a continuous assignment
  calls it (`head_ok`, `skid_head_ok`, `gather_live`, `skid_head_live`), an
  event-driven simulator need not evaluate it again when only an enable
  changes, so the RTL's simulation can hold the old value until another
  operand changes, while the netlist follows at once. The benches on the RTL
  and on the netlists and the equivalence check pass. Passing the enables as
  an argument changes no gate, and is left for a later release.
- Two mutants survive the benches of 1.5: a capture gate's test enable held
  high, and `running` in the BIST sequencer's fail logic held high. Neither
  changes a port.
- The credits of a header TLP in doubt, or of a data TLP in doubt outside
  an open packet, are lost to the far side of its path until a core reset or
  until the engine is disabled and enabled again. Two TLPs in doubt on one
  path, a packet's last data TLP and the next header TLP, can join the next
  packet's data TLPs to the open packet, which then leaves with a good
  CRC-32 if they fit its length. An error of three or more bits can be
  located wrongly (interface, Tunnel-in handling). The repair runs use the
  reset HopIDs alone, and none restores the lost credits by a disable and
  enable.
- With random register values before reset (`+verilator+rand+reset`), the
  tunnel arbiter's framing assertion can fire before reset has acted, at
  some seeds, because it is guarded only by the port reset that those values
  also set. No run of either bench starts so.
- The derivative is not signed off and has had no whole run on this RTL.
  credit_delay at eight engines reads 19.99 Gb/s against 20.0: the bench fits
  its rate over 18 packets of a load offered at exactly 20 Gb/s, and at
  95.6% tunnel_out load the window starts fast and ends slow. 48 packets give
  20.00, and an engine carries up to 20.93 Gb/s (design review D1,
  `signoff/pending`).
- Two mutants survived at eight engines in the whole run of 1.4's RTL that
  the locked testbench has no test for: the write that clears an engine's
  header error count held off, and bit 5 of the tunnel arbiter's header pick
  held low (`runs/derivative_8e.rst`).
- The bench check takes twelve runs at most, so the runs oversize and
  header_backlog form a further bench of the same testbench, and the repair
  runs a testbench of their own. Sign-off's coverage and mutants count both,
  but its bench check, its gate-level runs and the release runs judge only
  the twelve (design review, E10). `make repair-bench` runs the repair
  testbench as a test.
- Port input registers still carry real hold cells, because an input's
  minimum delay of 0 counts from the register at the mean with no common
  clock path credited. They are not clocked ahead of the mean, because
  sign-off's window of 5% of the period leaves about 10 ps beyond the routed
  stage's 25 ps, against about 40 ps of need (plan, Hold and sign-off).
- Hold cells that routing makes unneeded stay in.
- A DPP from the hub whose length differs from its header's, at 1,024 bytes
  or less, is not detected: the packet leaves at its header's length with
  undefined payload bytes. Data TLPs from the tunnel that add up to more than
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
and scan shift simulations. The repair testbench runs for both parts as
`make repair-bench`. The placement gate checks legality, supplies and clock
gates under `place_gate` and setup under `place_setup`. The checks of the
derivative have keys ending in `_8e` in `signoff/pending`. A clean clone of
commit `4bc3f95` passed it through `.ci/run`, with an empty HOME, in 68
minutes (4,100 s) on this machine, while the whole sign-off of release 1.5
ran beside it. The routed DEF of each part that it built equals that of the
sign-off run and of the derivative's slack check.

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
| `make eco-final` | a functional ECO on the released layout, from patches in `eco/`; none at present, and its scripts last ran at `c67adb3` (release 1.3), whose `eco/` holds the patches |
| `make repair-bench` | the repair testbench's runs in the simulator, for the five-engine part (`make repair-bench-8e` for the derivative) |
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
| `tb/` | self-checking top-level testbench (locked) and the repair testbench |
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
