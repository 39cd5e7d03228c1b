Tranas-U3A plan
===============

Tranas-U3A is the USB3 tunnel adapter of a USB4 dock router. Each adapter
engine terminates one SuperSpeedPlus link from the dock's internal hub and
carries its packets across the USB4 transport layer as TLPs tagged with a
HopID. This build has five engines (ENGINES = 5) and 30 single-port SRAM
macros. The block is flat on ASAP7 with one core clock of 709 ps (1.41 GHz),
or 667 ps (1.5 GHz) in the faster grade of release 1.4, and a 200 MHz
register ring clock that is asynchronous to it. Both interfaces
are 128-bit valid/ready streams, one beat a cycle in each direction. What is
seen at the ports and registers is specified in the Tranas-U3A interface, and
this note does not repeat it. Here we derive the sizes, budgets, floorplan and
clocking behind it.

The requirements plan eight engines and accept five to eight. The first
synthesis at eight engines gave 142,594 cells (run trial_synthesis), and
five engines come nearest the planned 85,000. The eight-engine derivative is
built beside the five-engine part from the same RTL (Eight-engine
derivative below). Its whole sign-off run, at 137,440 synthesized and
163,800 routed cells, took 148 minutes with three jobs on this machine
(run derivative_8e), so the sizing did not have to go below its range.

A figure that a run has measured names the run: trial_synthesis and
placement_timing from the runs table, testbench runs by their ``+test`` value,
and the models by their run name. The other figures are arithmetic on the
specification and the kit's views. Those marked as estimates have no run yet,
and every figure that rests on the kit's SRAM models is an estimate in any
case, because the macro Liberty is an abstract model at one typical corner.
The whole sign-off runs of the routed block are recorded as first_signoff,
for the store-and-forward RTL, and closure_signoff, for the cut-through RTL
in the fixed outline, which one ``make signoff`` produced.

Release 1.0
-----------

Release 1.0 is commit d99f95c. One ``make signoff`` on a clean checkout of it
gave SIGNOFF PASS with every script of the project's own passing (run
closure_signoff), and the release run on the same layout gave SIGNOFF PASS.
The block is handed to chip integration with the views that ``make views``
builds from that layout and the Tranas-U3A integration notes.

Release 1.1
-----------

Release 1.1 gives back area and power that the 1.0 RTL spent without
function, in the same outline and at every target of the specification, and
is judged by the testbench of 1.0 unchanged. Its changes are:

* The ingress queue holds 16 beats, its proved bound, with no room flag
  (Ingress queue bound below).
* The hub-out queue, the tunnel-out skid and the header queue use one-hot
  pointers, so no read can pass the end of its array.
* Each macro is clocked through a gate of its own, and the wrapper's input
  bits load only for an access (Macro clock gates below).
* Pipeline registers whose readers all wait for a valid bit load only with a
  beat: the receive path's arrival register and the tunnel interface's check,
  engine and gather stages.
* The flow gives the gates that synthesis adds the LVT ICGx2 and aims setup
  repair at +15 ps, with a hold margin of 9 ps.
* The ECO stage reads the port budgets again on the routed layout and moves
  the clocks of port registers that lie far from the mean (Port register
  clocks below).

The run record power_recovery gives the cause and the figures of each change,
and release_1_1 the sign-off of the release.

Release 1.2
-----------

Release 1.2 gives back the area that 1.1 spent on hold repair and on mending
the clock tree after routing, with the RTL, the outline and the testbench of
1.1 unchanged. Its changes are all in the layout flow:

* The scan chains are cut again once the tree stands, from whole gate
  groups, so that chain neighbours share their leaf (Scan and BIST below).
* Each macro clock gate hangs on a buffer of its own, a copy of the tap's
  driver, instead of on the tap (Macro clock gates below).
* Repair after global route reads the constraints on the routed tree first.
* The hold margin of repair is 1 ps, derived from what sign-off reads below
  the flow (Timing below).
* The ECO stage moves a macro's gate buffer with its wrapper's gate.

The run record hold_recovery gives the cause and the figures of each change,
and release_1_2 the sign-off of release 1.2, commit 6ae6100: one ``make
signoff`` on a clean checkout gave SIGNOFF PASS with every own script
passing, and the release run on the same layout gave SIGNOFF PASS. The
README quotes its figures beside those of 1.0 and 1.1.

Release 1.3
-----------

Release 1.3 corrects the handling of a DP header's data length, as a
functional ECO on the signed-off 1.2 layout. The link and the transmit path
read the length from bits [47:32], and the receive path only from bits
[42:32]. From the hub, a length of 2,048 or more reads otherwise in the
receive path (2,048 reads as 0 while the link expects a DPP), so the two
disagree on where the packet ends, and a length of 1,025 to 2,047 is
forwarded into a 64-beat slot. From the tunnel, a length above 4,032 puts the
packet beyond the 64 units of the transmit window, and the engine's
tunnel-to-hub direction stops for good, while 1,025 to 4,032 bytes go to the
hub as a DPP above the protocol's limit. The oversize run of the new bench
fails on the 1.2 RTL at its first case (a 1,025-byte header is forwarded as
a TLP). The interface specification now
gives one 16-bit field and drops such a header on both sides (Header packet,
Receiving from the hub and Tunnel-in handling there).

The RTL change is the smallest that the rule allows:

* The link acknowledges an oversize header with LGOOD, since the USB 3.2
  link layer judges a header by its CRCs, but does not forward it. Its DPP is
  discarded up to ``eop``, its type-1 credit is owed at once, and it counts
  as a header error. Four registers of each link take new next states:
  ``header_valid``, ``header_error``, ``data_mode`` and ``credits_1_owed``.
  The credit count selects between its two sums by the late grant, so that
  the grant passes no adder.
* The tunnel interface treats an oversize header TLP as one with a reserved
  PDF, which drops it, counts it and returns its credit. The data TLPs behind
  it find no open packet and are discarded with their credits returned. Only
  ``check_pdf_known`` changes.
* The receive path keeps its 11 bits, because no header above 1,024 reaches
  it, and the transmit path is unchanged. No register is added.

The RTL and the testbench of 1.2 stay as they are, so that ``make`` rebuilds
the 1.2 layout, and the change stands as patches in eco/ that make applies
to a copy. The ECO runs as stages after the 1.2 flow:

#. The 1.2 RTL is synthesized again for its operator choices, and its
   netlist must equal the one of the layout. The patched RTL is then
   synthesized with those choices.
#. The registers listed in eco/registers.txt take their new cones. Each net
   of a new cone is looked for in the routed layout, by a simulation from the
   registers and ports (with patterns that a SAT solver finds for each
   listed register) and a SAT proof. A new next state that equals an old one
   gated by a small new term keeps the old cone and adds the term. Cones of
   24 inputs or fewer are built again from their registers, since an old
   twin may lie late on a slow path. The gates that nothing reads any more
   are removed.
#. The new cells are placed at the cells that they drive and legalized with
   every other cell locked. A new cell reads an old signal from the nearest
   repeater of its tree. Only the touched nets are routed again.
#. Repair runs on the patched layout with the old cells locked. It may size
   old cells, and only a resized cell may move. It adds no cell moves, no
   clock tree changes and no logic rebuilds.
#. Fill, the final report and the GDS follow as in the 1.2 flow.

The sign-off configuration holds a [frozen] table against the routed 1.2
layout (ports, pins, pin order, outline, placement and clock tree), and
lists each removed or moved cell under ``except``, as the ECO's own reports
give them. Its equivalence check proves the patched netlist against the
synthesis of the patched RTL, and its rtl check, like the project's own
equivalence run in ``make signoff``, proves it against the patched RTL
itself, so a fault of the synthesis would not pass. The targets are those of the
specification in the same outline. The bench takes twelve runs at most, and
1.2 has twelve, so the new runs form a further bench of the same testbench,
which coverage and mutants count.

The run record release_1_3 gives the trials of the ECO and the sign-off of
release 1.3, commit c67adb3: one ``make signoff`` on a clean checkout gave
SIGNOFF PASS with every own script passing, and the release run on the same
layout gave SIGNOFF PASS.

Release 1.4
-----------

Release 1.4 is a 1.5 GHz speed grade of the 1.3 function. The core clock is
667 ps at SS, 0.63 V and 100 C, with the same 5% derates and the same 21 ps
and 8 ps of uncertainty, in the outline and with the pins of 1.3, so that the
part drops into the floorplan that takes the 1.41 GHz part. One layout is
built at 667 ps and signed off at both grades, and its GDS serves both. The
length rule of 1.3 now stands in ``rtl/`` and ``tb/``, so the flow builds the
1.3 function from RTL, and the testbench is the one of 1.3 unchanged. Release
1.3 is rebuilt from its own commit, c67adb3.

The grades differ only in their constraints. Each mode of a sign-off
configuration passes the period and the port budgets to the constraints as
variables (``CORE_PERIOD``, ``HUB_DELAY``, ``TUNNEL_DELAY``), and the flow sets
the values of the faster grade.

==================================== ============ ============
item                                 1.41 GHz     1.5 GHz
==================================== ============ ============
core period                          709 ps       667 ps
hub budget, each way                 285 ps       266.8 ps (40%)
tunnel budget, each way              355 ps       333.5 ps (50%)
core scan ports in func and bist     283.6 ps     266.8 ps (40%)
bound of crossings and reset inputs  709 ps       667 ps
full access, 256x64 macro            4.0 mW       4.25 mW
full access, 128x64 macro            3.9 mW       4.15 mW
==================================== ============ ============

Every setup budget is tighter at 667 ps. Inside the block a hub port keeps
400.2 ps after its budget against 424 ps, a tunnel port 333.5 ps against
354 ps, and a path between registers 42 ps less. A layout that meets setup
at 667 ps therefore meets it at 709 ps. Hold does not depend on the period,
and the window for port registers is 5% of the period, 33.4 ps at 667 ps
against 35.5 ps. The full-access power of a macro scales with the clock, so
the IR run adds 4.25 mW and 4.15 mW at 667 ps. With the derates and
uncertainty, the budgets of the Timing section become, at 667 ps:

================================ ================================= ========
path                             budget                            left
================================ ================================= ========
hub input                        667 - 266.8 - 21 - 15 ps setup    364 ps
hub output                       667 - 266.8 - 21 - 80 ps clock    299 ps
                                 to output
tunnel input                     667 - 333.5 - 21 - 15             298 ps
tunnel output                    667 - 333.5 - 21 - 80             233 ps
================================ ================================= ========

The neighbours of the 1.5 GHz part close their side of the hub and of the
transport layer 18.2 ps and 21.5 ps shorter than at 1.41 GHz, as the
integration notes state (design review, G1).

Path classes at 667 ps
~~~~~~~~~~~~~~~~~~~~~~

We took the 1.3 RTL unchanged through synthesis and placement at 667 ps,
with scan flops, clock gates, the derates and the uncertainty in place
(``make path-classes``, run grade_1500, trial1). Synthesis gave 90,219 cells
against 89,600 at 709 ps, and its estimate before any repair was -209 ps.
The table gives each class of the plan at the slow corner in the func mode,
after the placement's buffering and sizing (``3_4_place_resized``) and after
its setup repair (``3_place``). The bist mode gives the same figures, except
that the clock gate enables of the transmit path are not reached in bist.

