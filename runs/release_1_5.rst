Release 1.5: repairs of engine disable, bad HEC and the answer queue
====================================================================

Release 1.5 repairs four faults of the RTL of 1.4 and one eased CI check,
and lays both parts out again from the repaired RTL. The faults were:

* A disabled engine's beats and TLPs still left from the shared hub-out and
  tunnel-out queues, so the restarted hub link got a fifth type-1 credit or
  an old header with HSEQ 0, and the restarted path an old header TLP.
* An engine disabled while its data TLP was read out cleared the tile's
  stream registers under the gather schedule, so the TLP ended with zero
  beats and bytes 0, and the tunnel arbiter's framing assertion fired.
* A TLP with a bad HEC returned no path credit, and a data TLP lost inside
  an open packet left the sender waiting for beats that never came.
* The 8-entry answer queue had no full check and wrapped behind a long
  hub_out stall, sending nine LGOODs out of order.
* The derivative's pending row named the whole placement gate, so it also
  waived the gate's legality and supply checks.

The rules that the repairs follow are in the interface (Engine enable,
Tunnel-in handling, Path credits, Receiving from the hub).

Repair testbench
----------------

``tb/u3a_repair_tb.sv`` was written from the interface by someone other than
the RTL's author. Each run fails on the RTL before the repairs and passes
after them, at five and at eight engines (``make repair-bench``, in the team's
simulator; the same in Verilator):

==================== ====================================================
run                  first failure before the repairs
==================== ====================================================
disable_hub          offset 5: adapter 1 sent 5 LCRD of type 1 and 4 of
                     type 2 after its restart
disable_old_header   adapter 1: header HSEQ 0 of the old session after its
                     restart
disable_tunnel       path 1: TLP 10110cc7 of the old session left after the
                     disable
disable_readout      path 1: bytes 0 on the eop beat, expected 15 (the
                     framing assertion in Verilator)
bad_hec_headers      6 TLPs of path 3 still wait for credits, 0 credits held
bad_hec_data         data TLP 0 lost: 0 packets of 4 on hub_out
ack_stall            round of 13 expiries: adapter 4 gave 16 answers,
                     expected 8
ack_stall_lbad       round of 14 expiries: 17 answers, expected 9
==================== ====================================================

Placement timing
----------------

The first layout of the repaired RTL (five engines, 667 ps) missed at
placement, where 1.4 met by +11.8 ps::

   -26.7   19  u_hub_if -> u_hub_if  (queue_filled[1] to hub_out_data[2])
   -22.1   15  u_regs -> u_tunnel_if  (enable[4] to granted_credits[0])

ENABLE had been fanned out to every queue and skid entry of both
interfaces, which took its net from the register file through about 290 ps
of buffers into the tunnel grant, and its masks on every link output
deepened the hub-out choice. The drop logic now reads a local copy of ENABLE
in each interface, which falls with the engine's reset, and the link and
transmit path, reset one cycle after the write as before, need no mask. The
receive path alone waits for a streaming TLP (``rx_reset``).

================================= ========== ========== ==========
layout                            placement  routed     routed
                                  setup      setup      hold
================================= ========== ========== ==========
five engines, first try, 667 ps   -26.7 ps   +16.0 ps   +5.5 ps
five engines, local copies        +7.0 ps    +13.1 ps   +5.4 ps
eight engines, 709 ps             +12.6 ps   +16.1 ps   +3.3 ps
================================= ========== ========== ==========

The routed figures are the flow's own after its ECO stage. The derivative's
placement meets again, so its placement setup row is gone from
``signoff/pending``. Synthesis gives 92,231 cells at five engines (90,026 in
1.4) and 140,889 at eight (137,440).

The locked testbench
--------------------

The locked bench sends its TLPs with a bad HEC without spending path
credits, as an injected fault that charges no path. The repaired design
returns their credits to the path that the HopID names, so the errors run
stops at its first such TLP::

   BENCH FAIL: path 2: tunnel_in_credit beyond the credits in use (core cycle 4894, 3470200)

Coverage and mutants need every run to pass with no mutant on, so the
sign-off gives them no figure, and the gate runs of that test fail alike.
The four items stand in ``signoff/pending``. To see what the locked bench
still finds, a copy of it outside the project charged those TLPs to their
paths (two lines). On the same RTL that copy passes the whole errors run,
and the sign-off's coverage and mutants, with the repair bench, gave:

* lines 98.6% and branches 98.5% by the design's own bench alone;
* mutants 90.0% of all and 90.0% of control by the design's own bench alone,
  both bars met with the repair bench. The survivors are 12 (a clock gate's
  test enable stuck at 1), 25 (``beat_lost`` stuck at 0 in the data TLP
  decode of the transmit path), 91 (``header_has_payload`` with its length
  compare stuck at 1) and 100 (``u_mbist_seq.running`` stuck at 1).

These figures come from that copy, not from the project, and bind nothing.
Survivors 25 and 91 came with the repairs. The runs bad_hec_engines and
orphan_data were added for them, and each mutant, planted in its one engine
in a copy of the RTL, fails its run in both simulators. The copy's mutant
run was not repeated with those runs. Survivors 12 and 100 are those of 1.4
under other numbers.

Whole sign-off
--------------

