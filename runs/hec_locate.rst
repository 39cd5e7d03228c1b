Release 1.5: a located HEC error, the syndrome stage and the locked errors run
==============================================================================

The bad-HEC repair of release 1.5 routed a damaged TLP by its HopID field,
which the HEC does not protect before the check. One flipped HopID bit then
charged another path: a header TLP of path 1 read as HopID 19 gave path 3 a
65th credit, and a data TLP of engine 2 read as engine 0's HopID made engine
0 return four credits at once, after which the far side of path 0 could
overwrite a payload beat of engine 0's buffer with a good CRC-32. A disabled
engine costed such a TLP by its length field, which the same damage can
change.

The HEC (CRC-8, polynomial 0x07) has distance 4 over the 32 header bits, so
its syndrome locates every single-bit error and tells every two-bit error
from them. The check now matches engine e when the header with e's HopID in
its HopID field is a code word and the HopIDs differ in at most one bit, or
when they are equal and the syndrome locates an error outside that field. A
TLP whose error is not located matches no engine and is charged to no path.
The rules are in the interface (Tunnel-in handling, Path credits).

Repair testbench
----------------

Three runs were written from the rule by someone other than the RTL's
author. Each fails on the RTL before the change at five and at eight
engines, and all 13 runs of the bench pass after it at both sizes::

   hopid_credit  BENCH FAIL path 1 header TLP read as HopID 16: path 0 holds 65 credits on a buffer of 64 units (core cycle 948)
   hopid_data    BENCH FAIL engine 2 data TLP 1 read as HopID 16: path 0 holds 65 credits on a buffer of 64 units (core cycle 199)
   hec_doubt     BENCH FAIL engine 0 header TLP in doubt: path 3 holds 65 credits on a buffer of 64 units (core cycle 164)

Each run stops at the first path that holds more than 64 credits. With that
check off in a scratch copy, hopid_data fails on engine 0's payload, as the
fault predicts.

Placement
---------

The first form corrected the HopID and compared it with each engine's, from
the tunnel-in port register. Placement at 667 ps missed on it::

   -144.5   12  u_tunnel_if -> u_tunnel_if  (rx_data[30] to check_match[1])

The match was then written without a corrected HopID. That placement met
the match by +28.0 ps but missed by 6.6 ps on ``tunnel_out_ready`` to
``skid_count[4]``, through a ripple of full adders behind the port's
333.5 ps input delay, a path that the plan held a fix in reserve for. With
the count's two moved values computed ahead of the port, the placement's
repair gave up early (its first WNS was -418.9 ps) and the match missed
again::

   -172.9   12  u_tunnel_if -> u_tunnel_if  (rx_data[5] to check_match[4])

The check registers sit at x = 220 um beside the HopID registers, and the
port register at x = 373 um, so the match's XOR trees and compares crossed
150 um of weak, unrepaired cells. The syndromes and the PDF check now get a
stage of their own beside the port, and the check starts from registers.
Tunnel-in has no latency bound, so the stage costs one cycle there and
nothing else.

================================= ========== ========== ==========
layout                            placement  ECO stage  ECO stage
                                  setup      setup      hold
================================= ========== ========== ==========
1.5, a5d9933, 667 ps              +7.0 ps    +13.1 ps   +5.4 ps
corrected HopID, 667 ps           -144.5 ps  -          -
match without it, 667 ps          -6.6 ps    -          -
and the skid count, 667 ps        -172.9 ps  -          -
syndrome stage, 667 ps            +14.0 ps   +27.1 ps   +6.1 ps
match without it, eight engines   +13.4 ps   -          -
syndrome stage, eight engines     +12.7 ps   +14.9 ps   +4.6 ps
================================= ========== ========== ==========

Final report of the derivative
------------------------------

The derivative's final report read -0.8 ps of hold at the fast corner on a
tunnel_in port register, while the ECO stage had ended at +4.6 ps. The final
report loaded the constraints written before the ECO, whose port budgets
reference the register that stood at the mean clock arrival when the tree
was built, and the ECO reads them again at the mean of its own tree. The
ECO's constraints now replace those of the routed stage. On a copy of the
same layout the final report then read +14.9 ps and +4.6 ps, as the ECO did.
The layout and GDS do not change.

The locked testbench
--------------------

The locked bench now charges the damaged header TLP of its errors run (one
HEC bit flipped, HopID 18) and those of ``orphan_data_tlps`` to their paths.
The first is located and charged to path 2. The second inverts all eight HEC
bits, syndrome 0xFF, which two-bit errors touching the HopID field also give
(bits 19 and 20, 12 and 18, 13 and 21, 25 and 28). The rule takes those TLPs
as in doubt, so their credits do not come back and the bench waits for them::

   BENCH FAIL: watchdog after 60001 cycles (core cycle 60001, 40021001), after: retry timer at 16 cycles: 20 retries

Coverage and mutants need every run to pass, so the sign-off gives them no
figure, and the errors run fails on the netlists alike. The four items stay
in ``signoff/pending`` with this cause. A copy of the bench outside the
project, with ``list[0].engine = -1`` added in ``orphan_data_tlps`` so that
those TLPs are charged to no path, passes the whole errors run on the RTL of
04852ba, and the sign-off's coverage and mutants on it, with the repair
bench, gave:

* lines 98.6% and branches 98.5% by the design's own bench alone;
* mutants 90.0% of all and 95.0% of control by the design's own bench alone.
  The survivors are 12 (a capture gate's test enable stuck at 1) and 100
  (``u_mbist_seq.running`` stuck at 1), those of 1.4. Survivors 25 and 91
  of the first 1.5 layout are caught.

These figures come from that copy and bind nothing.

Whole sign-off
--------------

``make signoff`` on a clean checkout of 04852ba, with ``build/`` empty and
the lock folder beside it, rebuilt synthesis, the flow to GDS at 667 ps and
the views, and ran both configurations with ``--record`` and the project's
own checks. It took 184 minutes (11,053 s) and exited 0, as SIGNOFF OPEN does. CI and
the derivative's slack check ran beside it for most of that time.

``make signoff``, 667 ps::

   OPEN  bench        15 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
   figures: ... synth_cells=92780 registers=33474 cell_area_um2=20327 wire_length_um=1.3343e+06
            power_mw=192.96 period_ns=0.667 setup_slack_ns=0.037813 hold_slack_ns=0.007364
            ir_drop_pct=1.31 clock_slew_ps=42.6 port_skew_ns=0.0182
   SIGNOFF OPEN tranas_u3a_1500mhz (not signed off): 24 passed; open: bench, coverage, mutants,
            gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff``, 709 ps::

   OPEN  bench        15 of 16 items passed
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      22 of 24 items passed
   figures: ... synth_cells=92780 cell_area_um2=20327 power_mw=183.82 period_ns=0.709
            setup_slack_ns=0.060417 hold_slack_ns=0.007364 max_delays_ns=0.709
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
   vt_share: PASS, SLVT 10.2% of 109330 cells, limit 25.0%
   pin_list: 792 pins against 792, die area equal: PASS
   power_groups: PASS, 250736 instances, total 66.458 mW, limit 100.000 mW
   SCANSHIFT PASS: 42 chains, 33474 flops, longest 817 (plan 900, limit 1000), 0 broken
   hold cells in 6_final: 1800

The route gate of this run read the final report before the flow took the
ECO's constraints (+27.1 ps and +5.0 ps). The same layout reads +27.1 ps and
+6.1 ps with them, in CI of b576425.

Every other check passed at both grades: equivalence, structure, crossings,
grid, routing, DRC and LVS, IR (1.14% VDD and 1.31% VSS at 667 ps), slack in
every mode at every corner, clocks (slew 42.6 ps, port skew 18.2 ps against
33.4 ps) and electrical. No release run was made, since a release run allows
nothing open.

Worst paths at 667 ps (``make worst-paths``)::

   setup at SS, worst 5 endpoints over the modes
     37.8 ps  func   hold cells 0  u_tx.send_unit[1] to u_tx.pipe_count[1], engine 3
     38.8 ps  func   hold cells 0  u_tx.send_unit[1] to u_tx.pipe_count[0], engine 3
     39.6 ps  func   hold cells 0  u_rx.arrival_beat[36] to u_rx.crc_state[20], engine 0
     39.7 ps  func   hold cells 0  u_tx.payload_address[1] to u_tx.freed_units_q[5], engine 1
     39.8 ps  func   hold cells 0  u_tx_hi.rdata[16] to u_tx.crc_state[22], engine 4
   hold at FF, worst 5 endpoints over the modes
      7.4 ps  func   hold cells 0  u_rx.reader_offset[6] to u_rx.write_count[5] (scan input), engine 1
      7.7 ps  func   hold cells 0  u_rx_hdr.addr_q[0] to u_rx_hi.read_done (scan input), engine 0
      7.7 ps  func   hold cells 0  u_rx.reader_sequence[2] to u_rx.reader_sequence[1] (scan input), engine 0
      8.0 ps  func   hold cells 2  scan_in[32] to u_rx_lo.wdata_q[52] (scan input), engine 4
      8.0 ps  func   hold cells 0  u_rx.arrival_beat[45] to u_rx_hdr.wdata_q[22] (scan input), engine 1

Setup gained 18.7 ps at 667 ps against the first 1.5 layout, and hold cells
fell from 2,344 to 1,800. The layout differs throughout, and we did not trace
the gain to a cause.

Derivative
----------

The derivative's layout of the same RTL went through the flow, the early
sign-off, the own checks and sign-off's slack and electrical checks alone
(``--only slack,electrical``, two jobs, 58 minutes), which passed with setup
+16.1 ps and hold +5.2 ps at 709 ps::

   PASS  electrical   19 of 19 items passed, 3472 s
   PASS  slack        54 of 54 items passed, 3482 s
   figures: period_ns=0.709 setup_slack_ns=0.016112 hold_slack_ns=0.005213

Its locked bench gives credit_delay 19.99 Gb/s as before, and synthesis
gives 141,611 cells (140,889 in the first 1.5 layout).

CI
--

``.ci/run`` on a clean clone of b576425 with an empty HOME passed (CI PASS)
in 74 minutes (4,438 s) beside the whole sign-off run. The routed DEF of the
five-engine part that it built equals that of the sign-off run of 04852ba,
and that of the derivative equals the layout of the slack check, apart from
the header lines. The GDS files differ only in their time stamps.

What was not run
----------------

* No release run, and no whole sign-off of the derivative on this RTL.
* The errors run of the locked testbench, past ``orphan_data_tlps``, runs
  only in the copy described above.
* No run restores the credits lost to a TLP in doubt by a disable and enable
  of its engine, and the runs use the reset HopIDs alone.
