Release 1.2 sign-off
====================

``make signoff`` ran once as one target on a clean clone of commit 6ae6100,
with ``build/`` empty, in 68 minutes. It rebuilt synthesis, the flow to
GDS and the views, ran the whole ``signoff run`` with ``--record`` (figures
in runs/signoff.csv) and every own script, and exited 0. The clean
clone gave the same DEF as the working build of the same commit (SHA-1
39381b5be2ff46fe96d986db688f8b63665fffd1). The release run (``signoff run signoff/tranas_u3a.toml
--release``) on the same clone and layout then gave SIGNOFF PASS, so commit
6ae6100 is release 1.2.

make signoff
------------

The report ends::

    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    figures: bench_engine_gbps=20 bench_header_latency_loaded_cycles=19 bench_cycles=35330 bench_header_latency_cycles=7 bench_lgood_latency_cycles=4 bench_bist_cycles=5670 bench_credit_delay_gbps=20 bench_size_64_gbps=17.92 bench_size_256_gbps=20 bench_size_512_gbps=20 bench_hub_ready_low_cycles=0 synth_cells=89287 die_area_um2=58637 core_area_um2=56413 cell_area_um2=20178 wire_length_um=1.2982e+06 power_mw=181.99 period_ns=0.709 setup_slack_ns=0.033048 hold_slack_ns=0.011408 timed_endpoints=2.1565e+05 exceptions=9 excepted_endpoints=2754 max_delays_ns=0.709
    SIGNOFF PASS tranas_u3a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the own scripts::

    PASS  slack slow  setup +26.3 ps, hold +29.1 ps
    PASS  slack fast  setup +166.7 ps, hold +11.5 ps
    PASS  router  0 violations
    CHECK route_gate: pass
    vt_share: PASS, SLVT 9.3% of 106649 cells, limit 25.0%
    CHECK slvt: pass
    PASS  row utilization    53.8% of 36536 um2 of rows (cells 19640 um2), limit 65% (PLACE_DENSITY)
    PASS  scan chains        42 chains, 240 to 799 flops, 32975 scan flops, at most 900 a chain; every flop on one chain
    CHECK floorplan: pass
    macro_power: PASS
    CHECK macro_power: pass
    power_groups: PASS, 245462 instances, total 62.990 mW, limit 100.000 mW
    CHECK power_groups: pass
    CHECK equivalence: pass
    CHECK fourstate: pass
    SCANSHIFT_DIR=build/checks/scanshift NETLIST=build/checks/netlist/final.v CHAIN_REPORT=/work/rel12/build/flow/reports/asap7/tranas_u3a/base/scan_chains.txt \
    SCANSHIFT PASS: 42 chains, 32975 flops, longest 811 (plan 900, limit 1000), 0 broken
    CHECK scanshift: pass
    CHECK hold_cells: pass

Figures of the release:

=============================== ==================== ====================
figure                          limit                6ae6100
=============================== ==================== ====================
setup at SS, every mode         not negative         +33.0 ps
hold at FF, every mode          not negative         +11.4 ps
port skew at SS                 35.5 ps              19.1 ps
clock slew at TT                60 ps                43.9 ps
static IR drop, VDD and VSS     3% each              1.08%, 1.45%
lines and branches covered      90%                  99.2%, 99.2%
mutants caught                  85% and 70%          93.3%, 95.0%
synthesized cells, registers    -                    89,287, 32,975
standard-cell area, routed      -                    20,178.4 um2
workload power at TT            100 mW (own target)  63.0 mW
power the IR run carries        -                    182.0 mW
BIST                            50,000 cycles        5,670
hold cells                      6,000 (own target)   3,040
=============================== ==================== ====================

Release run
-----------

``signoff run signoff/tranas_u3a.toml --release -j 6 --out
build/signoff/release`` on the same clone and layout took 64 minutes, exited
0 and compared every figure against the record of ``make signoff``. Its
lock check passed (3 of 3 items), and its report ends::

    PASS  exceptions   3 of 3 items passed, 3818 s
    PASS  clocks       24 of 24 items passed, 3819 s
    PASS  constrained  26 of 26 items passed, 3820 s
    PASS  sdc          33 of 33 items passed, 3820 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS tranas_u3a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal those of ``make signoff`` (setup +33.0 ps, hold +11.4 ps,
181.99 mW carried by the IR run, 20,178 um2 of standard cells).

Worst paths
-----------