``make signoff`` on a clean checkout of a5d9933, with ``build/`` empty and
the lock folder beside it, rebuilt synthesis, the flow to GDS at 667 ps and
the views, and ran both configurations with ``--record`` and the project's
own checks. It took 171 minutes and exited 0, as SIGNOFF OPEN does. CI ran
beside it for most of that time. Its repair bench check ran the eight runs of
a5d9933, and the two later runs pass in CI of ad48f69.

``make signoff``, 667 ps::

   OPEN  bench        15 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
   figures: ... synth_cells=92201 die_area_um2=58637 core_area_um2=56413 cell_area_um2=20526
            wire_length_um=1.3064e+06 power_mw=192.14 period_ns=0.667 setup_slack_ns=0.019131
            hold_slack_ns=0.004546 timed_endpoints=2.178e+05 exceptions=9 excepted_endpoints=2834
   SIGNOFF OPEN tranas_u3a_1500mhz (not signed off): 24 passed; open: bench, coverage, mutants,
            gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff``, 709 ps::

   OPEN  bench        15 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
   figures: ... synth_cells=92201 cell_area_um2=20526 power_mw=183.03 period_ns=0.709
            setup_slack_ns=0.053494 hold_slack_ns=0.004546 max_delays_ns=0.709
   SIGNOFF OPEN tranas_u3a (not signed off): 24 passed; open: bench, coverage, mutants,
            gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks::

   CHECK views: pass
   CHECK route_gate: pass
   CHECK slvt: pass
   CHECK floorplan: pass
   CHECK pins: pass
   CHECK macro_power_tranas_u3a_1500mhz: pass
   CHECK macro_power_tranas_u3a: pass
   CHECK power_groups: pass
   CHECK equivalence: pass
   CHECK fourstate: pass
   CHECK scanshift: pass
   CHECK repair_bench: pass
   CHECK hold_cells: pass
   vt_share: PASS, SLVT 11.1% of 108514 cells, limit 25.0%
   pin_list: 792 pins against 792, die area equal: PASS
   power_groups: PASS, 245243 instances, total 65.637 mW, limit 100.000 mW
   SCANSHIFT PASS: 42 chains, 33326 flops, longest 818 (plan 900, limit 1000), 0 broken
   hold cells in 6_final: 2344

Every other check passed at both grades: equivalence, structure, crossings,
grid, routing, DRC and LVS, IR (1.41% VDD and 1.59% VSS at 667 ps), slack in
every mode at every corner, clocks (slew 44.0 ps, port skew 20.8 ps against
33.4 ps) and electrical. No release run was made, since a release run allows
nothing open.

Worst paths at 667 ps (``make worst-paths``)::

   setup at SS, worst 5 endpoints over the modes
     19.1 ps  func   hold cells 1  payload_address[2] to free_unit[1], engine 2 transmit path
     19.6 ps  func   hold cells 1  u_tx_hi.rdata[59] to u_tx.out_data[97], engine 0
     22.4 ps  func   hold cells 0  u_tx_hi.rdata[41] to u_tx.crc_state[25], engine 0
     25.1 ps  func   hold cells 0  u_tx.ack_unit[0] to a clock gate's enable, engine 4
     25.7 ps  func   hold cells 0  u_tx_lo.rdata[59] to u_tx.crc_state[6], engine 0
   hold at FF, worst 5 endpoints over the modes
      4.5 ps  func   hold cells 2  scan_in[28] to a chain's first flop in engine 4
      5.9 ps  func   hold cells 1  tunnel_in_valid to u_tunnel_if.rx_valid
      5.9 ps  func   hold cells 0  u_hub_if.in_data[77] to engine 3's received_beat[46] (scan input)
      6.1 ps  func   hold cells 2  scan_in[37] to a chain's first flop in engine 4
      6.4 ps  func   hold cells 0  ring_in_data[48] to u_ring_node.tag[0]

Against 1.4 the worst setup path moved from the header bound through the
tunnel arbiter (+31.1 ps) into the transmit paths, which are 12 ps shorter
of slack. The repairs add logic to the transmit path (the lost-TLP count,
the header unit select and the position check of the last TLP), but not to
these cones, which are the freeing and read-out logic of 1.4. The layout
differs throughout, and we did not trace the loss further, since setup meets
at both grades.

CI
--

``.ci/run`` on a clean clone of d850378 with an empty HOME passed (CI PASS)
in 68 minutes (4,088 s) beside the whole sign-off run. A clean clone of
ad48f69, with the two later runs of the repair testbench, passed in
68 minutes (4,091 s).

What was not run
----------------

* No release run, and no whole sign-off of the derivative on this RTL. The
  derivative's layout went through the flow, the early sign-off, the own
  checks and sign-off's slack and electrical checks alone (``--only
  slack,electrical``, two jobs, 42 minutes), which passed with setup
  +16.4 ps and hold +3.3 ps at 709 ps::

     PASS  electrical   19 of 19 items passed, 2532 s
     PASS  slack        54 of 54 items passed, 2539 s
     figures: period_ns=0.709 setup_slack_ns=0.016364 hold_slack_ns=0.003312
* The errors run of the locked testbench, past its first TLP with a bad HEC,
  runs only in the copy described above.
