Release 1.5: sign-off with the corrected locked testbench
========================================================

Commit 4bc3f95 takes the locked copy of ``tb/tranas_u3a_tb.sv`` in which
``orphan_data_tlps`` sends each engine's damaged header TLP charged to no
path. That TLP has all eight HEC bits inverted, the syndrome of two-bit
errors in the HopID field (header bits 12 and 18, 13 and 21, 19 and 20, 25
and 28), so the interface's Tunnel-in handling takes it as in doubt and
returns no credit for it. The copy before charged it to its path and waited
for that credit until its watchdog. The damaged header TLP of the errors run
itself, one HEC bit in error, stays charged to path 2, and its credit comes
back. Nothing else in the testbench changed.

The same commit removes the four rows of ``signoff/pending`` that waived the
locked errors run, coverage, mutants and the errors run on the netlists. The
RTL, constraints and flow are those of 04852ba, so the layout is not redone.
The derivative's row for credit_delay stays.

Whole sign-off
--------------

``make signoff`` on a clean checkout of 4bc3f95, with ``build/`` empty and
the lock folder beside it, rebuilt synthesis, the flow to GDS at 667 ps and
the views, ran both configurations with ``--record`` and then the project's
own checks. It took 172 minutes (real 172m13s) and exited 0. CI of the same
commit ran beside it for its first 68 minutes. Its routed DEF equals that of
the sign-off run of 04852ba (run hec_locate) and of CI, apart from the header
lines, so its layout figures are those of 04852ba, and ``runs/signoff.csv``
did not change under ``--record``.

``make signoff``, 667 ps::

   PASS  bench        16 of 16 items passed, 2388 s
   PASS  coverage     3 of 3 items passed, 2215 s
           note: lines: 98.6% by the design's own bench alone, which is what binds at a release
           note: branches: 98.5% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      24 of 24 items passed, 3453 s
   PASS  mutants      2 of 2 items passed, 4029 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 12 (all): rtl/u3a_clock_gate.sv:9: ... test_enable stuck at 1 at pin SE of
                 g_engine[3].u_engine.u_rx_lo.u_capture_gate.u_cell
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 100 (control): rtl/u3a_mbist_seq.sv:45: u_mbist_seq.running stuck at 1 ...
   figures: ... synth_cells=92780 registers=33474 cell_area_um2=20327 wire_length_um=1.3343e+06
            power_mw=192.96 period_ns=0.667 setup_slack_ns=0.037813 hold_slack_ns=0.007364
   SIGNOFF PASS tranas_u3a_1500mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff``, 709 ps::

   PASS  bench        16 of 16 items passed, 2411 s
   PASS  coverage     3 of 3 items passed, 3267 s
           note: lines: 98.8% by the design's own bench alone, which is what binds at a release
           note: branches: 98.7% by the design's own bench alone, which is what binds at a release
   PASS  gatesim      24 of 24 items passed, 3765 s
   PASS  mutants      2 of 2 items passed, 4670 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   figures: ... power_mw=183.82 period_ns=0.709 setup_slack_ns=0.060417 hold_slack_ns=0.007364
   SIGNOFF PASS tranas_u3a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the repair testbench and the further runs counted too, the report gives
lines 99.3% and branches 99.3% at 667 ps (99.4% and 99.4% at 709 ps), and
mutants 96.7% of all and 95.0% of control at both. Every other check passed
at both grades, and this run measured what that of 04852ba did: IR 1.14% VDD
and 1.31% VSS at 667 ps, clock slew 42.6 ps and port skew 18.2 ps.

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
   route_gate: slack slow setup +27.1 ps, hold +22.8 ps; slack fast setup +149.2 ps, hold +6.1 ps; 0 router violations
   vt_share: PASS, SLVT 10.2% of 109330 cells, limit 25.0%
   pin_list: 792 pins against 792, die area equal: PASS
   power_groups: PASS, 250736 instances, total 66.458 mW, limit 100.000 mW
   SCANSHIFT PASS: 42 chains, 33474 flops, longest 817 (plan 900, limit 1000), 0 broken
   hold cells in 6_final: 1800

The worst setup and hold paths are those listed in run hec_locate, since the
layout is the same. ``make worst-paths`` was not run again.

Release runs
------------

The release runs of both configurations followed on the clone of ``make
signoff``, side by side with three jobs each, and took 112 minutes (6,731 s
and 6,734 s). Each compared its figures with the record of ``make signoff``
in ``runs/signoff.csv``::

   signoff run signoff/tranas_u3a_1500mhz.toml --release -j 3
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS tranas_u3a_1500mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/tranas_u3a.toml --release -j 3
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS tranas_u3a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI
--

``.ci/run`` on a clean clone of 4bc3f95 with an empty HOME passed (CI PASS)
in 68 minutes (4,100 s), beside the whole sign-off run. Its function runs::

   signoff run signoff/tranas_u3a_1500mhz.toml --only lock,design,bench,coverage,mutants
   PASS  bench        16 of 16 items passed, 131 s
   PASS  coverage     3 of 3 items passed, 378 s
   PASS  mutants      2 of 2 items passed, 717 s
   signoff run signoff/tranas_u3a.toml --only lock,design,bench
   PASS  bench        16 of 16 items passed, 74 s
   signoff run signoff/tranas_u3a_8e.toml --only lock,design,bench
   PASS  bench        16 of 16 items passed, 74 s

Both parts' repair testbenches, layouts and own checks passed. The routed
DEF of the derivative equals the layout whose slack and electrical checks
passed in run hec_locate (+16.1 ps and +5.2 ps at 709 ps), apart from the
header lines. Its locked bench passes every run, the errors run included,
and credit_delay reads 19.99 Gb/s as before::

   figures: bench_engine_gbps=20 bench_header_latency_loaded_cycles=23 bench_header_latency_cycles=7
            bench_lgood_latency_cycles=4 bench_bist_cycles=5924 bench_credit_delay_gbps=19.99

What was not run
----------------

* No whole sign-off of the derivative on this RTL, and no coverage or
  mutant run at eight engines. Its goals check would still fail on
  credit_delay, which ``signoff/pending`` lists.
* ``make worst-paths`` on this run.
