Tranas-U3A integration
======================

Tranas-U3A is handed to chip integration as one hard block, flat on ASAP7,
with five adapter engines and 30 SRAM macros inside. It sits between the
dock's internal USB 3.x hub on its west edge and the USB4 transport layer on
its east edge, and it is configured over the register ring on its north edge.
The die is 379.885 x 154.354 um and was fixed by coordinates at RTL freeze.
What is seen at the ports and registers is specified in the Tranas-U3A
interface, and the budgets behind it are derived in the Tranas-U3A plan.

The block is hardened at ENGINES = 5, SCAN_CHAINS = 42 and RING_NODE = 1.
RING_NODE must be unique on the ring. Unless another run is named, the
layout figures below come from the flow reports of the layout that ``make
signoff`` built and signed off (run closure_signoff), and each names the
report it was read from.

Eight-engine derivative
-----------------------

The derivative is a second hard block from the same RTL, with eight engines
and all 48 SRAM macros, hardened at ENGINES = 8, SCAN_CHAINS = 60 and
RING_NODE = 1, for the 1.41 GHz grade alone (709 ps). It has the port names,
the pin sides, the budgets, the register map and the behaviour of the
five-engine block. For integration this means:

* Every hub adapter ID and every tunnel path has an engine, so
  ``tunnel_out_credit[7:5]`` are read and ``hub_out_adapter`` takes all eight
  values. The ID register reads ``0x55330008``.
* The scan ports are 60 bits wide, one chain each, and the chains are at most
  1,000 flops long (845 on the release layout, 240 on the ring chain in bit 59).
* The outline follows the derivative's own synthesis. The die is 466.393 x
  189.184 um, and the core runs from (2.052, 2.160) to (464.346, 187.110) um,
  with the margins of the five-engine block.
* ``make views-8e`` writes its views into ``build/views_8e/`` under the same
  file names, with constraints named ``tranas_u3a_8e_*.sdc``.

The pins keep the five-engine order and are spread over the taller and
wider edges as follows (read from the placed DEF of the first layout).

====== ===== ================================= ================== =====
edge   pins  ports                             span (um)          layer
====== ===== ================================= ================== =====
west   141   ``hub_out_*``                     y 4.0 to 94.6      M4
west   141   ``hub_in_*``                      y 94.6 to 185.2    M4
east   144   ``tunnel_in_*``                   y 4.0 to 94.6      M4
east   144   ``tunnel_out_*``                  y 94.6 to 185.2    M4
north  65    ``ring_in_*``                     x 193.2 to 233.2   M5
north  65    ``ring_out_*``                    x 233.2 to 273.2   M5
south  6     clocks, resets, ``scan_en``,      x 227.2 to 239.2   M5
             ``test_mode``
south  60    scan chains 0 to 29               x 4.0 to 223.2     M5
south  60    scan chains 30 to 59              x 243.2 to 462.4   M5
====== ===== ================================= ================== =====

The grid is that of the five-engine block, with straps at the same widths,
pitches and offsets over the wider die. Its figures below are those of the
five-engine block unless the derivative is named.

Release 1.4
-----------

Release 1.4 is one layout that serves two speed grades, the 1.41 GHz part
(709 ps) and the 1.5 GHz part (667 ps). It has the function of 1.3, the same
outline and the same pins at the same positions, so it drops into the
floorplan that takes the 1.41 GHz part. For integration this means:

* The chip chooses the grade by its clock. At 667 ps the neighbours close
  their side of every ``core_clk`` port in less time, as the budget table
  under Clocks and port budgets gives.
* The views are written once from the layout. The timing views do not
  depend on the period, and the constraints of each mode are written for
  each grade (``tranas_u3a_*.sdc`` for 1.41 GHz, ``tranas_u3a_1500mhz_*.sdc``
  for 1.5 GHz).
* The layout is new, so the clock tree, the hold cells and the figures of
  the abstract are those of the 1.4 layout.

Release 1.3
-----------

Release 1.3 is the 1.2 layout with a functional ECO, in the same outline,
with the same pins and with every unchanged cell where it was. It drops a DP
header whose length is above 1,024 bytes on either side, as the Tranas-U3A
interface states under Header packet. For integration this means:

