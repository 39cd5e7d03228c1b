First whole sign-off run
========================

The frozen RTL (93,208 cells and 30 macros from synthesis) was taken from
synthesis to GDS with ``make final`` on eight threads in about seven minutes,
and ``signoff run signoff/tranas_u3a.toml`` then ran every check in the modes
func, bist and shift at the slow, typical and fast corners. The run named
whole2 took 74 minutes on four jobs, on commit 2bc480a with the layout that
every later commit rebuilds. Its verdict was SIGNOFF FAIL, with 26 checks
passing and three failing: ``ir``, ``drc`` and ``record``. The first two are
listed in signoff/pending, and ``record`` failed only because runs/signoff.csv
had no row yet. The run named whole3, on commit c7593ed with the twelfth
bench run, was made with ``--record`` and wrote that file.

Results
-------

========================== ========================== =========================
item                       limit                      whole2
========================== ========================== =========================
setup slack, SS            not negative               +18.3 ps (func, bist)
hold slack, FF             not negative               +3.6 ps
setup slack, shift mode    not negative               +119.8 ps
clock skew                 as locked                  68.1 ps (passes)
port skew                  5% or 30 ps of the mean    32.1 ps (5% is 35.5)
clock slew at TT           60 ps                      52.0 ps
mean insertion, core_clk   -                          376 ps SS, 230 ps FF
lines, branches covered    90%                        98.5%, 98.6%
mutants caught             85% and 70%                93.3% and 95.0%
router violations          none                       0
LVS, routing, grid         pass                       pass
power, workload            -                          171.3 mW, 120.3 in macros
static IR drop, VDD        3%                         3.07% (21.5 mV), open
DRC                        none beyond a stock block  4,068 on M7.W.2, open
========================== ========================== =========================

Lines from the report::

    PASS  crossings    8 of 8 items passed, 343 s
    PASS  equiv        6 of 6 items passed, 354 s
    PASS  slack        54 of 54 items passed, 1729 s
    PASS  gatesim      22 of 22 items passed, 3180 s
    FAIL  ir           1 of 2 items passed, 2601 s
            fail drop/VDD: 3.0657 % (at most 3), 21.5 mV at g_engine[4].u_engine.u_retry_hdr.u_macro (277.18, 55.272)
    FAIL  drc          3 of 4 items passed, 4129 s
            fail rule/M7.W.2: 4068 of 'Max. horizontal width of M7 : 640nm' at (269.35, 77.22) in tranas_u3a, ...
    PASS  clocks       24 of 24 items passed, 4334 s
    SIGNOFF FAIL tranas_u3a (not signed off): 26 passed; failed: ir, drc, record

The flat design has one level, so flat timing across a hierarchy does not
apply.

What the first run found
------------------------

The first attempt (whole1, on the layout of the clock tree run) failed three
checks that called for changes before freeze.

* Crossings. Synthesis had merged the test-mode reset select into the logic
  of 938 registers and clock gates, so that ``core_rst_n`` reached them
  through gates that case analysis on ``test_mode`` could not cut off. The
  select in ``u3a_reset_sync`` is now an inverter and an AOI22 of the kit,
  which synthesis keeps as they are. A ``keep`` attribute on the select net
  was tried first and lost all but 35 of the 3,500 clock gates (134,684 cells).
* Equivalence and the workload on the netlist. The scan stitcher moved each
  scan output off its tie net, but a tie net that still fed logic kept the
  port's name, and a flat reading of the layout joined the two. Two registers
  took a wrong next state, and the workload failed on the netlist in engine 3.
  The stitcher now renames such a net.
* Unread inputs: ``hub_in_sop``, ``tunnel_in_bytes`` and the credit bits of
  paths 5 to 7. The block frames packets by their length fields, and the five
  engines have no paths 5 to 7. These are listed under ``[[allow]]``.

Power and IR
------------

Liberty gives each 256x64 macro 3.93 to 3.98 mW under the workload and each
128x64 macro 3.92 mW. The configuration adds 0.1 mW to each 256x64 instance,
so every one counts at least the specification's 4.0 mW, and the 128x64
macros already count more than 2.5 mW (``scripts/macro_power.py`` lists each
instance). The macros take 120.3 mW of the 171.3 mW.

The ten lowest supply voltages are the ten header macros (21.5 mV at two of
them, 16.6 to 17.1 mV at the rest). The logic drops at most 12.1 mV (1.7%).
A header macro's 14 VDD stripes on M4 reach the 1.6 um M9 straps only where
one or two straps of each net cross the macro, so each macro's whole current
passes through 14 to 28 via stacks. We tried M7 straps at a 2.16 um pitch over
the macros, joined to the M4 stripes and to M8 straps. Global routing then
ended 58 ps short of setup, because the via stacks over the macros took M5 and
M6 tracks, and the run went no further.

DRC
---

The deck found 4,068 markers of rule M7.W.2 in the 122 of 608 windows it ran.
They stand on the stacked vias from the M2 rails, and from the macros' M4
stripes, up to the M9 straps: the M7 landing of each stack is as wide as the
1.6 um strap, and M7 allows 0.64 um. The router's own check does not know the
rule. Limiting the via arrays to five columns, or straps of 0.544 um, would
meet it at the cost of more drop in the stacks, which the IR margin above does
not allow. Both misses need a grid with an intermediate layer and are left
for the next pass.

Not checked
-----------

* Antenna rules: the kit has none.
* The timing of paths through the SRAMs rests on their typical-only views.
* The macros are black boxes in LVS and DRC.
