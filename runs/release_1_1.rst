Release 1.1 sign-off run
========================

Release 1.1 was signed off on commit 6fba2f3. ``make signoff`` ran once as
one target on a clean clone of that commit, with ``build/`` empty, in 82
minutes. It rebuilt synthesis, the flow to GDS and the views, ran the whole
``signoff run`` with ``--record`` (figures in runs/signoff.csv) and every own
script, and exited 0. ``signoff run signoff/tranas_u3a.toml --release`` then
ran on the same layout. A first attempt on commit c4bc0c3 failed, and the
fix between the two is below.

make signoff
------------

The report ends::

    PASS  clocks       24 of 24 items passed, 4293 s
    PASS  constrained  26 of 26 items passed, 4293 s
    PASS  sdc          33 of 33 items passed, 4294 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS tranas_u3a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the own scripts::

    PASS  slack slow  setup +15.1 ps, hold +24.6 ps
    PASS  slack fast  setup +169.8 ps, hold +10.0 ps
    vt_share: PASS, SLVT 7.8% of 122078 cells, limit 25.0%
    PASS  row utilization    53.8% of 36536 um2 of rows (cells 19650 um2), limit 65% (PLACE_DENSITY)
    PASS  scan chains        42 chains, 240 to 799 flops, 32975 scan flops, at most 900 a chain; every flop on one chain
    power_groups: PASS, 259138 instances, total 63.166 mW, limit 100.000 mW
    CHECK equivalence: pass
    CHECK fourstate: pass
    CHECK scanshift: pass

Release run
-----------

``signoff run signoff/tranas_u3a.toml --release -j 6`` on the same clone and
layout took 65 minutes and compared every figure against the record::

    PASS  clocks       24 of 24 items passed, 3881 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS tranas_u3a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of the release:

=============================== ==================== ====================
figure                          limit                6fba2f3
=============================== ==================== ====================
setup at SS, every mode         not negative         +16.0 ps
hold at FF, every mode          not negative         +9.4 ps
port skew at SS                 35.5 ps              22.7 ps
clock slew at TT                60 ps                51.4 ps
static IR drop, VDD and VSS     3% each              2.74%, 1.72%
lines and branches covered      90%                  99.2%, 99.2%
mutants caught                  85% and 70%          93.3%, 95.0%
synthesized cells, registers    -                    89,287, 32,975
standard-cell area, routed      -                    21,381.2 um2
workload power at TT            100 mW (own target)  63.2 mW
power the IR run carries        -                    182.2 mW
BIST                            50,000 cycles        5,670
=============================== ==================== ====================

First attempt on c4bc0c3
------------------------

The same target on a clean clone of c4bc0c3 failed on two checks, while
every own script passed::

    FAIL  slack        52 of 54 items passed, 881 s
    FAIL  clocks       18 of 24 items passed, 3104 s
    SIGNOFF FAIL tranas_u3a (not signed off): 26 passed; failed: slack, clocks

- Setup at SS in func and bist was -11.6 ps on ``scan_in[22]`` to the SI pin
  of ``g_engine[3].u_engine.u_tx.beat_data[59]``, which carried 12 hold
  buffers (357 ps). The flow's own report read +4.0 ps.
- Port skew was 41.2 ps against 35.5 ps. Three to eight of the 704 port
  registers lay too far from the mean, among them
  ``g_engine[3].u_engine.u_rx_lo.wdata_q[55]``, the first flop of a scan
  chain behind the gate of its wrapper's access request.

Both misses had one cause. The constraints count port budgets from the
register nearest the mean clock arrival, and the flow wrote them once, after
the tree. Routing then made one half of the tree later than the placement
estimate had it (at the fast corner the clock left ``clkbuf_1_0_0_core_clk``
at 99 ps on the routed layout against 71 ps in the estimate), so the named
register ended 15 ps from the mean. Hold repair after the tree and again at
global route padded the scan input path against that reference, and the
flow's final report read setup 15.6 ps too well. The port registers themselves spread from -34
to +41 ps. In the functional modes the scan ports are timed, so the chain
ends count as port registers, and many of them sit behind inferred gates.

The ECO stage now reads the constraints again on each extraction and moves
the clock input of the gate or register in front of each port register that
lies more than 25 ps from the mean (plan, Port register clocks). The first
try of it moved a register onto a leaf at 79 ps of slew, which read 62 ps
at TT against the 60 ps limit (run try5), so the moves now take only nets at
60 ps or less, 75 ps for a gate (run try6, ``signoff run --only
slack,electrical,clocks``, which passed every item).

=========================== =========== =========== =========== ==========
figure                      c4bc0c3     try5        try6        6fba2f3
=========================== =========== =========== =========== ==========
setup at SS                 -11.6 ps    +16.0 ps    +16.0 ps    +16.0 ps
hold at FF                  +7.2 ps     +9.4 ps     +9.4 ps     +9.4 ps
port skew at SS             41.2 ps     22.7 ps     22.7 ps     22.7 ps
clock slew at TT            42.2 ps     62.1 ps     51.4 ps     51.4 ps
ECO clock moves             -           20          20          20
flow's setup at SS          +4.0 ps     +15.1 ps    +15.1 ps    +15.1 ps
=========================== =========== =========== =========== ==========

try6 and the clean clone of 6fba2f3 gave the same DEF, byte for byte. The
moves cost hold cells: the ECO's hold repair added 3,451 buffers, and
the macro inputs now carry 48 to 112 hold cells per tile against 11 to 46
(design review, row K2). Cell area rose from 21,191.8 to 21,381.2 um2.

Not checked
-----------

- Three mutants survive, as in the c4bc0c3 run: the test enable of a capture
  gate held high, the BIST sequencer's ``running`` held high in its fail
  logic, and bit 4 of engine 4's header queue write pointer held high (design
  review, known gaps).
- The IR drop on VDD rose from 1.45% in 1.0 to 2.74%, at a row end beside
  engine 4's header macros where a leaf clock buffer and capture registers
  sit. It is inside the 3% limit, and no run looked for its cause further.