============================== =================== =================== =======================================
class                          after sizing        after setup repair  worst path at 667 ps
                               (ps, failing ends)  (ps, failing ends)
============================== =================== =================== =======================================
hub input                      +43.6, 0            +47.4, 0            ``hub_out_ready`` to the hub-out skid
tunnel input                   -1.1, 1             +6.7, 0             ``tunnel_out_ready`` to ``skid_count``
hub and tunnel outputs         over +50            over +50
header bound across the core   -4.7, 1             +24.7, 0            TLP credits to the tunnel arbiter
acknowledge loop               -27.4, 36           +8.4, 0             ``u_hub_if.in_data`` to the link
macro pins, read and write     over +50            over +50
read data into the engine      -30.1, 38           +12.8, 0            ``u_tx_hi.rdata`` to the CRC-32
macro input registers (BIST    -32.1, 15           +30.6, 0            ingress read to ``u_rx_lo.wdata_q``
mux)
ring crossings, 667 ps bound   over +50            over +50
within the receive path        -113.9, 107         +12.1, 0            reader offset to the ingress count
within the transmit path       -94.8, 164          -26.4, 2            ``retry_timer`` increment and compare
link to header error counters  -101.6, 8           over +50
within the register file       -25.6, 2            -20.2, 1            RETRY_TIMEOUT read mux to ``resp_rdata``
============================== =================== =================== =======================================

Every class of the plan meets after the placement's repair. Two paths inside
units miss it, the retry timer and one read of the register file, and both
ask for a change of their cone (RTL changes below). The repair after the tree
closed both on trial1 all the same, and the routed trial1 read +29.7 ps of
setup and +8.2 ps of hold at sign-off. In shift mode the 667 ps bound on the
reset pins reaches the synchronous reset of every core flop through the
test-mode select of ``u3a_reset_sync``, and meets by +151.4 ps there.

Fixes by class
~~~~~~~~~~~~~~

* Port paths. The hub side keeps +47 ps at placement. The tunnel input path
  from ``tunnel_out_ready`` to the skid count keeps +6.7 ps. Only
  ``reserved`` takes the transfer a cycle late, and ``skid_count`` takes
  ``tunnel_out_ready`` in the same cycle (design review, G2). Since release
  1.5, whose first placement missed there by 6.6 ps through the pop and a
  5-bit sum, ``tunnel_out_ready`` selects between two sums computed ahead of
  it. The hold cell that 1.3 put on
  this path is taken up below (Port input hold).
* Header bound. The arbiter's path from the TLP credits meets by +24.7 ps,
  and the latency of 7 cycles is unchanged.
