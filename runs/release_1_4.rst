Release 1.4: the 1.5 GHz grade
==============================

Release 1.4 is commit 1504f6d, the trial3 layout of run grade_1500. One
``make signoff`` on a clean checkout of it, with ``build/`` empty, rebuilt
synthesis, the flow to GDS at 667 ps and the views, and signed the one layout
off under both configurations, ``tranas_u3a_1500mhz`` (667 ps) and
``tranas_u3a`` (709 ps), with ``--record``. It then ran the project's own
checks. It took 148 minutes and exited 0. Its netlist and DEF
equal those of the working build byte for byte. The release runs
(``signoff run ... --release``) of both configurations followed on the same
layout.

Closing lines
-------------

``make signoff``, 667 ps::

   figures: ... synth_cells=89996 die_area_um2=58637 core_area_um2=56413 cell_area_um2=19965
            wire_length_um=1.3112e+06 power_mw=192.51 period_ns=0.667 setup_slack_ns=0.031059
            hold_slack_ns=0.003124 timed_endpoints=2.1565e+05 exceptions=9 excepted_endpoints=2754 max_delays_ns=0.667
   SIGNOFF PASS tranas_u3a_1500mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff``, 709 ps::

   figures: ... synth_cells=89996 die_area_um2=58637 cell_area_um2=19965 power_mw=183.35 period_ns=0.709
            setup_slack_ns=0.057374 hold_slack_ns=0.003124 max_delays_ns=0.709
   SIGNOFF PASS tranas_u3a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks::

   CHECK views: pass
   CHECK route_gate: pass
   CHECK slvt: pass
   CHECK floorplan: pass
   CHECK pins: pass
   CHECK macro_power: pass
   CHECK macro_power_1410: pass
   CHECK power_groups: pass
   CHECK equivalence: pass
   CHECK fourstate: pass
   CHECK scanshift: pass
   CHECK hold_cells: pass
   SCANSHIFT PASS: 42 chains, 32975 flops, longest 807 (plan 900, limit 1000), 0 broken
   power_groups: PASS, 248324 instances, total 66.006 mW, limit 100.000 mW

Release runs::

   signoff run signoff/tranas_u3a_1500mhz.toml --release -j 3
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS tranas_u3a_1500mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/tranas_u3a.toml --release -j 3
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS tranas_u3a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two release runs ran side by side on the clone of ``make signoff``,
with three jobs each, in 93 and 91 minutes, and used at most 38 GB
together. Each compared its figures with the record of ``make signoff`` in
``runs/signoff.csv``.

Worst paths at 667 ps
---------------------

``make worst-paths`` on the 667 ps run, with the clock arrivals at SS for
setup and at FF for hold (early:late, in ps) and the hold cells on each
path::

   setup at SS, worst 5 endpoints over the modes (sign-off slack; clock arrivals early:late in ps)
        31.1 ps  func   hold cells 1  launch 288.7:338.5  capture 299.8:355.6
         from g_engine[4].u_engine.u_rx.tlp_credits[1]$_DFFE_PP_/QN
         to   u_tunnel_if.granted_beats[2]$_SDFF_PP0_/D
        33.5 ps  func   hold cells 1  launch 288.7:338.5  capture 299.6:355.4
         from g_engine[4].u_engine.u_rx.tlp_credits[2]$_DFFE_PP_/QN
         to   u_tunnel_if.granted_beats[0]$_SDFF_PP0_/D
        33.6 ps  func   hold cells 2  launch port  capture 275.5:325.7
         from hub_in_kind[0]
         to   u_hub_if.in_valid[3]$_SDFF_PP0_/D
        36.7 ps  func   hold cells 0  launch 281.7:331.6  capture 240.2:282.4
         from g_engine[0].u_engine.u_tx.send_unit[1]$_DFFE_PP_/QN
         to   clockgate$_301/ENA
        36.8 ps  func   hold cells 2  launch 286.3:336.6  capture 301.9:359.2
         from u_regs.hopid_out[34]$_SDFFE_PP1P_/QN
         to   g_engine[3].u_engine.u_rx.out_data[0]$_DFF_P_/D

   hold at FF, worst 5 endpoints over the modes (sign-off slack; clock arrivals early:late in ps)
         3.1 ps  func   hold cells 1  launch port  capture 185.4:216.2
         from scan_in[32]
         to   g_engine[4].u_engine.u_rx.arrival_beat[33]$_DFFE_PP_/SI
         3.3 ps  func   hold cells 3  launch port  capture 188.1:221.4
         from tunnel_in_data[8]
         to   u_tunnel_if.rx_data[8]$_DFF_P_/D
         3.3 ps  func   hold cells 3  launch port  capture 185.0:217.8
         from scan_in[40]
         to   u_tunnel_if.check_data[58]$_DFFE_PP_/SI
         3.4 ps  func   hold cells 2  launch port  capture 186.6:219.8
         from tunnel_in_data[84]
         to   u_tunnel_if.rx_data[84]$_DFF_P_/D
         3.7 ps  func   hold cells 3  launch port  capture 185.4:218.5
         from scan_in[35]
         to   g_engine[4].u_engine.u_rx.ingress_data[864]$_DFFE_PP_/SI

The worst setup path at 667 ps is the header bound across the long axis,
from an engine's TLP credits to the tunnel arbiter's count of granted beats.
Its one hold cell, ``hold25914`` (BUFx4, about 18.6 ps at SS), stands in
front of ``granted_beats[2]`` and was put in by the global-route stage for a
hold miss at that stage's estimate, from ``tlp_beats[2]`` of engine 4. The
capture register hangs on a leaf one level deeper near the east edge and is
clocked about 29 ps after the launch register (174.7 ps early against
223.1 ps late at FF). On the routed layout that hold path meets by +37.7 ps
with the cell. The routed stage takes out no hold cell that routing has made
unneeded, so this one stays. At 709 ps the worst setup path is the hub input from
``hub_in_kind[0]`` (+57.4 ps). Hold at FF is set by port input paths: from
``scan_in[32]`` to the first flop of its chain in functional mode, and from
``tunnel_in_data`` to the tunnel-in register, each at the 3 ps margin of the
routed stage less what sign-off reads below the flow.

Figures
-------

=================================== ============== ==============
figure                              667 ps         709 ps
=================================== ============== ==============
setup slack at SS                   +31.1 ps       +57.4 ps
hold slack at FF                    +3.1 ps        +3.1 ps
port skew at SS, limit              18.5, 33.4 ps  18.5, 35.5 ps
clock slew at TT                    39.7 ps        39.7 ps
static IR drop, VDD and VSS         1.17%, 1.24%   1.10%, 1.16%
workload power, sum over instances  66.0 mW        64.3 mW
=================================== ============== ==============

Not run here: no chip-level timing with the neighbours' real budgets, and
no SRAM model beyond the kit's typical Liberty, so macro paths and macro
power are estimates.

A clean clone of commit 1504f6d passed ``.ci/run`` with an empty HOME in
1,760 seconds (29 minutes), while ``make signoff`` ran beside it::

   CHECK equivalence: pass
   CHECK fourstate: pass
   CHECK scanshift: pass
   CI PASS
