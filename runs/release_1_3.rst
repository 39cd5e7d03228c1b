Release 1.3: length rule as a functional ECO
============================================

The 1.2 link and transmit path read a DP header's length from bits [47:32]
and the receive path from bits [42:32], and nothing rejected a length above
1,024. The oversize run, written from the changed specification, fails on
the 1.2 RTL at its first case: a 1,025-byte header from the hub leaves on
``tunnel_out`` as a header TLP (``BENCH FAIL: path 1: TLP 10110cc7 not
expected``, core cycle 259). The change drops such a header on both sides
(plan, Release 1.3), and it was carried into the signed-off 1.2 layout as a
functional ECO.
Each trial below ran the ECO stages on the 1.2 layout of commit 6ae6100,
rebuilt in the working build, and its figures are the flow's after the
repair stage.

Trials
------

* trial1: the changed registers found by comparing the structure of the old
  and new synthesis. 8,533 endpoints differed in structure, though 36 change
  in function, because flat synthesis rebuilds more than the change. With
  the 36 listed, 730 cells were added, most of them copies of CRC trees and
  of the hub-out grant, and new cells started at the mean of every pin on
  their nets, so a reset or grant net drew them to mid-die. Setup stayed at
  -869.8 ps through four repair rounds.
* trial2: nets matched by simulation and a SAT proof, new cells placed at the
  cells that they drive: 487 cells, -470.8 ps before repair by an estimate of
  the wires. The old twins came from the synthesized netlist, and where
  repair had rebuilt an old gate, its net no longer exists in the layout, so
  engine 1's cones were copied whole.
* trial3: the layout's own netlist as the old side, and a new next state
  taken as an old one gated by a small new term where the simulation allows:
  120 cells. Setup was -178.8 ps, then -70.7 ps after repair. The worst path
  ran through an INVx1 of engine 0's reset tree at x = 137 um, which now drove
  three new cells at x = 14 um (36.3 fF, 570 ps slew).
* trial4: new cells read the nearest repeater of an old tree, cones of 24
  inputs or fewer are built again from their registers, and the credit count
  selects between its sums by the late grant (RTL). Repair limited to cells
  of the same footprint ended at -40.5 ps, on the old AO32 cells that drive
  the discard state. With repair free to size old cells, setup came to +15.5
  ps, but sign-off's equivalence check found 15 registers wrong: the gated
  forms for the discard state and the header error rested on simulation
  alone, which seldom passes a header's CRC.
* trial5 to trial7: each gated form is now tried against a SAT solver, which
  refuted the wrong ones that it could. The register's own old next state
  and the rarest partner come first (10 wrong registers, then 2), then
  sparse and dense SAT patterns and a second pass that prefers the term
  gating most registers. In trial7 every engine gates by the oversize
  compare, and sign-off's equiv check passed (6 of 6 items).

trial7 is the release's ECO. Its stages repeat byte for byte: the repair
stage, run twice from the same patched database, wrote the same database.

ECO figures
-----------

The figures of the release's sign-off run (frozen, slack, ir, power) against
release 1.2:

================================== ============== ==============
figure                             1.2 (6ae6100)  1.3 (c67adb3)
================================== ============== ==============
synthesized cells                  89,287         89,600
routed standard cells              106,649        106,749
cells added by the ECO             -              156
cells removed                      -              56
cells resized                      -              50
cells moved                        -              5
nets routed again                  -              497
setup slack at SS                  +33.0 ps       +19.5 ps
hold slack at FF                   +11.4 ps       +9.9 ps
hold cells                         3,040          3,049
workload power                     63.0 mW        63.0 mW
static IR drop, VDD and VSS        1.08%, 1.45%   1.08%, 1.45%
================================== ============== ==============