* Acknowledge loop. The path from the hub-in register to the link's header
  state meets by +8.4 ps at placement, and was the third worst path of 1.3.
  A stage there would cost more than the LGOOD's fifth cycle. The link's
  ``header_valid`` is also the header's verdict register, so the header
  would take 8 of its 9 cycles as well, the loaded bound would become
  29 cycles (32 at eight engines, above the testbench's limit of 31), and the
  credit of an oversize header would be owed a cycle later (design review,
  G4). The stage stays the fallback for a layout that misses there.
* Macro paths. No path at a macro pin comes within 50 ps in either mode, and
  the BIST mux ahead of the input register meets by +30.6 ps, so BIST runs
  at 667 ps with no exception.
* Ring crossings. The 667 ps bound leaves more than 50 ps.
* Units. The retry timer and the register read change their cones.

The floorplan, the pins, the macro placement and the power grid are those of
1.3. SLVT stays the flow's choice within the 25% of the specification.

RTL changes
~~~~~~~~~~~

Both changes follow the placement report of trial1 (``3_place``) and keep
every port and register behaviour cycle for cycle.

* The retry timer cleared itself on expiry, so its 16-bit compare with
  RETRY_TIMEOUT drove the select of all 16 bits behind the increment
  (-26.4 ps on ``retry_timer[15]``). An expiry also sets ``retry_pending``,
  which stops the timer, so the timer now clears at the next edge instead.
  It holds RETRY_TIMEOUT + 1 for that one cycle, which nothing reads.
* The register file's read mux was written as a chain of overriding
  selects, so each bit of ``resp_rdata`` passed every later select
  (-20.2 ps from RETRY_TIMEOUT). Each select comes from one decoded address,
  so at most one is set, and the registers are now ORed under their selects.

With both, synthesis estimates -136 ps before repair instead of -209 ps, and
placement meets by +11.8 ps with no failing endpoint (run grade_1500,
trial3). Latencies, rates and every figure of the testbench are unchanged.

Port input hold
~~~~~~~~~~~~~~~

In 1.3 the worst setup path ran from ``tunnel_out_ready`` to
``u_tunnel_if.skid_count[3]``, and a hold cell on it cost about 13.5 ps. The
register's clock is not late. On the routed 1.3 layout it arrives 6.7 ps
after the mean at FF and 8.9 ps after it at SS, on a leaf of the ordinary
depth, and every path through the cell meets hold by +35 ps with it, so by
about +20 ps without it. The cell (``hold30550``) was put on the stem after
the port's input buffer by the repair after the functional ECO, which found
no hold violation at all. With a hold margin of 0 or more the repair also
pads ends that meet hold narrowly, for coupling and variation, and it padded
30 ends with 9 cells there. The same padding made most of the hold cells at
667 ps: the global-route stage of trial1 cured its 13 violations with 151
cells and padded on to 1,924.

The repair before routing therefore cures violations only (a margin of
-0.1 ps). The repair after routing, on extracted parasitics, must keep a
margin, because sign-off read hold at FF up to 2.2 ps below the flow on scan
shift paths of the func mode (trial2, which had no margin at all, read
-0.4 ps at sign-off). It holds 3 ps by raising the hold uncertainty in its
own session to 11 ps with the same negative margin, so the margin is kept
where hold is short and no end that meets it is padded.

The port registers themselves still need real hold delay. An input port's
minimum delay of 0 counts from the register nearest the mean, which at FF is
clocked early with the 0.95 derate, while the capture register is clocked
late with the 1.05 derate, and no common path is credited between the two.
On trial1 the hub-in register ``in_data[5]`` needed 40 ps over the reference
(20 ps of it the derates on about 200 ps of insertion, 20 ps its place at
the end of a west branch) plus 8 ps of uncertainty and 6.9 ps of hold time,
against 24 ps through its input buffer. Clocking the input registers ahead
of the mean would remove most of these cells and give the same time to the
acknowledge loop, and is left for a later release.

The release layout of commit 1504f6d signs off at +31.1 ps of setup at
667 ps and +57.4 ps at 709 ps, with +3.1 ps of hold at FF, 2,003 hold cells
(806 on port paths) and 10.0% SLVT (run release_1_4). Its worst setup path
at 667 ps, the header bound into the tunnel arbiter, still carries one hold
cell that the global-route stage put in and routing made unneeded.

Eight-engine derivative
-----------------------

The derivative is the planned size of the requirements: eight engines and
all 48 macros, with the same function, the same port names and the same pin
sides, at 709 ps. It is a second configuration of the same RTL, built and
signed off beside the five-engine part (``tranas_u3a_8e``). Its limits are
those of ``tranas_u3a`` less the die area, which follows from its own
synthesis.

Configuration
~~~~~~~~~~~~~

The top takes its defaults for ``ENGINES`` and ``SCAN_CHAINS`` from the
package ``u3a_size``. The five-engine description lists ``rtl/u3a_size.sv``
(5 and 42), and the derivative's description lists ``rtl/u3a_size_8e.sv``
(8 and 60) in its place. No tool and no testbench overrides a parameter, so
the same RTL files, the locked testbench and the sign-off command build each
part from its own description, and synthesis of the five-engine part gives
the netlist of release 1.4 unchanged. The testbench reads the engine count
from the ID register and drives its scan inputs with 42 bits, which the
derivative's wider scan ports extend with zeros.

Every make target has a twin with the suffix ``-8e`` that builds the
derivative from ``design_8e.json`` and ``flow/config_8e.mk`` in
``build/flow_8e``. The flow settings are those of the five-engine part, at
709 ps, with the derivative's outline and a wider link column.

Testbench at eight engines
~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked testbench ran at eight engines before any layout
(``signoff run --only lock,design,bench``, 77 s). Every run ends in BENCH
PASS, and sign-off then holds the figures to the goals of the limits.

================================== ============ =============== ===========
figure                             limit        five engines    eight
================================== ============ =============== ===========
rate at 1,024 bytes (workload)     20 Gb/s      20.00           20.00
rate with credits 1.2 us late      20 Gb/s      20.00           19.99
header latency, free tunnel_out    9 cycles     7               7
LGOOD latency                      7 cycles     4               4
header latency under load          31 cycles    19              23
BIST of all macros                 50,000       5,670           5,924
rate at 64, 256 and 512 bytes      reported     17.92, 20.00,   11.28,
                                                20.00           17.85,
                                                                20.00
================================== ============ =============== ===========

The credit_delay figure misses by 0.01 Gb/s on engine 0 alone, hub to
tunnel (19.992 Gb/s, every other engine and direction 20.000 to 20.004). We
traced it cycle by cycle in a copy of the testbench with longer runs and
printouts. Nothing holds the engine back: it holds 17 path credits at every
data grant, the hub never waits for a header credit, and hub_in_ready stays
high. Engine 0's latency takes one of two values 14 cycles apart, depending
on whether its last TLP lands just behind another engine's TLP, and the
pattern repeats every 7 packets. The testbench fits its rate over packets 6
to 23, which start on two fast packets and end on two slow ones. Over 48
packets the same run gives 20.00, over 96 packets 20.001 Gb/s, and offered
at 20.9 Gb/s the engine carries 20.90 Gb/s. Tunnel_out saturates at
20.93 Gb/s an engine, which is the 95.6% load of the bus table. The miss is
therefore the measurement of a load offered at exactly the limit, with one
TLP slot of jitter at 95.6% load, and not a shortfall of the design. The
testbench's least-squares fit over the window gives 19.992 Gb/s, and the same
14-cycle pattern timed from the first packet to the last would give
19.97 Gb/s. No RTL
change would remove it, since any other arbitration only moves the slow
phase to another engine. The locked testbench judges the figure as it
stands, so it stands as a listed miss (design review, D1).

At 64 and 256 bytes the rates fall. By the beat counts of the table of rates
by size, eight engines load the hub bus to 110.8% at 256 bytes and to 99.7%
at 512, and the tunnel bus to 99.7% at 256, so the hub bus binds below
512 bytes. At 256 bytes the bound is 20 / 1.108 = 18.05 Gb/s against the
17.85 measured.

Synthesis
~~~~~~~~~

================================ ============ ============ ==============
figure                           trial (old   five         eight
                                 RTL, 8)      engines      engines
================================ ============ ============ ==============
cells, macros included           142,594      90,026       137,440
registers                        54,834       32,975       49,724
standard-cell area               26,480 um2   16,258 um2   24,752 um2
================================ ============ ============ ==============

The five-engine figures are those of release 1.4 at 667 ps and the
derivative's at 709 ps (same RTL). An engine adds about 15,800 cells and
5,600 registers, so the shared logic is about 11,000 cells. By the register
record of synthesis, an engine holds 3,648 registers in the receive path
(ingress queue and TLP list), 595 in the transmit path, 259 in its link
unit, 161 in its BIST controller and 832 in its six SRAM wrappers. The
shared part holds 3,874 in the tunnel interface, 1,029 in the hub
interface, 491 in the register file and 319 in the ring node and crossing.

Outline
~~~~~~~

The outline follows the area derivation of the five-engine part.

================================= =========== ============ ==============
item                              count       um2          source
================================= =========== ============ ==============
fakeram_256x64, 16.72 x 42.0 um   32          22,472       LEF
fakeram7_128x64, 16.72 x 21.6 um  16          5,778        LEF
macros                            48          28,250       LEF
standard cells                    137,392     24,752       synthesis
================================= =========== ============ ==============

At 62% the core is (24,752 + 28,250) / 0.62 = 85,488 um2. At 2.5:1 that is
462.30 x 184.92 um, which snaps to 8,561 sites and 685 rows, a core of
462.294 x 184.950 um (85,501 um2, 2.50:1). With the five-engine part's core
corner at (2.052, 2.160) um and its margins, the die is 466.393 x 189.184 um
(88,234.1 um2), given to the floorplan by coordinates. The macros take 33% of
the core.

Arrangement
~~~~~~~~~~~

::

                                north: ring pins
   +------+--------+--------+------+--------+--------+--------+
   | link | tile 0 | tile 1 | ring | tile 2 | tile 3 |        |
   | col. |        |        | node |        |        |        |
   |      +--------+--------+------+--------+--------+ tunnel |
   |hub_if|  spine: hub-in and tunnel-in broadcasts,  |  _if   |
   |      |  hub-out and tunnel-out gathers           |        |
   |      +--------+--------+------+--------+--------+        |
   |      | tile 4 | tile 5 |      | tile 6 | tile 7 |        |
   +------+--------+--------+------+--------+--------+--------+
   west: hub pins                             east: tunnel pins

* The macro script places the tiles by engine number, engines 0 to 3 in the
  north row and 4 to 7 in the south row, each tile as in the five-engine
  part, 82.9 um wide and 63.87 um tall (42.0 + 0.27 + 21.6 um, the header
  pair one row clear of the data pair).
* Four tile columns take 331.5 um of the 462.3 um. Of the 130.8 um left, two
  fifths (52.3 um) go to the west column, one fifth (26.2 um) to the gap
  between tile columns 1 and 2 below the ring pins, and two fifths to the
  east column.
* Two tile rows take 127.7 um of the 184.95 um, which leaves a spine of
  57.2 um at mid-height, against 22.7 um in the five-engine part.
* The ring pins stand over the 26.2 um gap between tile columns 1 and 2, in
  22 um about the middle of the north edge (0.17 um apart on M5, 3.5 tracks),
  so that every ring port register lies below its pin. With the five-engine
  span of 80 um, two thirds of the ring pins stood over the north macros of
  tiles 1 and 2, up to 34 um from their registers in the gap (design review,
  D6).
* Every register of the eight link units (2,072) is fenced into a link
  column along the west edge together with the hub port registers, 14 um
  wide against 12 um, because the column is 23% taller and holds 60% more
  registers. The other port registers are fenced in 5 um strips as before
  (619).

The first placement met 709 ps by +11.6 ps after its repair, and the fill of
the rows outside the macros was 55.8%. About three quarters of each engine's
register area lies outside its tile, as in the five-engine part.

Header bound and acknowledge loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The header bound crosses the core from a tile to the tunnel arbiter in one
cycle. The farthest tile's registers now lie about 410 um from the east
edge, against 325 um. We measured the wire cost on the routed layouts with
``scripts/wire_delay.tcl``: on each path of a class it sums net delays and
repeaters as wire, and divides the wire by the register distance over paths
whose registers lie more than 50 um apart (slow corner, the router's own
extracted parasitics, which have no via resistance, 709 ps).

=========================== ================= ================= =================
class                       1.4 at 709 ps     derivative,       derivative,
                                              trial1            trial3
=========================== ================= ================= =================
header bound                127 ps / 100 um,  121 ps / 100 um,  90 ps / 100 um,
                            +67.4 ps          +32.8 ps          +33.0 ps
acknowledge loop, link to   111 ps / 100 um,  97 ps / 100 um,   88 ps / 100 um,
hub_if                      +89.6 ps          +24.1 ps          +42.6 ps
acknowledge loop, hub_if    166 ps / 100 um,  196 ps / 100 um,  185 ps / 100 um,
to link                     +77.1 ps          +32.1 ps          +38.0 ps
=========================== ================= ================= =================

At 90 to 120 ps per 100 um, the 85 um that the longer axis adds cost about
80 to 100 ps of wire on a straight route. The figure counts the local wiring at
both ends too, so it is about twice the 61 ps per 100 um of a buffered route
across the core that the Latency section takes, and a straight 410 um
crossing can take most of a cycle. The header bound, the verdict broadcast,
the grants to the tiles and the gathers from them all cross the core, and
sign-off times every one of them at SS. The worst header bound path keeps
+33 ps because the placer pulls each engine's TLP credit registers toward
the arbiter, so the long haul runs from the TLP list to those registers in
the cycle before. The acknowledge loop does not lengthen with the axis,
since every link unit stays in the west column whatever its tile. It
lengthens with the height instead: the column is 185 um tall, so a link
register can lie 90 um from the hub pins at mid-height, which took its worst
slack from +89.6 ps to +24.1 ps on trial1 and +38.0 ps on trial3.

Hold and sign-off
~~~~~~~~~~~~~~~~~

Release 1.4 kept 3 ps of hold margin in the routed stage, because sign-off
read hold at FF up to 2.2 ps below the flow. On the derivative's trial1 we
timed sign-off's 300 worst hold ends again in sessions of our own
(``scripts/hold_compare.tcl``). With the flow's parasitics sign-off read up
to 5.4 ps lower (1.0 ps on average), and with sign-off's own parasitics the
two agreed within 0.6 ps, with the kit's Liberty or with sign-off's. The
difference therefore lies in the parasitics. Sign-off extracts the DEF in
OpenROAD after it gives the cut layers the kit's via resistance, while the
router's own extraction ignores the resistance of cut layers: with and
without the via figures it wrote the same SPEF of the trial3 layout. On that
layout, OpenROAD's parasitics without via resistance moved hold by up to
8.6 ps against those with it, and the router's by up to 9.9 ps, on the same
300 ends. The gap grows with the tree, because the clock reaches the two
registers of a hold path through via stacks of different depth.

The derivative's routed stage and final report therefore extract the routed
DEF in OpenROAD with the via figures (``EXTRACT_FROM_DEF``), and the routed
stage keeps 1 ps of hold margin above the 0.6 ps that the two timers leave
between them. The five-engine part keeps the router's extraction and its
3 ps, with which its layout stays that of release 1.4 byte for byte. Its
sign-off read hold no more than 2.2 ps below the flow.

1,117 of the derivative's 1,772 hold cells sit on port paths, 939 of them on
the port registers of the two interfaces (run derivative_8e). We did not
clock the input registers ahead of the mean arrival. Sign-off holds every
register on a port path within 5% of the period of the mean at each corner
(35.5 ps), and the routed stage already keeps them within 25 ps of it, so an
input register could move at most about 10 ps ahead. A hub-in register
needed about 40 ps over the reference on 1.4, so the move would save about a
quarter of its hold delay and put every port register at the edge of the
window at both corners.

Sign-off at this size
~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of the derivative (run derivative_8e, trial3 at
163,800 placed cells) took 148 minutes with 3 jobs, inside a ``make
signoff-8e`` of 166 minutes. Its largest process held 23.1 GB, and the
machine's used memory peaked at 40.1 GB with a CI run and a timing check
beside it, so the derivative runs with 3 jobs (``SIGNOFF_JOBS``) and alone.
The clocks check took about 90 minutes of it, one mode after the other, and
``patience = 6`` left every check within its time-out. Every check but the
goals passed there: setup +23.0 ps at SS, hold +3.6 ps at FF, IR 1.69% and
1.31%, DRC, LVS, 24 gate-level runs on the routed netlist, coverage and
mutants.

Bus load, BIST, scan and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Bus load at eight engines with maximum packets: 94.2% of hub_in and
  hub_out, 95.6% of tunnel_in and tunnel_out (Bus load and throughput).
* BIST runs on all 48 macros in parallel, in the same March C- with two
  backgrounds, so its length is that of one 256-deep macro. Start to last
  result read took 5,924 cycles (``+test=bist``), 254 more than at five
  engines for three more result reads.
* Scan: 49,724 flops, 240 of them on ring_clk. ceil(49,484 / 900) = 55 core
  chains would do, and ``SCAN_CHAINS`` = 60 gives 59 core chains of at most
  839 flops at placement and one ring chain of 240. Once the chains are cut
  again after the tree, the longest holds 845 flops on the release layout
  (856 on trial1).
* Power: the IR run carries each macro's workload power plus a full access,
  32 x 4.0 + 16 x 3.9 = 190.4 mW of full accesses in all (Power and IR), so
  about 32 x 5.0 + 16 x 4.05 = 224.8 mW for the macros (estimate). The
  workload power target is the project's own five-engine one of 100 mW,
  which ``scripts/power_groups.py`` holds the routed layout to, scaled by
  8/5 to 160 mW. It is not a limit of the specification.
* Counts that the five-engine sections give for five engines are eight here:
  the BIST select registers that the bist mode sets by case analysis, the
  BIST clock gates, and 48 macro clock gates and capture gates. The
  constraints and the flow scripts find them by query.

Release 1.5
-----------

Release 1.5 repairs four faults of the 1.4 RTL, in both parts, and lays both
out again. The rules stand in the interface. The outline, pins, floorplan,
clocks and flow settings are those of 1.4 and of the derivative.

Engine disable. The hub-out queue (3 beats) and skid (2), and the tunnel-out
gather stage and skid (21), held beats of an engine across its reset, so they
could leave in the engine's next session. Each entry now carries a live flag,
set when it is written and cleared once its engine is disabled, and a dead
entry is popped without reaching the port. Only the port's own beat stays,
and on tunnel_out the rest of a TLP whose first beat is on the port, which
the port's open-TLP flag marks, since beats leave in grant order. The flags
follow a copy of ENABLE in each interface that falls with the engine's
reset, one cycle after the write, so ENABLE itself keeps the loads it had.
The link and the transmit path are reset as before, and the receive path
waits for a TLP that is streaming out of its tile, at most 17 beats after
its grant (``rx_reset``), so that TLP leaves whole. Dropped beats come off
the tunnel arbiter's reserved count, so its grant schedule stays exact.

Bad HEC. A TLP whose HEC fails now goes to the engine that its corrected
HopID names, marked lost, because only the transmit path knows whether it
falls inside an open packet. The HEC's polynomial 0x07 has distance 4 over
the 32 header bits, so its syndrome locates a single-bit error, and a TLP
whose syndrome locates none is charged to no path. Engine e is matched when
the header with e's HopID in its HopID field is a code word and the two
HopIDs differ in at most one bit, or when they are equal and the syndrome
locates an error outside the field, so no corrected HopID is built. The
syndromes are registered in a stage next to the port, because the check
stage sits with the HopID registers near the middle of the block and the
match from the port register missed placement by up to 173 ps there. Its beats give its cost, one unit for one beat and
``max(1, ceil((b-1)/4))`` otherwise, which equals its cost by length for
every legal TLP. Inside an open packet the lost units are skipped, so the
later data TLPs land where the far adapter put them. The packet's end is
kept as a unit pointer from its header, its last data TLP always ends there,
and its verdict flag is set bad. A header TLP, or a lost one-beat TLP, that
meets an open packet ends it at that pointer first.

Answer queue. Behind a hub_out stall the hub resends every unacknowledged
header at each expiry of its timer, 8 copies each time, so the 8-entry queue
wrapped. With a copy's answer dropped while any answer waits, and an LBAD
while another waits, what can wait is at most 8 first answers (the hub's
window), one LBAD and one copy answer, 10 in all. The queue holds 16.

The drop logic first read ENABLE directly at every entry. Placement at
667 ps then missed by 26.7 ps on the hub-out choice and by 22.1 ps on the
tunnel grant, where ENABLE crossed about 290 ps of buffers. With the local
copies it meets by +7.0 ps, and the derivative's by +12.6 ps at 709 ps (run
release_1_5).