``make worst-paths`` reads sign-off's per-endpoint tables of the three modes,
takes the five worst setup endpoints at SS and hold endpoints at FF, and
times each path again on the routed layout with sign-off's SPEF. Clock
arrivals are early:late, with the 5% derates::

   setup at SS, worst 5 endpoints over the modes (sign-off slack; clock arrivals early:late in ps)
        33.0 ps  func   hold cells 0  launch port  capture 263.9:316.3
         from tunnel_out_ready
         to   u_tunnel_if.skid_count[3]$_SDFF_PP0_/D
        33.4 ps  func   hold cells 0  launch 269.8:321.6  capture 278.0:332.6
         from g_engine[2].u_engine.u_tx.ack_unit[0]$_DFF_P_/QN
         to   g_engine[2].u_engine.u_tx.pipe_count[0]$_DFF_P_/D
        33.4 ps  func   hold cells 1  launch port  capture 264.9:316.6
         from tunnel_out_ready
         to   u_tunnel_if.skid_write[19]$_SDFFE_PP0P_/D
        33.8 ps  func   hold cells 1  launch port  capture 263.9:316.3
         from tunnel_out_ready
         to   u_tunnel_if.skid_count[0]$_SDFF_PP0_/D
        34.5 ps  func   hold cells 0  launch 269.8:321.6  capture 278.1:332.8
         from g_engine[2].u_engine.u_tx.ack_unit[0]$_DFF_P_/QN
         to   g_engine[2].u_engine.u_tx.pipe_count[1]$_DFF_P_/D
   
   hold at FF, worst 5 endpoints over the modes (sign-off slack; clock arrivals early:late in ps)
        11.4 ps  func   hold cells 0  launch 163.5:193.5  capture 163.5:193.4
         from g_engine[0].u_engine.u_rx.queue_read[3]$_DFFE_PP_/QN
         to   g_engine[0].u_engine.u_rx.queue_read[4]$_DFFE_PP_/SI
        12.0 ps  func   hold cells 0  launch 175.7:206.1  capture 173.4:205.0
         from g_engine[2].u_engine.u_tx.out_bytes[0]$_DFFE_PP_/QN
         to   g_engine[4].u_engine.u_tx.unacked_count[3]$_DFF_P_/SI
        12.1 ps  func   hold cells 0  launch 166.6:195.7  capture 166.6:195.7
         from g_engine[4].u_engine.u_tx.send_unit[4]$_DFFE_PP_/QN
         to   g_engine[4].u_engine.u_tx.send_unit[6]$_DFFE_PP_/SI
        12.3 ps  func   hold cells 0  launch 104.4:121.2  capture 105.8:123.5
         from u_ring_cdc.request_wdata[2]$_DFFE_PP_/QN
         to   u_ring_node.response_rdata[16]$_DFFE_PP_/SI
        12.3 ps  func   hold cells 0  launch 167.6:198.1  capture 167.6:198.1
         from g_engine[4].u_engine.u_rx.queue_read[4]$_DFFE_PP_/QN
         to   g_engine[4].u_engine.u_rx.queue_read[3]$_DFFE_PP_/SI

Two of the five worst setup paths start at the input port
``tunnel_out_ready`` and carry one hold cell each. The constraints give that
input a minimum delay of 0 from the register at the mean, so hold repair
delays it into its capture registers, which sit near the mean, by the 8 ps
uncertainty and the flop's hold time. The cell costs about 11 ps of setup
there, and the paths keep +33.4 and +33.8 ps. No worst hold path carries a
hold cell: four are shift paths between chain neighbours on one leaf or
gate, one crosses from the link of engine 2 into engine 4's chain, and all
keep at least +11.4 ps.

Earlier attempts
----------------

Three commits before this one were taken to sign-off and stopped on faults
of the chain re-cut, which run hold_recovery describes:

=========== ============================================================
commit      outcome
=========== ============================================================
02b177a     ``signoff run --only power,ir`` on its layout failed the
            workload on the routed netlist, and its ``make signoff`` was
            stopped
55a934a     electrical failed on an unbuffered scan output (stopped after
            the ir check, 1.08% on VDD and 1.47% on VSS)
66698ef     SIGNOFF PASS, setup +27.0 ps, hold +10.6 ps, port skew
            19.3 ps, but the scan shift simulation failed on five chains
            that returned their pattern inverted
=========== ============================================================

Not checked
-----------

- Three mutants survive, as in 1.1 (design review, known gaps).
- The ECO's rule that moves a macro's gate buffer with its wrapper's gate is
  not exercised, since the layout needs no port clock move.
- The routed standard-cell area misses its own target by 8.7 um2 (run
  hold_recovery).