Of the 36 changed registers, the 20 of ``header_valid``, ``header_error``
and ``data_mode`` keep their old cones and add the oversize compare and one
or two gates; the credit counts and ``check_pdf_known`` take new cones built
from the layout's nets. The functional ECO stage removed 56 cells that
nothing read any more, and the repair after it sized 50 old cells, moved 5
and added 9 hold cells. The worst setup path is the 1.2 worst path, from
``tunnel_out_ready`` to ``u_tunnel_if.skid_count[3]``: the repair's hold
pass found it under its 1 ps margin and gave it a hold cell, which costs it
about 13.5 ps, and the second, to ``skid_count[4]``, carries such a cell
too. The next three end at registers of the change and run through the
oversize compare and the gate behind their old cones.

make signoff
------------

``make signoff`` ran once as one target on a clean clone of commit
c67adb3, with ``build/`` empty, in 68 minutes and exited 0. It
rebuilt the 1.2 layout, which gave the same DEF as the 1.2 layout that the
trials started from, and ran the ECO stages, which gave the same edit script,
netlist and patched DEF as trial7 (SHA-1 of the DEF
a81c2bdd42e829871a3c17d03a99b1fdcc05f8e7). It then wrote the views, ran the whole ``signoff run`` with
``--record`` (figures in runs/signoff.csv) and every own script. The report
ends::

    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    figures: bench_engine_gbps=20 bench_header_latency_loaded_cycles=19 bench_cycles=35330 bench_header_latency_cycles=7 bench_lgood_latency_cycles=4 bench_bist_cycles=5670 bench_credit_delay_gbps=20 bench_size_64_gbps=17.92 bench_size_256_gbps=20 bench_size_512_gbps=20 bench_hub_ready_low_cycles=0 synth_cells=89600 die_area_um2=58637 core_area_um2=56413 cell_area_um2=20187 wire_length_um=1.302e+06 power_mw=182.05 period_ns=0.709 setup_slack_ns=0.01952 hold_slack_ns=0.009925 timed_endpoints=2.1565e+05 exceptions=9 excepted_endpoints=2754 max_delays_ns=0.709
    SIGNOFF PASS tranas_u3a: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and the own scripts::

    PASS  slack slow  setup +15.4 ps, hold +27.7 ps
    PASS  slack fast  setup +162.4 ps, hold +10.0 ps
    PASS  router  0 violations in /work/rel13/build/flow/reports/asap7/tranas_u3a/eco/5_3_functional_eco_drc.rpt
    PASS  router  0 violations in /work/rel13/build/flow/reports/asap7/tranas_u3a/eco/5_4_eco_drc.rpt
    CHECK route_gate: pass
    vt_share: PASS, SLVT 9.3% of 106749 cells, limit 25.0%
    CHECK slvt: pass
    PASS  row utilization    53.8% of 36536 um2 of rows (cells 19640 um2), limit 65% (PLACE_DENSITY)
    PASS  scan chains        42 chains, 240 to 799 flops, 32975 scan flops, at most 900 a chain; every flop on one chain
    CHECK floorplan: pass
    macro_power: PASS
    CHECK macro_power: pass
    power_groups: PASS, 245506 instances, total 63.046 mW, limit 100.000 mW
    CHECK power_groups: pass
    CHECK equivalence: pass
    CHECK fourstate: pass
    SCANSHIFT PASS: 42 chains, 32975 flops, longest 811 (plan 900, limit 1000), 0 broken
    CHECK scanshift: pass
    CHECK hold_cells: pass

Release run
-----------

``signoff run signoff/tranas_u3a.toml --release -j 6`` ran on the same clone
and layout in 55 minutes and exited 0. Its lock check compared 2 of 2 items
with the locked limits, and its record check held 26 of 26 figures to
runs/signoff.csv. It ends::

    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    figures: bench_engine_gbps=20 bench_header_latency_loaded_cycles=19 bench_cycles=35330 bench_header_latency_cycles=7 bench_lgood_latency_cycles=4 bench_bist_cycles=5670 bench_credit_delay_gbps=20 bench_size_64_gbps=17.92 bench_size_256_gbps=20 bench_size_512_gbps=20 bench_hub_ready_low_cycles=0 synth_cells=89600 die_area_um2=58637 core_area_um2=56413 cell_area_um2=20187 wire_length_um=1.302e+06 power_mw=182.05 period_ns=0.709 setup_slack_ns=0.01952 hold_slack_ns=0.009925 timed_endpoints=2.1565e+05 exceptions=9 excepted_endpoints=2754 max_delays_ns=0.709
    SIGNOFF PASS tranas_u3a: 30 passed; not applicable: antenna, rebuilt, levels, faults