The release layout of commit 4bc3f95 signs off at +37.8 ps of setup at
667 ps and +60.4 ps at 709 ps, with +7.4 ps of hold at FF, 1,800 hold cells
and 10.2% SLVT (run signoff_1_5).

RTL freeze
----------

The RTL is frozen at commit 26515f3, after the first whole sign-off run had
called for its last change (the reset select of ``u3a_reset_sync``). The
outline follows from that synthesis, as the Area section below derives: a
core of 375.786 x 150.120 um and a die of 379.885 x 154.354 um (58,636 um2).
From here on an RTL change needs a reason from a report, a review finding or
a failing test, and a run record in runs/. The one change since, the
cut-through transmit path, followed the failing run credit_delay and is
recorded as cut_through.

Units
-----

===================== ======= =================================================
unit                  one per job
===================== ======= =================================================
``u3a_link``          engine  header CRC-16, CRC-5 and HSEQ check, LGOOD, LBAD
                              and LCRD generation, decode of received link
                              commands for the transmit side
``u3a_engine``        engine  the engine tile: receive and transmit paths, BIST
                              controller and the six macro wrappers
``u3a_rx_path``       engine  hub to tunnel: ingress queue, CRC-32 check,
                              receive data buffer, received-header queue, TLP
                              list, segmentation, prefetch and tunnel request
``u3a_tx_path``       engine  tunnel to hub: TLP reassembly, HSEQ, CRC-16, CRC-5
                              and CRC-32 generation, retry buffer and timer,
                              hub-out beat requests
``u3a_mbist``         engine  March C- controller over the engine's six macros
``u3a_sram_256x64``,  macro   BIST mux, input register, macro, capture register
``u3a_sram_128x64``
``u3a_hub_if``        block   hub-in port register and broadcast, hub-out
                              arbiter, beat queue, two-beat skid and port
                              register
``u3a_tunnel_if``     block   tunnel-out arbiter, path credit counters, gather,
                              21-entry skid and port register, tunnel-in port
                              register, syndrome and check stages, HopID
                              routing, credit returns
``u3a_ring_node``     block   ring node on ``ring_clk``
``u3a_ring_cdc``      block   request and acknowledge crossing between the ring
                              node and the register file
``u3a_regs``          block   register file on ``core_clk``
``u3a_mbist_seq``     block   starts every engine's BIST, gathers done and fail
``u3a_clock_gate``,   many    wrappers of the ICG cell, the two-flop
``u3a_sync``,                 synchronizer and the reset synchronizer
``u3a_reset_sync``
===================== ======= =================================================

Each engine owns six macros. ``rx_lo`` and ``rx_hi`` (fakeram_256x64) form the
receive data buffer of 256 beats (4 KB), accessed together. ``tx_lo`` and
``tx_hi`` form the transmit data buffer in the same way. ``rx_hdr`` and
``retry_hdr`` (fakeram7_128x64) hold 64 headers each at two rows a header.

Hub to tunnel
-------------

Received headers
~~~~~~~~~~~~~~~~

``u3a_link`` checks each header in the cycle after the hub-in port register and
registers its verdict. A good header goes to its engine's tile, where it enters
the TLP list. When the list is empty the header takes the bypass register and
requests the tunnel at once. Otherwise it waits in ``rx_hdr``. Header arrivals
pass a five-entry flop queue ahead of the two-row ``rx_hdr`` writes, so the
header SRAM never stalls a port. At most one header arrives a cycle on the
whole bus.

TLP list
~~~~~~~~

Each engine keeps one list of its outgoing packets in arrival order. An entry
is a header, with its payload's data TLPs if it has one, and only the head of
the list requests the arbiter. The list holds at most eight packets, because
the engine grants the hub four header credits of each type. We keep a single
list, and the bypass only for an empty list, because a header-only packet must
never leave ahead of the earlier packet's last data TLPs on the same path (R3).

A data TLP requests only when its whole payload is in the buffer. The last TLP
of a packet also waits for the CRC-32 check, which completes one hub beat of
that adapter after its last payload beat, and carries the verdict in its PDF
(3 good, 4 bad). The far adapter regenerates the CRC-32 and ends a payload
marked bad with a bad end (R2).

Receive buffer and ingress queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive buffer does one 128-bit access a cycle. At 20 Gb/s each direction
needs one beat in nine cycles, but a granted TLP needs 16 reads in a row, and
a hub burst to one adapter can write every cycle. The rules are:

* The reads of a granted TLP win the port for their 16 cycles. A four-entry
  prefetch covers the grant lead and the three-cycle read, so a granted TLP
  always streams at one beat a cycle.
* Every hub beat for the engine passes a 16-beat ingress queue on its way to
  the buffer, and waits there while the buffer is being read. The queue has
  no room flag, and ``hub_in_ready`` does not depend on it.
* An engine whose ingress queue holds a beat is not granted a data TLP (P2). A
  burst to one adapter therefore finishes before that engine's next TLP, and
  the queue drains without a read in the way.

Ingress queue bound
~~~~~~~~~~~~~~~~~~~

The queue depth is a correctness condition, because the hub is never stalled
and a beat pushed into a full queue is lost. In one cycle at most one hub beat
arrives for the engine and at most one item leaves the queue. The count rises
only in a cycle in which a payload beat arrives and the buffer port is taken
by a read, and then by one. The bound follows from three rules of the RTL:

* While the queue holds a beat, a read is issued only together with a stream
  pop, a prefetched beat leaving for ``tunnel_out``. A data TLP streams at most
  16 beats.
* A data TLP is requested only when the queue is empty, no stream runs and the
  prefetch holds four beats (or every beat of a shorter TLP). Until the grant
  arrives, which is one cycle after the request register, the prefetch stays
  full and nothing is read, so arriving beats go straight to the buffer. The
  queue is therefore empty when a stream starts.
* After the stream no read is issued while the queue holds a beat, and no new
  data TLP is requested until it is empty. A header TLP has no stream.

The worst sequence is the grant of a 16-beat data TLP whose packet has more
payload waiting, with a hub beat for the same engine in each of the 16 stream
cycles. Each of the 16 reads then keeps one beat in the queue, which reaches
16. A beat that arrives while the queue is full and nothing is read is
accepted, because the oldest beat leaves for the buffer in the same cycle
and the flop array is read before it is written. The queue drains one beat
in each cycle without a hub beat for the engine, and starts no new data TLP
until it is empty. It is sized to that bound.

We rejected a smaller queue with a room flag. The flag would have to fall six
beats early, for the registered ``hub_in_ready`` and the hub-in, link and
arrival registers, so a queue of fewer than 22 entries would stall the whole
hub port during a burst into a stream, which is the case that P2 was made to
avoid. Release 1.0 held 22 entries and a flag that never fell (R1), and 1.1
drops the six spare entries, 774 flops an engine with their write decode and
read multiplexer.

The bound is proved by induction on ``u3a_rx_path`` with the grant rule of
``u3a_tunnel_if`` as the assumption (``make model``), and every testbench run
and gate-level simulation carries an assertion in the RTL that fails on a push
into a full queue.

Header credits toward the hub
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive buffer is used as four slots of 64 beats, one for each type-1
credit, taken in turn. An engine advertises a type-1 credit only when a slot is
free, and the slot stays reserved until the header and the last TLP of its
payload (or the header alone, for a length of zero) have left on
``tunnel_out``. Four outstanding type-1 credits fill the buffer exactly, so no
two credits can promise the same space (P3). Because the TLP list drains in
order, the slots free in the order in which they were taken. A type-2 credit
needs a header slot only.

Tunnel to hub
-------------

``u3a_tunnel_if`` registers each tunnel-in beat at the port, then its HEC
syndromes and PDF check, then the HopID match and the credit cost, and
passes the TLP to the engine that matches. The check stage was added to
close placed timing (run placement_timing) and the syndrome stage in release
1.5, which costs nothing because tunnel-in has no latency bound.

``u3a_tx_path`` writes the TLP to the transmit buffer, which wins that buffer's
port against hub-out reads. A read that loses only delays a hub-out beat, and
another engine fills the slot. The transmit buffer is kept in 64 units of four
beats, one path credit each. A header TLP takes one unit and a data TLP
``max(1, ceil(n/64))`` units, so the credits meter the buffer exactly (P4).
Units are taken and freed in ring order.

The transmit path cuts through. A header leaves on ``hub_out`` as soon as its
header TLP is in the buffer, the engine holds a hub header credit of its type,
fewer than 8 headers are unacknowledged, and its whole packet fits within the
64 units that start at the oldest unit not yet freed. Each payload beat is
read once it has been written, so a DPP on ``hub_out`` can pause while its
next data TLP crosses the tunnel, and the engine's next header waits behind
it. The CRC-32 beat is computed over the payload beats as they are read and
follows the last one, inverted when the last TLP carried PDF 4. A flag per
unit, set at the packet's last unit, holds that verdict from the last TLP's
first beat, so the buffer holds payload beats only. The flag stays while its
unit does, through every resend, and a DP header of length zero has no DPP
and no flag.

A unit is freed once its beats have been read for ``hub_out`` in the packet's
latest send and the header of its packet has been acknowledged with LGOOD, and
each freed unit is returned as one pulse on ``tunnel_in_credit``. The free
pointer is the nearer of the read position and the first unit of the oldest
unacknowledged packet, and a retry moves the read position back to that unit.
A retry sends the header from ``retry_hdr`` and the DPP again from the buffer,
so a unit of an unacknowledged packet stays. The LGOOD of a header comes back
a few cycles after the header leaves, long before the last beats of a cut-
through payload have arrived, so in normal operation each unit returns as soon
as it has been read. A unit read during a resend is freed by the same rule.

We chose cut-through over two alternatives:

* Store-and-forward with the units returned at their read, without the
  LGOOD, still holds a maximum packet for the 409.6 ns of its arrival. With
  50 credits on their way back over 1.2 us, 64 - 50 = 14 credits are left for
  the block, fewer than the 17 of one packet (see Buffers and credits).
* Cut-through with a retry of the header alone, with the delayed bit set and
  no DPP, would return units without waiting for the LGOOD. USB 3 allows it,
  because the link layer delivers data packet payloads unreliably and the
  protocol layer recovers a missing payload (Universal Serial Bus 3.2
  Specification, link layer, header packet retry). It gains only the LGOOD's
  few cycles, and it would turn every link error on a DP header into a
  protocol-layer retry of the transaction.

With cut-through a data TLP's units stay in the block from its first write to
its last read, about 17 cycles of writing plus the wait for ``hub_out``.

The fit rule keeps a lost LGOOD from locking the engine. Without it, a lost
LGOOD leaves every later header unacknowledged, since the hub acknowledges in
order, so no unit is freed. Once the transport layer has spent the 64 credits
on those packets, a DPP that has already started waits for data TLPs that need
credits, and the LRTY that would recover the LGOOD waits for that DPP to end.
With the rule, a header leaves only when the rest of its packet can arrive
without any unit being freed, so every DPP that has started ends and the retry
timer's LRTY follows it. Every resent DPP is then whole in the buffer, because
the LRTY waited for the DPP in progress. In normal operation units are freed a
few cycles after their read, and the rule never holds a header back. The unit
that holds the last beat read stays until the send moves on, because the
verdict flag of a packet sits at its last unit and is read when the CRC-32
beat is built.

Bus load and throughput
-----------------------

A maximum packet carries 1,024 bytes. At 20 Gb/s of payload it takes 409.6 ns,
which is 577.7 core cycles at 1.41 GHz. One bus beat carries 128 bits, so the
payload of five engines fills 5 x 64 / 577.7 = 55.4% of a bus. The block sends
one link command a beat, and we count LGOOD and LCRD as beats of their own on
both hub buses.

============= =========================================== ===== ======
bus           beats per maximum packet                    beats load
============= =========================================== ===== ======
hub_in        header, 64 payload, CRC-32, LGOOD and LCRD  68    58.9%
              for the other direction's header
hub_out       the same                                    68    58.9%
tunnel_out    header TLP, four data TLPs of 17 beats      69    59.7%
tunnel_in     the same                                    69    59.7%
============= =========================================== ===== ======

Load is 5 x beats / 577.7. Path credits travel on their own wires, so they
take no beats. At eight engines the same packets load the buses to 94.2% and
95.6%.

Short packets carry more TLP headers and CRC beats for the same payload. The
next table has all five engines at the same size in both directions. The rate
reached is 20 Gb/s divided by the higher load where that passes 100%.

====== ======= ====== ====== ====== ====== ========= ========= ===============
bytes  cycles  tunnel tunnel hub    hub    reached   measured  run
       per     beats  load   beats  load   (Gb/s)    (Gb/s)
       packet
====== ======= ====== ====== ====== ====== ========= ========= ===============
64     36.1    6      83.1%  8      110.8% 18.0      17.92     sizes
256    144.4   18     62.3%  20     69.3%  20.0      20.00     sizes
512    288.9   35     60.6%  36     62.3%  20.0      20.00     sizes
1,024  577.7   69     59.7%  68     58.9%  20.0      20.00     workload
====== ======= ====== ====== ====== ====== ========= ========= ===============

At five engines the tunnel side passes 100% only at 53 bytes and below, and the
hub side at 97 bytes and below. The measured figure is the smallest rate over
engines and both directions. At 64 bytes it sits 0.4% under the hub-bus bound.
The throughput target is measured with maximum packets.

Buffers and credits
-------------------

A path credit is 64 bytes of the receiver's buffer, so each 4 KB data buffer is
64 credits. A header TLP costs one credit and a data TLP ``max(1,
ceil(n/64))``, with n the payload bytes and the TLP header not counted. The
same count is used for spending and returning (P4).

============================================ ==============================
item                                         value
============================================ ==============================
credits in a 4 KB buffer                     64
credits of a maximum packet                  1 + 4 x 4 = 17 (1,088 bytes)
credit rate at 20 Gb/s, maximum packets      17 / 409.6 ns = 41.5 per us
round trip covered by all 64 credits         64 / 41.5 = 1.54 us
credits in flight over a 1.2 us delay        41.5 x 1.2 = 50
============================================ ==============================

Shorter packets spend more credits for their bytes. At 64 bytes a packet
costs 2 credits every 25.6 ns at 20 Gb/s, 78 a microsecond, so over a 1.2 us
round trip 64 credits carry about 13.6 Gb/s in each direction. Packets of
256 bytes need about 63 of the 64. The buffer is sized for maximum packets,
as the requirements state, and the sizes run measures short packets with
prompt credits.

The testbench's transport layer returns or counts credits 1.2 us late
(``+test=credit_delay``), which stands for the round trip through chained
routers.

* From hub to tunnel the neighbor holds nothing else. The 1.2 us keeps 50
  credits in flight, and three more cover rounding to a whole TLP, so 53 of
  the 64 suffice. The run measures 20.00 Gb/s on every engine.
* From tunnel to hub the block's own hold adds to the 1.2 us. With
  cut-through a data TLP's four credits stay in the block for its 17 cycles
  of writing and the wait for ``hub_out``, about 30 cycles or 21 ns at the
  loads above (estimate). At 20 Gb/s the delay keeps 50 credits on their way
  back, the hold about 41.5 x 0.021 = 1, and rounding to a whole data TLP up
  to 3 more, so about 54 of the 64 suffice.

The store-and-forward path of the first design missed here. Its run measured
17.56 Gb/s, because a maximum packet's header waited until its last data TLP
was in (409.6 ns at 20 Gb/s), then went out on ``hub_out``, and only its
LGOOD released the packet's units. At 17.56 Gb/s the 1.2 us delay kept 43.7
credits on their way back and the block held the other 20, more than one
whole packet. At 20 Gb/s the delay alone takes 50 credits and leaves 14 for
the block, fewer than the 17 of one packet, so no return rule can reach the
rate while a whole packet is held.

The block starts with zero path credits and sends its 64 initial credits for
each path in 64 consecutive cycles once it has sampled ``tunnel_out_ready``
high after its reset. It does not count ``tunnel_out_credit`` while it is in
reset. Each side sends initial credits only after it has seen the other side's
ready high, so two sides that leave reset at different times lose none (P1).

Latency
-------

A buffered route costs about 0.61 ps/um at SS, which is 229 ps across the
375.6 um core. A register at SS takes about 80 ps from clock to output and
15 ps of setup (RVT, estimate). With 21 ps of uncertainty and 5% derates that
leaves about 560 ps of logic and wire in each cycle, so one cycle can cross the
core with a mux on the way.

Latency counts from the edge that accepts a header at ``hub_in`` to the edge
that transfers the resulting beat. Each row below is one cycle, with the
register that holds the header during it and the route that it takes before
the next edge. The routes assume the floorplan below.

Header to its header TLP at ``tunnel_out``, with a path credit, an empty TLP
list and ``tunnel_out`` free:

===== ============================ ======================================== ======
cycle held in                      work and route                           route
===== ============================ ======================================== ======
1     hub_in port register, west   CRC-16, CRC-5 and HSEQ check             30 um
2     verdict register, link       broadcast on the spine to the tile       330 um
      column
3     tile bypass register         request to the tunnel arbiter, TLP       330 um
                                   header and HEC built meanwhile
4     grant register, east         grant to the tile, mux into the tile's   330 um
                                   output register
5     tile output register         AND-OR gather along the spine            330 um
6     gather register and skid,    skid mux to the port register            10 um
      east
7     tunnel_out port register     outside, 355 ps budget
===== ============================ ======================================== ======

The beat is transferred at the end of cycle 7, which leaves two cycles of the
specification's nine. The latency run measures 7. The four crossings each
cost up to about 200 ps of wire. The bypass register saves four cycles against
a two-row write and read of ``rx_hdr``, and the SRAM holds only headers that
must wait.

Under load a header also waits for the TLP in progress (at most 17 beats) and
for the header TLPs of the other engines (at most 4 beats at five engines), so
with its own list empty and a path credit it leaves within 7 + 17 + 4 = 28
cycles (R4). The workload run measures 19. The testbench checks against 31,
the bound for eight engines.

Header to its LGOOD or LBAD at ``hub_out``, with ``hub_out_ready`` high:

===== ============================ ======================================== ======
cycle held in                      work and route                           route
===== ============================ ======================================== ======
1     hub_in port register, west   header check                             30 um
2     verdict register, link       command word (CRC-5 from a table by      20 um
      column                       HSEQ)
3     acknowledge register, link   hub-out choice, into the port register   30 um
      column                       or the skid
4     hub_out port register        outside, 285 ps budget
===== ============================ ======================================== ======

That leaves three cycles of the seven, and the latency run measures 4. The
acknowledge loop stays within the west column, and this is why ``u3a_link``
sits there and not in the tiles, where the verdict would cross the core twice
and need two more register stages.

The hub-out arbiter writes its choice into a two-beat skid ahead of the port
register, or straight into the port register when the skid is empty and the
port is free. It grants on a registered room flag, so ``hub_out_ready`` reaches
only the port register and the skid pointers. This was needed to close placed
timing (run placement_timing). While ``hub_out_ready`` is low an LGOOD can wait
behind up to three beats chosen before it. At most one header arrives a cycle,
so at most one LGOOD or LBAD falls due a cycle. The arbiter takes LGOOD and
LBAD first, then LCRD and LRTY, then packet beats, because an LCRD for another
adapter can fall due in the same cycle (R9). An engine's LRTY waits while the
engine has packet beats granted or queued at hub-out, since it outranks them
and must not fall between a header and its payload. The engine also requests
the LRTY only between packets, so a DPP that pauses for its next data TLP ends
first.

Timing
------

================================ ========================================== ========
path                             budget                                     left
                                                                            (est.)
================================ ========================================== ========
hub input                        709 - 285 - 21 - 15 ps setup               380 ps
hub output                       709 - 285 - 21 - 80 ps clock to output     320 ps
tunnel input                     709 - 355 - 21 - 15                        310 ps
tunnel output                    709 - 355 - 21 - 80                        250 ps
SRAM read                        218 ps access with a 10% derate, 10 um to  410 ps
                                 the capture flop, 15 ps setup, 21 ps
                                 uncertainty
SRAM write                       80 ps, gate for scan, 20 um, 50 ps setup   475 ps
                                 with a 10% derate, 40 ps macro clock lead
ring ports                       45% of 5 ns each way                       large
================================ ========================================== ========

Each port register is placed against its pin. No functional SRAM path has an
exception. The BIST mux sits ahead of the input register, and the compare acts
on the captured data a cycle later, so no test logic lies between a macro pin
and its flop, except the AND with ``scan_en`` on the enable pin. The constraints derate the macros by 10% instead of 5%, because
their model has a typical corner only.

The placed design meets 709 ps at the slow corner with scan flops, clock
gates, 5% OCV and 21 ps of uncertainty, before the clock tree is built. After
routing, sign-off reads +11.0 ps of setup at the slow corner and +6.7 ps of
hold at the fast one, in every mode (closure_signoff). Release 1.1 reads
+16.0 ps and +9.4 ps, with the port registers within 22.7 ps of the mean
(release_1_1).