* A hub or far router that sends such a header sees it acknowledged (LGOOD
  from the hub side) and its credit returned, and nothing reaches the other
  side. The hub side counts it in the engine's ERRORS header errors, the
  tunnel side in TUNNEL_DROPS.
* The ports, their budgets and the register map are those of 1.2, and the
  views are written from the patched layout.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views/``. It
runs the flow to GDS first if the layout is out of date.

======= =========================== ==========================================
view    file                        content
======= =========================== ==========================================
GDS     ``tranas_u3a.gds``          routed layout merged with the kit's
                                    standard cells, the SRAM macros as empty
                                    cells
LEF     ``tranas_u3a.lef``          abstract with the outline, signal pins on
                                    M4 and M5, VDD and VSS pins on M9 and an
                                    obstruction over the whole outline on M1
                                    to M9
Liberty ``tranas_u3a_slow.lib``,    timing models on the kit's SS and FF
        ``tranas_u3a_fast.lib``     libraries, in func mode, with propagated
                                    clocks
netlist ``tranas_u3a.v``            routed netlist with scan, without taps,
                                    fillers and decaps
SPEF    ``tranas_u3a.spef``         parasitics extracted from the routed
                                    layout, one file for both corners
SDC     ``tranas_u3a_func.sdc``,    constraints of each mode as the timer
        ``tranas_u3a_bist.sdc``,    holds them on the routed layout, at
        ``tranas_u3a_shift.sdc``    709 ps
SDC     ``tranas_u3a_1500mhz_*``    the same three modes at 667 ps
        ``.sdc``
======= =========================== ==========================================

The GDS and the SPEF are copied from the flow's final results. The other views
are written by the timer as follows:

* Each corner has a session of its own, which reads the routed database and
  the SPEF and writes that corner's timing model. With both corners loaded in
  one session, the fast model got the slow corner's clock-to-output arcs. The
  slow session also writes the abstract and the netlist.
* The timing models are written from a copy of the functional constraints
  without their driving cells, so that the chip's own drivers apply. The clocks
  are propagated, so every clock-to-output arc holds the insertion delay of the
  routed tree.
* Each mode's constraints are read with both corners and the routed tree
  loaded and then written out again. Every port budget then stands as a plain
  command with a reference pin on a register of this layout. The mode files
  keep the block's assumed drivers and loads (BUFx4 on the clock pins, BUFx2 on
  the other inputs, 4 fF or 8 fF on the outputs), which the chip replaces with
  its own.

``make views`` then runs ``scripts/check_views.py`` on the views and the
routed DEF. It fails unless:

* The LEF holds one macro whose name and size are those of the DEF's design
  and die.
* Every DEF pin is in the LEF on the same edge and on its required edge
  (``hub_*`` west, ``tunnel_*`` east, ``ring_in_*`` and ``ring_out_*`` north,
  all others south), and the LEF holds no pin that the DEF lacks.
* Every port has a timing arc in both timing models, except the ports listed
  with a reason under Unused ports, and every listed reason still applies to
  a port.
* No other view file is missing or empty.

The check does not compare the contents of the GDS, netlist, SPEF or SDC with
the layout.

Outline and pins
----------------

============================ ================================================
item                         value
============================ ================================================
die                          379.885 x 154.354 um, origin at its south-west
                             corner
core                         (2.052, 2.160) to (377.838, 152.280) um
margin from die edge to core 2.052 um west, 2.047 um east, 2.160 um south,
                             2.074 um north
============================ ================================================

The margin holds no cell rows, only the pins, the wires that reach them and
the M9 straps, which run to the die edge. The abstract obstructs M1 to M9 over
the whole outline, margin included, so no chip wire may cross the block on
those layers. The block's flow sets no halo outside the outline. Inside, signals
route on M2 to M7, M1 and M2 carry the rails, and M8 and M9 carry power only.

Pins are spread evenly over their span. Within a bus the control bits come
first from the south or west end, and the data bits follow in bit order. The
``*_ready`` and credit ports belong to the group of their prefix, so
``hub_in_ready`` lies with ``hub_in_*``.