Worst paths
-----------

``make worst-paths`` on the sign-off run above lists the five worst setup
paths at SS and hold paths at FF over the modes:

::

   setup at SS, worst 5 endpoints over the modes (sign-off slack; clock arrivals early:late in ps)
        19.5 ps  func   hold cells 1  launch port  capture 264.1:316.5
         from tunnel_out_ready
         to   u_tunnel_if.skid_count[3]$_SDFF_PP0_/D
        23.0 ps  func   hold cells 1  launch port  capture 264.8:316.7
         from tunnel_out_ready
         to   u_tunnel_if.skid_count[4]$_SDFF_PP0_/D
        23.7 ps  func   hold cells 0  launch 266.5:319.6  capture 254.8:300.4
         from u_hub_if.in_data[15]$_DFF_P_/QN
         to   g_engine[1].u_link.header_valid$_DFF_P_/D
        25.8 ps  func   hold cells 0  launch 266.5:319.6  capture 251.1:301.5
         from u_hub_if.in_data[15]$_DFF_P_/QN
         to   g_engine[3].u_link.header_error$_DFF_P_/D
        26.1 ps  func   hold cells 0  launch 267.7:320.8  capture 263.3:316.1
         from u_hub_if.in_data[0]$_DFF_P_/QN
         to   g_engine[1].u_link.data_mode[0]$_DFFE_PP_/D
   
   hold at FF, worst 5 endpoints over the modes (sign-off slack; clock arrivals early:late in ps)
         9.9 ps  func   hold cells 0  launch 164.0:194.1  capture 164.0:194.1
         from u_hub_if.in_data[36]$_DFF_P_/QN
         to   g_engine[0].u_link.verdict_good$_DFF_P_/SI
        11.4 ps  func   hold cells 0  launch 163.6:193.6  capture 163.6:193.5
         from g_engine[0].u_engine.u_rx.queue_read[3]$_DFFE_PP_/QN
         to   g_engine[0].u_engine.u_rx.queue_read[4]$_DFFE_PP_/SI
        12.1 ps  func   hold cells 0  launch 166.7:195.8  capture 166.6:195.8
         from g_engine[4].u_engine.u_tx.send_unit[4]$_DFFE_PP_/QN
         to   g_engine[4].u_engine.u_tx.send_unit[6]$_DFFE_PP_/SI
        12.3 ps  func   hold cells 0  launch 104.4:121.2  capture 105.8:123.5
         from u_ring_cdc.request_wdata[2]$_DFFE_PP_/QN
         to   u_ring_node.response_rdata[16]$_DFFE_PP_/SI
        12.3 ps  func   hold cells 0  launch 167.7:198.2  capture 167.7:198.2
         from g_engine[4].u_engine.u_rx.queue_read[4]$_DFFE_PP_/QN
         to   g_engine[4].u_engine.u_rx.queue_read[3]$_DFFE_PP_/SI

Not run or not judged
---------------------

* The further bench (oversize, header_backlog) counts for coverage and
  mutants only. The bench check, the gate-level runs and the release run
  judge the twelve runs of 1.2.
* The rtl check rests 450 of its 101,545 compare points (the CRC states) on
  20,000 random cycles, as its note says. The equiv check and the project's
  own equivalence run prove them.
* The oversize run on the 1.2 RTL was built by hand in Verilator, from the
  patched testbench with ``FURTHER_RUNS`` defined and the RTL of ``rtl/``,
  not by ``make``. It ends ``BENCH FAIL: path 1: TLP 10110cc7 not expected
  (core cycle 259)``.