The specification's hold margin is its 8 ps of uncertainty with the 5%
derates, and the constraints carry both. Input ports have a minimum delay of
0 from the register at the mean arrival, so an input register needs the
uncertainty, its hold time and its offset from that register in delay. Repair adds a margin only for what
sign-off reads below the flow's own figure on the same layout. In 1.1 that
was at most 0.6 ps, on scan shift paths between neighbouring flops
(power_recovery), so ``HOLD_SLACK_MARGIN`` is 1 ps, the difference rounded up
to a whole picosecond. The 9 ps of 1.1 bought slack that nothing asks for
and cost hold cells on every path near the margin. On the routed layout of
trial3 we compared the two endpoint by endpoint (hold_recovery). Within 5 ps
of the flow's worst hold (+7.6 ps), sign-off read at most 0.86 ps less than
the flow on 30 register endpoints and 2.0 ps less on one macro input, whose
model is typical only. The margin therefore stays at 1 ps. Sign-off's worst
hold at FF was +9.6 ps, because routing adds wire delay to the paths that the
tree and global-route stages repaired on estimates.

=============================== ======== ======== ======= ===========
run placement_timing            WNS ps   TNS ps   cells   inferred
                                                          gates
=============================== ======== ======== ======= ===========
first placement                 -72.4    -2,075   92,223  3,375
after the RTL changes           +13.3    0        92,785  3,465
=============================== ======== ======== ======= ===========

Every failing group of the first placement was in the RTL. The tunnel-in
checks got their own stage, both ready inputs were cut off from the grant
chains (the hub-out skid above and a tunnel skid count that takes transfers
off one cycle late, with one more skid entry for 21 in all). The receive CRC
beat lost a 128-way mask that only cleared one verdict bit, and the freed-unit
count takes the smaller of two distances instead of subtracting twice. Both
latencies stayed at 7 and 4 cycles.

Timing closes with RVT cells first. SLVT cells are allowed on the spine
crossings and the CRC trees up to 25% of all cells. The synthesized netlist
of the second placement has 2,459 SLVT cells (2.7%).

Floorplan
---------

Area
~~~~

================================= =========== ============ ======================
item                              count       um2          source
================================= =========== ============ ======================
fakeram_256x64, 16.72 x 42.0 um   20          14,045       LEF
fakeram7_128x64, 16.72 x 21.6 um  10          3,611        LEF
macros                            30          17,656       LEF
registers                         36,526      10,651       synthesis
clock gates                       3,500       919          synthesis
other logic                       53,152      5,814        synthesis
standard cells                    93,178      17,384       synthesis
================================= =========== ============ ======================

The synthesis figures are those of the frozen RTL (93,208 cells with the
macros). The macro Liberty gives a smaller area (17,199 um2) than the LEF
footprint, and the floorplan uses the footprint. At 62% the core is
(17,384 + 17,656) / 0.62 = 56,516 um2. Snapped to rows and sites it is
375.786 x 150.120 um (56,413 um2, 2.50:1, long axis east and west), and with
a 2 um margin the die is 379.885 x 154.354 um (58,636 um2). The floorplan
is given this die and core by coordinates, with the core's corner at
(2.052, 2.160) um where the flow first placed it, so the outline stays fixed
whatever the RTL gives. ``make utilization`` reports the standard cells'
share of the fixed core after each synthesis. At the frozen RTL it is 44.9%
of the core less the macros and 30.8% of the whole core. The RTL of release
1.1 (89,173 cells, 32,975 registers) fills 41.8% and 28.7%.
The macros take 31% of the core. After scan swap, buffering and repair the
placed design fills 69% (38,859 um2).

Arrangement
~~~~~~~~~~~

::

                            north: ring pins
   +--------+----------+----------+----------+--------+
   |  link  |  tile 0  |   ring   |  tile 1  |        |
   |  col.  |          |   node   |          |        |
   |        +----------+----------+----------+        |
   | hub_if |  spine: hub-in and tunnel-in   | tunnel |
   |        |  broadcasts, hub-out and       |  _if   |
   |        |  tunnel-out gathers            |        |
   |        +----------+----------+----------+        |
   |        |  tile 2  |  tile 3  |  tile 4  |        |
   +--------+----------+----------+----------+--------+
   west: hub pins                      east: tunnel pins

* A tile holds its engine's six macros against the north or south edge. The
  receive pair and the transmit pair stand side by side, each mirrored so
  that its pins face an 8 um channel (2 x (16.72 + 8 + 16.72) = 82.9 um), and
  the header pair sits under the receive pair (42.0 + 21.6 = 63.6 um). A south
  tile is a north tile mirrored about the x axis.
* Engines 0 and 1 stand on the north row and engines 2 to 4 on the south row.
  With an odd count the north row leaves its middle column free, and the ring
  node sits there below its pins.
* The three tile columns take 248.6 um of the 375.6 um. Of the 126.9 um left,
  two fifths (50.8 um) go to the west column, one fifth to the middle of the
  row as two gaps of 12.7 um, and two fifths to the east column.
* Two tile rows take 127.2 um of the 149.9 um, which leaves 22.7 um at
  mid-height for the spine, besides the free middle column of the north row
  and the corner beside each header pair.
* Every register of ``u3a_link`` (1,295 in the second placement) is fenced
  into a 12 um link column along the west edge, together with the hub port
  registers. The other port registers are fenced in 5 um strips along the
  east, north and south edges (619 port registers in all). The fences are
  narrow because the placer leaves most of a wide fence empty and spreads its
  members, and the first trial with a 20 um column and 10 um strips placed at
  -149 ps.

The placement run reports each engine's register area inside and outside the
box of its six macros. Logic cells carry no unit name in the flat netlist, so
only registers and clock gates are counted.

====== ================ ================= =========
engine inside (um2)     outside (um2)     inside
====== ================ ================= =========
0      590.2            1,581.6           27%
1      465.5            1,706.4           21%
2      512.6            1,659.3           24%
3      513.8            1,658.0           24%
4      452.9            1,718.9           21%
====== ================ ================= =========

About three quarters of each engine's registers lie outside its tile, in the
spine and the columns beside it. The region rule of R11 (tile, half the spine
and a strip of the neighboring column at no more than 60% fill) is therefore
not what the placer produced, and the fill of the pin channels has not been
measured. Placed timing met with this spread.

Pins and layers
~~~~~~~~~~~~~~~

=============== ======= ========================================= ======
edge            pins    ports and order                           layer
=============== ======= ========================================= ======
west            282     ``hub_out_*`` in the south half,          M4
                        ``hub_in_*`` in the north half
east            288     ``tunnel_in_*`` in the south half,        M4
                        ``tunnel_out_*`` in the north half
north           130     ``ring_in_*`` in the 40 um west of the    M5
                        middle, ``ring_out_*`` in the 40 um east
south           90      clocks, resets, ``scan_en`` and           M5
                        ``test_mode`` in the middle 12 um, the 42
                        scan pairs to the west and east
=============== ======= ========================================= ======

Within a bus the control bits come first and the data bits follow in order.
Each scan chain starts and ends by the south edge, so its input and output
stand side by side.

Signals route on M2 to M7, and M1 carries the rails. The power grid has M1 and
M2 rails and M9 straps 0.4 um wide at a 5.4 um pitch (1.6 um at 10.8 um up to
release 1.1), which are the block's supply pins. The rails reach M9 through stacked vias at a cut pitch of
0.114 um, since closer cuts break the kit's V6 and V8 spacing. M7 allows no
shape wider than 0.64 um across its direction, so the stacks keep M7 at its
minimum width. M8 straps run only over the macros, at a 5.4 um pitch, because
over the rows they would lie along the rails and shadow them from the stacked
vias. The macros' M4 supply stripes reach the M9 straps directly, and through
M5 straps (0.312 um at a 5.4 um pitch) over each macro that join the M8
straps, with M6 at its minimum width in those stacks for the same reason as
M7. A header macro is 16.72 um wide and crosses only one or two M9 straps
of each net, and without the M5 straps it dropped 3.07% (first_signoff).

Power and IR
------------

=================================== ======= ============ ============
item                                count   each         total
=================================== ======= ============ ============
256x64 macro at full access         20      4.0 mW       80 mW
128x64 macro at full access         10      2.5 mW       25 mW
macros                                                   105 mW
logic at TT (estimate)                                   100 to 160 mW
block                                                    205 to 265 mW
=================================== ======= ============ ============

The logic figure scales the eight-engine estimate of 150 to 250 mW by the cell
count (92,785 against 142,594) and is replaced by the power of the routed
design under the workload run. That is 3.6 to 4.7 W/mm2 over the core, and
0.29 to 0.38 A on each rail at 0.7 V, the typical corner at which the IR run
works. The limit is a static drop of 3% on each rail, which is 21 mV there.

The kit's Liberty gives each macro about 3.9 mW at a full clock (1.345 pJ on
each clock edge and 0.13 mW leakage), 128x64 included. In 1.0 every macro
clock ran in every cycle, so the IR run counted Liberty's power of each
instance and topped each 256x64 up by 0.1 mW to the specification's 4 mW. In
the signed-off 1.0 run the workload gave 171.9 mW, 120.1 mW of it in the
macros, and the static drop was 1.45% on VDD and 1.55% on VSS
(closure_signoff).

From 1.1 a macro's clock runs only in cycles with an access, so its Liberty
power follows its access rate. At 20 Gb/s a data buffer is written once and
read once for each beat, one beat in nine cycles each way, so a data macro is
clocked in about 22% of the cycles and should draw about 0.13 + 0.22 x 3.8 =
1.0 mW. A header macro is accessed a few cycles a packet and draws little more
than its leakage (estimates). The IR run must still carry a full access on
every macro, so the top-up in the sign-off configuration is a whole full
access on top of each instance's workload power: the specification's 4.0 mW
for a 256x64, and for a 128x64 the kit's own 3.9 mW at a full clock, which is
above the specification's 2.5 mW and is what every header macro draws during
a BIST run. The IR run then counts about 20 x 5.0 + 10 x 4.05 = 140 mW for
the macros (estimate), against the 120 mW of 1.0, and every instance stays
above its specified figure whatever its workload. The own script
``macro_power.py`` holds each instance to that.

In 1.1 the drop on VDD rose to 2.74% while the power that the IR run carries
rose only from 171.9 to 182.2 mW. The worst node sat on a row that ends at the
halo of engine 4's ``u_retry_hdr`` macro and runs 9.07 um on its rails before
the first via stack, with a 47 uW leaf clock buffer on its first sites. The
two 0.018 um rails lose about 28 ohm per um together, so the 68 uA of that
buffer alone gave 17 of the 19.2 mV. The grid of 1.0 was the same, and the
peak depends on which cell the tree puts at such a rail end. At a 10.8 um
pitch a row end can lie up to 11.6 um past its last stack, and 466 VDD and
521 VSS rail ends lay 8 um or more past it. From 1.2 the straps are 5.4 um
apart, so no rail end lies more than 5.45 um past a stack. They are 0.4 um
wide, so the stacks block half the tracks that the 1.1 stacks did. On a
trial layout of the 1.1 flow with 0.8 um straps at this pitch the drop was
1.19% on VDD and 1.04% on VSS (hold_recovery). The tree builder is sensitive
to the stacks: at this pitch it made 2,147 buffers with 0.8 um straps and
1,947 with 0.4 um straps, against 1,852 on the 1.1 grid.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