====== ===== ================================= ================== =====
edge   pins  ports                             span (um)          layer
====== ===== ================================= ================== =====
west   141   ``hub_out_*``                     y 4.0 to 77.2      M4
west   141   ``hub_in_*``                      y 77.2 to 150.4    M4
east   144   ``tunnel_in_*``                   y 4.0 to 77.2      M4
east   144   ``tunnel_out_*``                  y 77.2 to 150.4    M4
north  65    ``ring_in_*``                     x 149.9 to 189.9   M5
north  65    ``ring_out_*``                    x 189.9 to 229.9   M5
south  6     ``core_clk``, ``core_rst_n``,     x 183.9 to 195.9   M5
             ``ring_clk``, ``ring_rst_n``,
             ``scan_en``, ``test_mode``
south  42    scan chains 0 to 20               x 4.0 to 179.9     M5
south  42    scan chains 21 to 41              x 199.9 to 375.9   M5
====== ===== ================================= ================== =====

Each scan chain's ``scan_in`` and ``scan_out`` bits stand side by side, in
chain order from west to east. The spans and layers were read from the DEF of
closure_signoff, and they agree with its abstract.

Power grid
----------

The block's supply pins are its M9 straps. They run north and south over the
whole die height and end on the north and south edges, 70 for VDD and 69 for
VSS (86 and 85 on the derivative), and the chip's grid must meet them. The
other layers of the grid are internal and lie under the obstruction.

====== ============ ======== ========== ======== ================================
layer  role         width    pitch      offset   extent
====== ============ ======== ========== ======== ================================
M9     VDD and VSS  0.4 um   5.4 um     2.7 um   whole die height, VSS 2.7 um
       pins                  per net             east of each VDD
M8     internal     1.6 um   5.4 um     1.35 um  east and west over each macro,
                             per net             VSS 2.7 um north of each VDD
M5     internal     0.312 um 5.4 um     1.35 um  over each macro
M1, M2 rails        0.018 um row pitch           along the cell rows
====== ============ ======== ========== ======== ================================

Offsets are as the grid script gives them, with VDD first. The M9 offset is
measured from the core's west edge to the centre of the first VDD strap, so
the VDD straps are centred at x = 4.752 + 5.4k um and the VSS straps at
x = 7.452 + 5.4k um, as read from the routed DEFs of release 1.4 and of the
derivative.

Clocks and port budgets
-----------------------

======== =========== ========== =================================================
clock    func, bist  shift      source
======== =========== ========== =================================================
core_clk 709 ps      10 ns      the chip's core clock, which also clocks the hub
         (667 ps at             port and the transport layer
         1.5 GHz)
ring_clk 5 ns        10 ns      the register ring's clock, asynchronous to
                                ``core_clk``
======== =========== ========== =================================================

The block builds its own tree from each clock pin, and no clock is divided or
forwarded at its boundary. The two clocks meet only in the block's own
synchronized crossing. The insertion delays below are the earliest and latest
arrivals at the register and macro clock pins, with derates and without
pessimism removal (release_1_1, the flow's final clock report). The spread is
that of the whole tree and is not the skew between port registers. From
release 1.1 each macro is clocked through its own clock gate, which opens
only in cycles with an access.

======== ====== ============= =========== ===========
clock    corner earliest (ps) latest (ps) spread (ps)
======== ====== ============= =========== ===========
core_clk slow   252.1         414.9       162.8
core_clk fast   151.9         275.0       123.1
ring_clk slow   132.5         163.4       30.9
ring_clk fast   83.3          102.8       19.5
======== ====== ============= =========== ===========

Every data port is registered in a flop placed against its pin. The outside
may use the budgets below on each direction of a port. They are counted from
the mean clock arrival at the block's registers. The constraints take the
register nearest that mean as the reference pin, and the ECO stage keeps the
port registers within 25 ps of the mean in the flow's extraction (22.7 ps in
sign-off, release_1_1). The minimum delay outside is 0,
so hold is met inside the block with no help from the neighbor.

=================================== ======== ============================= ======
ports                               clock    budget outside, in and out    load
=================================== ======== ============================= ======
``hub_*``                           core_clk 285 ps                        4 fF
``tunnel_*``                        core_clk 355 ps                        8 fF
``ring_in_*``, ``ring_out_*``       ring_clk 45% of the period (2.25 ns)   4 fF
``scan_in``, ``scan_out`` bits 0    core_clk 40% of the period (283.6 ps,  4 fF
to 40                                        4 ns in shift)
``scan_in``, ``scan_out`` bit 41    ring_clk 40% of the period (2 ns,      4 fF
                                             4 ns in shift)
