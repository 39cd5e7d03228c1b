First whole sign-off run
========================

The frozen RTL (93,208 cells and 30 macros from synthesis) was taken from
synthesis to GDS with ``make final`` on eight threads in about seven minutes,
and ``signoff run signoff/tranas_u3a.toml`` then ran every check in the modes
func, bist and shift at the slow, typical and fast corners, on four jobs in
about 75 minutes a run.

================ ======== ============================== ========================
run              commit   layout                         verdict
================ ======== ============================== ========================
whole2           2bc480a  first grid                     FAIL: ir, drc, record
whole3           c7593ed  first grid, twelve bench runs  OPEN: ir, drc (pending)
whole4           76ada80  grid with M5 straps            PASS, recorded
================ ======== ============================== ========================

whole4 was made with ``--record`` and wrote runs/signoff.csv. A clean clone of
d6e9b70, which changes only the plan, passed CI in 19 minutes, and its flow's
final slack report was the same file as that of the layout whole4 read.

Results
-------

========================== ========================== ================= =================
item                       limit                      whole2            whole4
========================== ========================== ================= =================
setup slack, SS            not negative               +18.3 ps          +17.7 ps
hold slack, FF             not negative               +3.6 ps           +4.5 ps
setup slack, shift mode    not negative               +119.8 ps         +174.1 ps
clock skew                 as locked                  68.1 ps           63.0 ps
port skew                  5% or 30 ps of the mean    32.1 ps           30.2 ps
clock slew at TT           60 ps                      52.0 ps           49.8 ps
mean insertion, core_clk   -                          376 ps SS         373 ps SS
lines, branches covered    90%                        98.5%, 98.6%      98.6%, 98.7%
mutants caught             85% and 70%                93.3%, 95.0%      96.7%, 95.0%
router violations          none                       0                 0
power, workload            -                          171.3 mW          170.4 mW
static IR drop             3% per rail                VDD 3.07%         VDD 1.96%
DRC markers                none beyond a stock block  4,068 (M7.W.2)    0
========================== ========================== ================= =================

whole4 kept the mutants' draw of whole3, in which the BIST compare survivor
of whole2 is caught by the run bist_fault. The report of whole4 ends::

    PASS  ir           2 of 2 items passed, 3050 s
    PASS  drc          3 of 3 items passed, 4449 s
    PASS  clocks       24 of 24 items passed, 4558 s
    PASS  mutants      2 of 2 items passed, 4669 s
    SIGNOFF PASS tranas_u3a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lines from the report of whole2::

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
instance). In whole2 the macros took 120.3 mW of the 171.3 mW, in whole4
120.2 of 170.4.

In whole2 the ten lowest supply voltages were the ten header macros (21.5 mV at two of
them, 16.6 to 17.1 mV at the rest). The logic dropped at most 12.1 mV (1.7%).
A header macro's 14 VDD stripes on M4 reached the 1.6 um M9 straps only where
one or two straps of each net cross the macro, so each macro's whole current
passed through 14 to 28 via stacks. We tried M7 straps at a 2.16 um pitch over
the macros, joined to the M4 stripes and to M8 straps. Global routing then
ended 58 ps short of setup, because the via stacks over the macros took M5 and
M6 tracks, and the run went no further.

DRC
---

The deck found 4,068 markers of rule M7.W.2 in the 122 of 608 windows it ran.
They stood on the stacked vias from the M2 rails, and from the macros' M4
stripes, up to the M9 straps: the M7 landing of each stack was as wide as the
1.6 um strap, and M7 allows 0.64 um across its direction. The router's own
check does not know the rule.

The grid fix
------------

* The stacks now keep M7 at its minimum width (``-min_width_layers``). A trial
  that split the M7 cuts instead cut 240 rail pieces off the grid (7,057
  cells), which the flow's connectivity check caught.
* M5 straps of 0.312 um at a 5.4 um pitch over each macro join its M4 stripes
  to M8 straps, now at a 5.4 um pitch, which meet the M9 straps. A header
  macro's current then spreads over many more stacks.
* A trial of this grid gave 1.52% on VDD and 2.07% on VSS and no M7.W.2
  marker, but 69 markers of M6.W.2 (M6 allows 0.64 um across its direction)
  under the M8 straps. The M5 to M8 stacks now keep M6 at its minimum width
  too, and whole4 read 1.96% on VDD, 1.76% on VSS and no marker.
* Global routing met setup at every step (-0.4 ps at global route, +12.6 ps
  in the flow's final report) with about the same tracks over the reserve.

Not checked
-----------

* Antenna rules: the kit has none.
* The timing of paths through the SRAMs rests on their typical-only views.
* The macros are black boxes in LVS and DRC.