``core_clk`` drives one tree. Its sinks are about 33,000 flops and 3,300
clock gates. The 30 macro clock gates are hung on that tree after it is
built, 40 ps ahead of their wrapper registers (see Macro clock gates below),
instead of hanging on a separate tree (R12). Every macro input has a 50 ps
hold check at every corner against a wire-only path from its input register,
and the enable pin against one AND gate.

The clock gates are ICGs with SE on ``scan_en``.

The tree is built on placement parasitics with the clock wires priced as
M5. On the release 1.2 layout the mean insertion is 292.5 ps at SS and
180.6 ps at FF, over 6 to 8 levels (6.45 on average), against 335.1 ps and
208.8 ps over 5 to 10 levels in 1.1 (hold_recovery). Clock nets get no layer range or routing rule beyond the non-default
rule that the tree builder gives its upper levels, because the routed tree
keeps its estimate: on the routed layout of trial3 the 48 buffers of levels 1 to 6
reached their arrival at FF within 5.1 ps of the estimate, 2.1 ps on average
(hold_recovery). The constraints are read again on the routed tree before
each repair, so that the port budgets count from the mean that the tree
really has.

======================== ======== ============================================
gate                     count    enable
======================== ======== ============================================
BIST controller          5        BIST activity, or the core reset
macro clock              30       ``ce_q``, an access in this cycle
capture register         30       read in the previous cycle (data only)
inferred by synthesis    about    where at least 8 register bits share an
                         3,300    enable, among them each wrapper's input
                                  register (an access in the next cycle)
======================== ======== ============================================