=================================== ======== ============================= ======

The reset pins are asynchronous. Inside the block their paths to the
synchronizers are held to one core period, with no hold check.

From release 1.4 the same GDS serves two speed grades. The 1.5 GHz part
gives the neighbours less time on every ``core_clk`` port, so a chip that
takes it must close its side of the hub and the transport layer 18.2 ps and
21.5 ps shorter than at 1.41 GHz.

=================================== ================== ==================
budget outside, in and out          1.41 GHz (709 ps)  1.5 GHz (667 ps)
=================================== ================== ==================
``hub_*``                           285 ps             266.8 ps (40%)
``tunnel_*``                        355 ps             333.5 ps (50%)
``scan_in``, ``scan_out`` bits 0    283.6 ps           266.8 ps
to 40 in func and bist
reset pins to the synchronizers     709 ps             667 ps
=================================== ================== ==================

Resets
------

Both resets are active low and asynchronous at the pin, and each is
synchronized by two flops into both clock domains. Each must be held low for
at least 8 ``ring_clk`` cycles (40 ns). They may be asserted and released in
any order. What the ports do during and after each reset is specified in the
Tranas-U3A interface, Resets.

============== ================================== ================================
reset          clears                             the chip must
============== ================================== ================================
``core_rst_n`` engines, both interfaces, register assert it together with the hub
               file, BIST, core half of the ring  port's link reset and the
               crossing                           transport layer's reset of the
                                                  paths, because sequence numbers
                                                  and both kinds of credit restart
``ring_rst_n`` the ring node only                 nothing more, because core
                                                  traffic goes on while it is
                                                  held
============== ================================== ================================

A reset shorter than 40 ns can replay a ring access. In test mode the
synchronized resets follow the pins directly, so the scan controller drives
them. An engine whose ENABLE bit is cleared is held in reset and restarts as
after a core reset, initial credits included, so it is disabled only together
with its hub link and tunnel path. What is still on the ports after the write
belongs to the old session: the beat held on ``hub_out`` and the rest of a
TLP whose first beat is on ``tunnel_out``. The hub takes that beat before it
restarts its link of the adapter, and the transport layer takes the rest of
that TLP before it restarts the path (Tranas-U3A interface, Engine enable).

After a core reset each side sends its initial credits only once it has seen
the other side's ready. The block sends 64 path credits on each path in 64
consecutive cycles once it has sampled ``tunnel_out_ready`` high, and the
transport layer must wait until it has sampled ``tunnel_in_ready`` high. Each
engine sends four LCRD of each type on ``hub_out``. The rules are in the
Tranas-U3A interface, Path credits.

Test
----

====== =========== =========== ===============================================
mode   core_clk    ring_clk    held by the chip
====== =========== =========== ===============================================
func   709 ps      5 ns        ``test_mode`` 0, ``scan_en`` 0
       (667 ps)
bist   709 ps      5 ns        ``test_mode`` 0, ``scan_en`` 0, BIST selected
       (667 ps)
                               over the ring
shift  10 ns       10 ns       ``test_mode`` 1, ``scan_en`` 1
====== =========== =========== ===============================================

The BIST select is a register bit, so no pin selects bist mode. ``scan_en``
also drives the test enable of every clock gate, and the macros are not
accessed while it is high. These three modes are the only ones constrained.
Scan capture (``test_mode`` high, ``scan_en`` low) has no constraint file of
its own.

Scan chains are stitched by placement and never mix clock domains. The RTL
drives ``scan_out`` at zero, so the chains exist only in the routed netlist.
The flow's chain report gives the clock and length of each chain.

========= ====== ========= ===================================== =============
domain    chains scan bits flops per chain                       shift at
                                                                 10 ns
========= ====== ========= ===================================== =============
core_clk  41     0 to 40   892, and 891 in chains 0, 6, 13, 20,  8.92 us
                           27 and 34
ring_clk  1      41        240                                   2.40 us
========= ====== ========= ===================================== =============

The flop counts come from the chain report of closure_signoff. The longest chain is
892 flops against the limit of 1,000.

BIST tests all 30 macros in parallel at the core clock. It overwrites the data
buffers and the retry headers, so it runs only with every engine disabled. Over
the ring (node RING_NODE) a run goes as follows:

#. Write ENABLE with zero. A BIST_CONTROL write that sets select or start
   while an ENABLE bit is set is refused with error status.
#. Write BIST_CONTROL with select and start set (0x3). BIST_STATUS shows
   running for about 5,130 core cycles.
#. Poll BIST_STATUS until done is set. Fail is then the OR of every engine's
   fail bits.
#. Read BIST_RESULT of each engine for its done bit and the fail bit of each
   macro.
#. Write BIST_CONTROL with zero before setting ENABLE again. An ENABLE write
   that sets a bit while select is set or BIST is running is refused.

============== ============ ======================================================
address        register     bits
============== ============ ======================================================
0x004          ENABLE       [e] engine e enabled, all set after reset
0x008          BIST_CONTROL [0] select, [1] start (reads 0)
0x00C          BIST_STATUS  [0] running, [1] done, [2] fail
0x080 + 4e     BIST_RESULT  [8] done, [5:0] fail of ``rx_lo``, ``rx_hi``,
                            ``tx_lo``, ``tx_hi``, ``rx_hdr``, ``retry_hdr`` from
                            bit 0
============== ============ ======================================================

BIST is reset by ``core_rst_n`` alone. BIST_RESULT of an engine at or above
ENGINES addresses no register and is answered with error status.

Unused ports
------------

===================================== =========================================
port                                  behaviour
===================================== =========================================
``hub_in_sop``                        never read, because packet boundaries
                                      follow the header's length field
``tunnel_in_bytes``                   never read, because TLP boundaries
                                      follow the TLP header's length field
``tunnel_out_credit[7:5]``            never read, because paths 5 to 7 have no
                                      engine in the five-engine build
``tunnel_in_credit[7:5]``             held at zero for the same reason
``hub_in_adapter`` values 5 to 7      beats ignored, and never sent on
                                      ``hub_out_adapter``
===================================== =========================================

Only these unread inputs, ``scan_en`` and ``test_mode`` may lack an arc in
the timing models, and the last two are held at zero in func mode. The block
drives ``hub_out_sop`` and ``tunnel_out_bytes`` on its outputs.

Figures that rest on the SRAM views
-----------------------------------

The kit's SRAM Liberty has a single typical corner, and the slow and fast
views use it unchanged. The constraints therefore derate the macros by 10%
instead of 5%. The following are estimates:

* The timing of every path into and out of a macro, and its slack at either
  corner.
* Any arc of the timing models that passes through a macro.
* The macro power at every corner, in the finish report and in the IR run.

The macros have no layout in the GDS. The chip must fill the empty cells with
its own SRAM layout.

Power for the chip's IR budget
------------------------------

================================= ======= ============ =================
item                              count   each         total
================================= ======= ============ =================
256x64 macro at full access       20      4.0 mW       80 mW
128x64 macro at full access       10      2.5 mW       25 mW
logic at TT (estimate)                                 100 to 160 mW
block                                                  205 to 265 mW
================================= ======= ============ =================

The block draws about 0.29 to 0.38 A on each rail at 0.7 V, fed through its
M9 pins. Its own static drop is held to 3% of the supply on each rail (21 mV),
counted from those pins. The drops of the chip's grid and the block's add, so
the chip's grid up to the block's pins must stay within what the chip's own
limit leaves after the block's 3%. The IR run feeds each rail over every M9
pin, so the chip must reach every strap.

====================================== ============================ ================================
figure                                 value                        source
====================================== ============================ ================================
power under the workload, TT           63.2 mW, of which 20.9 mW    sign-off power, split by
                                       in the macros (estimate)     ``power_groups.py`` (release_1_1)
power that the IR run carries          182.2 mW, of which 139.9 mW  sign-off power and IR
                                       in the macros                (release_1_1)
static drop                            2.74% VDD, 1.72% VSS         the same run
power at default activity, SS          200 mW, of which 73 mW in    release_1_1, finish report
                                       the macros (estimate)
power at default activity, FF          277 mW, of which 73 mW in    release_1_1, finish report
                                       the macros (estimate)
====================================== ============================ ================================

The IR run carries each macro's workload power and a whole full access on
top (4.0 mW for a 256x64, 3.9 mW for a 128x64), so the chip's grid should
plan for the second figure. The finish report uses the timer's default
switching activity, not the workload, and gives the macros the same power at
both corners because their Liberty has one corner.