Every flop resets synchronously, because no ASAP7 scan flop has an asynchronous
reset. A gated flop with a reset needs edges during reset, so the enable of
each hand-placed gate ahead of such flops (the BIST controller's) is ORed
with its domain's synchronized reset (R8). An inferred gate's enable is
the condition under which its flops load, and a synchronous reset is one of
those conditions. The macro and capture gates take no reset term, because the
capture registers hold data only and the macros have no reset. Synthesis ties the test enable of the gates it adds,
and the flow moves it to ``scan_en``.

Macro clock gates
~~~~~~~~~~~~~~~~~

The kit's macro Liberty charges the clock pin on every edge, whether the
macro is enabled or not, so in 1.0 every macro drew its full-clock power of
about 3.8 mW. From 1.1 each wrapper clocks its macro through an ICG of its own
(``u_macro_gate``), enabled by ``ce_q``:

* ``ce_q`` is loaded every cycle from the wrapper's access request, which the
  BIST mux selects, so a BIST access opens the gate as a functional one does.
  The other input bits (``we_q``, ``addr_q``, ``wdata_q``) load only when an
  access is requested, and synthesis gates them as one group.
* The request for an access at edge n+1 is registered in ``ce_q`` at edge n.
  The gate's latch is open while the clock is low, so it passes edge n+1 and
  the macro sees that edge with its inputs loaded at edge n, exactly as
  without the gate. The gate must hang on an ungated branch of the tree: the
  wrapper's other input bits sit behind an inferred gate that closes in the
  last cycle of a burst, and a macro gate below it would lose that edge. The
  flow refuses any tap that lies behind a clock gate. The first cycle after a closed gate is therefore an
  ordinary access. The enable is a flop output, so the gate's setup check
  has nearly the whole cycle.
* The capture register loads at edge n+2 from the read at edge n+1. Its own
  gate is unchanged, and the macro holds ``rd_out`` while its clock is
  stopped.
* While shifting, SE passes the clock and ``macro_ce`` (``ce_q`` and not
  ``scan_en``) keeps the macro idle, as in 1.0. A capture cycle clocks the
  macro exactly when the shifted-in ``ce_q`` is set.
* During a core reset the logic behind each request is held, so the gates
  stay closed and the macros idle. An engine held disabled is in the same
  state, except that its BIST controller, which is reset by the core reset
  alone, can still open the gates through the BIST mux.

A gate adds its own delay between the tree and the macro clock pin. The flow
takes each macro's gate off the clock before the tree is built, as 1.0 did
with the macro pin, and hangs it afterwards on the register tree one to three
levels above the leaf of its wrapper's input registers. It picks the level and
the gate size (ICGx1 to ICGx5, LVT) that bring the macro's clock at SS
closest to 40 ps ahead of the mean arrival of those registers, ``ce_q``
included (``MACRO_CLOCK_LEAD``), which is what the
dedicated clock buffer of 1.0 did. The read path therefore keeps its early
launch, and the macro inputs keep their hold margin. The gate stands beside
the macro's clock pin, so the gated net is a few microns of wire.

From 1.2 the gate does not load the tap itself. It hangs on a buffer of its
own, placed beside the tap's driver and fed from the same net, so the wire to
the gate is a net of its own. The flow tries every tap, every buffer of the
tree's list and every gate size with that net in place, and takes the
smallest pair of cells within 1 ps of the best lead. In 1.1 a tap two or three levels up could be an
upper tree net that spans half the die. On one trial layout seven gates on
one level-3 net added about 100 um of wire to it, its branch clocked 70 ps
late at FF, and hold repair padded every path into that branch, 2,277 cells
in engine 2 alone (hold_recovery).

Port register clocks
~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at all registers, and the
specification holds every register on a port path within 5% of the period
(35.4 ps) of that mean. In the functional modes the path from ``scan_in`` to
the first flop of each chain, and from the last flop to ``scan_out``, is timed
too, so the 704 port registers include the chain ends, which scan stitching
picks by place. In 1.1 many of those sit behind inferred gates, which add
about 35 ps, and routing moved one half of the tree by up to 30 ps against
the estimate that the tree was built on. The routed layout of ``c4bc0c3`` had
port registers from -34 to +41 ps off the mean.

The ECO stage (``flow/eco.tcl``, ``flow/port_clocks.tcl``) therefore judges
the ``core_clk`` port registers on the extracted routed layout, against the
mean over every ``core_clk`` register at each corner. The ring's 122 port
registers lie within 4 ps of their own mean and are left alone. Each round of
the stage starts from extracted parasitics and reads the constraints again,
so that the port budgets count from the register now nearest the mean at
both corners. Then it does the following:

* For a port register more than 25 ps off the mean at either corner, it
  moves the clock input of the gate in front of it, or of the register itself
  where no gate is, to another ``core_clk`` tree net with no clock gate
  between it and the root. The net must have a pin within 25 um, at most 30
  loads, and at most 60 ps of slew at its pins at the slow corner (75 ps for
  a gate, whose output edge hardly follows its input's). The arrival at that
  pin is taken as the new one, and the net that leaves the worst port
  register behind the unit closest to the mean wins if it gains 3 ps. A gate
  moves with all its registers, which keep their gating, test enable and
  scan order.
* Moves are made in the first two rounds only. After them the moved nets are
  routed again, extracted, and every port register is judged afresh.
* Once no move is left, it repairs limits, then setup, then hold, in the
  flow's mode, where ``scan_en`` and the BIST selects are free, so shift and
  BIST paths are repaired with the functional ones. The repaired nets are routed again,
  and the next round judges the result, four rounds at most.

A register that no net brings inside the window is reported and left for
sign-off's clocks check to judge. The written constraints of the earlier
stages name the register that stood at the mean when the tree was built, and
by the routed layout of ``c4bc0c3`` that register was 15 ps from it: the flow
read +4.0 ps of setup where sign-off read -11.6 ps on a scan input path.

A move costs slack at the unit's paths. When a wrapper's input registers
move earlier, the macro's 40 ps lead shrinks by as much, and the hold
repair puts more buffers in front of the macro pins (design review, row
K2). From 1.2 a move of a gate or register that clocks more than half of a
wrapper's input registers also moves that macro's gate buffer, to the net as
many levels above the new net as it hung above the old one.

In 1.1 the ECO stage moved 20 port register clocks. The tree of 1.2 is
built with the macro gates off its nets and with the chain ends picked near
the mean (Scan and BIST below), and its upper buffers on the routed layout of
trial3 lie within 5.1 ps of the placement estimate at FF. On the release
layout the ECO stage finds every port register within 19.9 ps of the mean at
SS and 15.5 ps at FF, and makes no move (hold_recovery).

``ring_clk`` drives the ring node and the ring half of the crossing only.

Resets
~~~~~~

Each reset pin is synchronized by two flops into both clock domains. In test
mode the synchronized resets follow the pins directly.

* ``core_rst_n`` alone clears the engines, both interfaces, the register file,
  BIST and the core half of the crossing. The ring half sees it through its own
  synchronizer and returns the handshake to idle, and ring accesses to core
  registers end with an error. Sequence numbers and both kinds of credit
  restart, which is why the neighbors must be reset with it (R6).
* ``ring_rst_n`` alone clears the ring node and the ring half of the crossing,
  and the core half through its synchronizer. Core traffic goes on.
* An engine whose ENABLE bit is clear is held in reset with the same effect on
  its own state as a core reset.

Only the crossing's request, acknowledge and state flops reset. Its data
registers do not, so a read that straddles a core reset returns its true data
with OK status or an error, and never a cleared value with OK (R7).

Each reset must be held for at least 8 ``ring_clk`` cycles (40 ns). The slowest
domain sets the length:

========================================================== =================
step                                                       ring cycles
========================================================== =================
pin falls just after an edge, first synchronizer flop      1
second flop, and one more edge if the first went           2
metastable
first edge with the synchronized reset high, which clears  1
the crossing's flops and both synchronizers
needed                                                     4 (20 ns)
specified                                                  8 (40 ns)
========================================================== =================

The specified length is twice what is needed. In the core domain the same
steps take four core cycles (2.8 ns), and every pipeline and gated flop clears
at its first edge under reset. With 40 ns both halves of the crossing are in
reset together for at least 25 ns, so neither can leave reset while the other
still shows a request or an acknowledge. In shift mode the pins act directly,
and 40 ns is four shift edges.

Modes
~~~~~

====== ============ =========== ================================================
mode   core_clk     ring_clk    held
====== ============ =========== ================================================
func   709 ps       5 ns        test_mode 0, scan_en 0, BIST select registers 0
bist   709 ps       5 ns        test_mode 0, scan_en 0, BIST select registers 1
shift  10 ns        10 ns       test_mode 1, scan_en 1
====== ============ =========== ================================================

The BIST select bit is held in one register per engine, to keep the fanout to
its six wrappers local. Those five registers carry the only case analysis on
inner pins. The func mode times every functional SRAM path with no exception,
and the bist mode times the BIST legs at the core period. The 1.5 GHz grade
runs func and bist at 667 ps.

Scan and BIST
-------------

============================================ ===================================
item                                         value
============================================ ===================================
flops (second placement)                     36,526, of which 240 on ring_clk
longest chain allowed                        900 flops
chains needed                                ceil(36,286 / 900) = 41 core,
                                             1 ring
chains provided (SCAN_CHAINS)                42
chains stitched (second placement)           41 core chains of 885 or 886
                                             flops, 1 ring chain of 240
load at 10 ns a shift                        8.9 us
============================================ ===================================

The chain count follows the flop count of synthesis at no more than 900 flops
a chain (R14), which keeps 10% below the limit of 1,000 for flops added by
repair and for uneven stitching. Chains are stitched by placement in vertical
strips and never mix clock domains, so the ring flops have a chain of their
own on the highest scan bit. SCAN_CHAINS became 42 at the first placement,
whose 35,703 core flops needed 40 core chains. The RTL changes for timing
added 583 flops, and 42 chains are now exactly enough. If the core flops pass
36,900 (41 x 900), SCAN_CHAINS must rise. ``make signoff`` runs the scan
shift simulation on the routed netlist.

Release 1.1 has 32,975 scan flops, 32,735 of them on the core clock, so the
same 42 chains hold 798 or 799 core flops each and 240 ring flops
(release_1_1, chain report).

Chains stitched in strips before the tree exists put neighbours on
different leaves and behind different gates. A shift path then sees the 5%
derates on every tree level that the two flops do not share, which outweighs
a flop's clock to output at FF, and 1.1 carried 12,661 hold cells on scan
shift paths. From 1.2 the flow cuts the chains again after the tree
(``flow/scan_order.tcl``):

* Flops are grouped by the net at their clock pin, and groups by the leaf
  buffer that clocks them, directly or through a gate.
* Within each clock, the groups are dealt to the chains in the order of
  their leaf's centre along x, so each chain still covers a vertical strip.
  A leaf is split between two chains only at a gate boundary, which keeps
  the chains within one group of the same length.
* Within a chain, the leaves left of its median run north and those right of
  it run south, and leaves under one parent buffer follow each other within
  each half. A
  chain therefore passes between gates of one leaf before it moves to the
  next leaf.
* Each chain keeps its ports. Its first and last flop are taken from the 64
  flops at that end whose clock lies nearest the mean arrival, by the larger
  offset of the two corners, because they are port registers in the
  functional modes. The last flop is never a receiver, a flop whose data
  input comes from the other clock or from an input pin through repeaters,
  as before.
* Within a leaf the gate groups run from the earliest clock to the latest.
  A chain then climbs only between gates of one leaf and steps down, which
  costs no hold, where it passes to the next leaf.

On the release 1.2 layout the core chains hold 790 to 811 flops, the chain
ends lie within 9.9 ps of the mean at both corners, and hold cells on shift
paths fell from 12,661 to 578 (hold_recovery). The way back from a port to
the old tail never passes a repeater that also feeds logic. Where the port
shared its net, the new tail drives it through a buffer of its own (8
chains), and where an odd number of inverters stays on the way, through an
inverter of its own (5 chains), so that no chain's way out inverts.

BIST runs March C- (10 operations an address) with two data backgrounds on all
30 macros in parallel, so the 256-deep macros set the length.

============================================ ==================
step                                         core cycles
============================================ ==================
10 x 256 x 2 operations                      5,120
element turnaround and compare pipeline      about 80
BIST run                                     about 5,200
measured from the start write to the last    5,670
BIST_RESULT read (``+test=bist``)
limit                                        50,000
============================================ ==================

The measured figure includes the polling of BIST_STATUS and five BIST_RESULT
reads, each ring read taking about 78 core cycles (``+test=reset_sweep``). BIST
starts only while every engine is disabled, because it overwrites the data
buffers and the retry headers (R15).

Link layer models
-----------------

The link layer's ordering and replay rules are checked in two Murphi models,
whose findings changed the specification and ``u3a_link``. ``make model``
builds and runs both models with rumur (its C compiled with ``-O2 -mcx16``),
then every variant that must fail. The figures are from a run on two
threads, and the whole target takes about two and a half minutes.

=============== ======================================== ========= ======
run             model                                    states    time
=============== ======================================== ========= ======
link_messages   messages of one link                     1,255,904 18 s
retry_receive   retry pipeline, receive side             24,352    2.8 s
retry_transmit  retry pipeline, transmit side            84,992    19 s
=============== ======================================== ========= ======

The message model has a transmitter sending headers of both credit types, a
DP header with its payload, and LRTY, and a receiver returning LGOOD, LBAD and
LCRD. A header may be damaged, a payload sent bad, and LGOOD, LBAD or LRTY
lost to a bad CRC-5. The retry timer may expire at any time while a header is
unacknowledged, and one core reset with the hub link reset may happen at any
time. It runs at HSEQ modulus 4 with a window of 2 (the block has 16 and 8),
one header credit of each type (the block has 4) and two messages in flight
each way. A payload is a message of its own that may follow its header at
any later time, so the pause of a cut-through DPP is covered, and covers show
an LBAD, a timer expiry and an LGOOD arriving in it. It checks:

* Ownership. Every header slot of the receiver is held by exactly one of a
  credit, an LCRD in flight, a credit due, or a header not yet accepted or
  delivered.
* Data and order. Every header is delivered once and in order, and each
  payload carries its own verdict.
* Unexpected messages. A header or LRTY inside a data packet, a payload with
  no header, or an LCRD beyond the grant is an error.
* Progress. From every state the link can return to rest with every header
  delivered and every credit back. Fairness cannot be stated, so this shows
  that no state is stuck, not that every run gets there.

The pipeline model runs one engine cycle by cycle. On the receive side it has
the check register, the TLP list with the bypass register, the three cycles of
an ``rx_hdr`` read, data TLPs waiting for their payload and verdict, and one
path credit per TLP. On the transmit side the far adapter sends header and
data TLPs beat by beat, with a credit for each, into a ring of four units of
two beats, and a tunnel write takes the buffer port from a read. A header is
read once its TLP is in and its whole packet fits, and is written into
``retry_hdr`` as it is presented. Each payload beat is read once written, and
the CRC-32 beat takes the flag at the packet's last unit. The walk sends LRTY
after the DPP in progress and reads each DPP again from the buffer. Units are
freed in ring order up to the nearer of the oldest unacknowledged packet and
the last beat read by the send in progress. LGOOD, LBAD, a lost LGOOD, a
missing hub credit and ``hub_out_ready`` come in any cycle. It checks TLP
order on ``tunnel_out``, conservation of path credits and units, that no
presented ``hub_out`` beat is withdrawn, that a retry starts at the oldest
unacknowledged header and keeps the order, and that no ``retry_hdr`` read is
torn or meets a write. For cut-through it also checks that every DPP follows
its header whole with no LRTY inside it, that no beat is read before it is
written, that every CRC-32 beat carries its own verdict, and that no unit is
returned while a send or resend may still read it, with every credit back
exactly once. The two sides share no state and run apart. To stay under five
minutes, the transmit half turns the ring after each cycle so that the oldest
unit not freed is unit 0, an exact symmetry that cut its states 16 times.

The models left out:

* Recovery of a lost LCRD, which leaks a slot until the next core reset.
* On the receive side, payloads beyond two one-beat TLPs, beat timing inside
  a packet and the 64-beat reservation. On the transmit side, data TLPs of
  more than one unit, the CRC-32 value (only its verdict is kept), DP headers
  of length zero, dropped data TLPs, the hub's header credit count, and the
  block's latencies from read to ``hub_out`` and from a credit to its reuse.
* The arbiters (a free grant stands for them), other engines, the ingress
  queue and the prefetch.
* The register ring, BIST and engine enable.

The message model found two faults in the rules as first written, and each
became a rule of the specification and a testbench case:

* A lost LGOOD livelocked the link. The transmitter resent the header, the
  receiver, which had accepted it, answered LBAD for the wrong HSEQ, and the
  two repeated this forever. A header with good CRCs that is 1 to 8 behind the
  expected HSEQ is now answered with LGOOD and dropped.
* Without a window, a transmitter with more unacknowledged headers than half
  the HSEQ range reused an HSEQ, and the receiver took a new header for a
  resent copy or accepted one twice. At most 8 headers are unacknowledged.

The transmit model met no counterexample with the cut-through rules of this
plan. Against those rules as first written it fails three ways, each now ruled
out and each a testbench case: the verdict flag at the header unit, which a
prompt LGOOD frees before the last TLP sets it; the last unit freed before
the CRC-32 beat is built; and no fit rule, which deadlocks after a lost
LGOOD. It also decided that a read counts only in the packet's latest send,
and showed that every resent DPP is whole even without the fit rule, because
the LRTY waits for the DPP in progress. The fit rule is what lets that DPP
end.

The models also decided the rules now in the interface note under Receiving
from the hub and Transmitting to the hub: an LRTY is ignored unless the
receiver waits for it, an LBAD or timeout during a retry restarts it at the
oldest header, LRTY goes in order with the engine's packet beats, a presented
beat is never withdrawn, a unit returns only after its header's LGOOD and its
read in the packet's latest send, and data beats after a dropped header are
dropped without a count. Each rule has a variant that must fail:

=================== ========================================
variant             failure
=================== ========================================
spec_duplicate      liveness, link never returns to rest
no_window           header accepted out of order or twice
early_verdict       bad payload reached the far side as good
reset_alone         header slot ownership
lost_lcrd           header slot ownership
bypass_ignores_list TLP leaves tunnel_out out of order
lrty_overtakes      LRTY inside a DPP on hub_out
withdraw_beat       hub_out beat withdrawn
early_unit_return   unit returned at its read, before LGOOD
free_before_read    unit returned at LGOOD, before its read
resend_frees        unit returned during a resend that reads it
read_before_write   payload beat read before it was written
free_last_unit      last unit returned before the CRC-32 beat
verdict_at_header   header unit returned while it holds the flag
no_fit              deadlock after a lost LGOOD
=================== ========================================

Verification status
-------------------

The testbench of release 1.0, unchanged, passes all twelve runs on the RTL of
release 1.1 (design check 14 of 14 items, bench check 16 of 16, release_1_1
on commit 6fba2f3). The figures below are the same as in 1.0.

============================== ============== ========= ====================
figure                         target         measured  run
============================== ============== ========= ====================
rate per engine, 1,024 bytes   20 Gb/s        20.00     workload
header latency                 9 cycles       7         latency
LGOOD latency                  7 cycles       4         latency
loaded header latency          28 cycles      19        workload
BIST                           50,000 cycles  5,670     bist
rate with credits 1.2 us late  20 Gb/s        20.00     credit_delay
rate at 64 bytes               18.0 Gb/s      17.92     sizes
rate at 256 and 512 bytes      20 Gb/s        20.00     sizes
``hub_in_ready`` low           none expected  0 cycles  ready_low
============================== ============== ========= ====================

The 18.0 Gb/s at 64 bytes is the hub-bus bound above, not a requirement.
Coverage, gate-level simulation, equivalence, the four-state and scan shift
simulations, routing, extraction, IR and timing of the cut-through RTL were
run by the whole sign-off run of ``make signoff`` (closure_signoff), and of
release 1.1 by the same target on commit 6fba2f3 (release_1_1): lines and
branches 99.2% and 99.2%, mutants 93.3% and 95.0%, and the bist run on the
routed netlist from four starts.
