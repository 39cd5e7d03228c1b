Tranas-U3A integration
======================

Tranas-U3A is delivered as one hard block with five adapter engines and 30
SRAM macros inside. It sits between the dock's internal USB 3.x hub on its west
edge and the USB4 transport layer on its east edge, and it is configured over
the register ring on its north edge. In the current placement the core is
375.6 x 149.9 um (2.51:1) and the die 379.7 x 154.3 um. The outline follows
the synthesized area and is fixed at RTL freeze. The ports, packet formats and
registers are specified in the Tranas-U3A interface.

Ports by edge
-------------

Every data port is registered in a flop placed against its pin. The outside
may use the delays below on either direction of each port, counted from the
mean clock arrival at the block's registers. The minimum delay outside is
0 ns, so hold is met inside the block with no help from the neighbor.

============= ===== ============================ =========== ======== =======
edge          pins  ports                        clock       outside  load
============= ===== ============================ =========== ======== =======
west          282   ``hub_in_*``, ``hub_out_*``  core_clk    285 ps   4 fF
east          288   ``tunnel_in_*``,             core_clk    355 ps   8 fF
                    ``tunnel_out_*``
north         130   ``ring_in_*``,               ring_clk    2.25 ns  4 fF
                    ``ring_out_*``
south         84    ``scan_in``, ``scan_out``    shift clock 4 ns     4 fF
south, middle 6     ``core_clk``, ``ring_clk``,
                    ``core_rst_n``,
                    ``ring_rst_n``, ``scan_en``,
                    ``test_mode``
============= ===== ============================ =========== ======== =======

Inputs are assumed to be driven by a BUFx2 cell and the clock pins by a BUFx4.
Pins on the west and east edges are on M4, those on the north and south edges
on M5. On the west edge ``hub_out_*`` takes the south half and ``hub_in_*``
the north half, and on the east edge ``tunnel_in_*`` takes the south half and
``tunnel_out_*`` the north half. The ring pins lie within 40 um on either side
of the middle of the north edge.

The hub side carries a 3-bit adapter ID, and the tunnel side 8 credit bits.
Adapter IDs 5 to 7 are ignored on input and never sent, and credit bits 5 to 7
are ignored on input and held at zero on output.

Clocks
------

======== ======== ============================================================
clock    period   source
======== ======== ============================================================
core_clk 709 ps   the chip's core clock, the same one that clocks the hub port
                  and the transport layer, since both interfaces are
                  synchronous
ring_clk 5 ns     the register ring's clock, asynchronous to ``core_clk``
both     10 ns    the scan shift clock in shift mode
======== ======== ============================================================

The block builds its own tree from each clock pin. The Liberty view gives the
insertion delay, and the chip balances the neighbors' clocks against it. No
clock is divided or forwarded at the block's boundary.

Resets
------

Both resets are active low and asynchronous at the pin, and are synchronized
inside the block into both clock domains. Each must be held low for at least
40 ns (8 ``ring_clk`` cycles). The two may be asserted and released in any
order.

* ``core_rst_n`` is the adapter's reset. It must be asserted whenever the hub
  port's link reset or the transport layer's reset of the five paths is
  asserted, and with them, because sequence numbers and both kinds of credit
  restart on both sides. Driving all three from one reset source meets this.
* ``ring_rst_n`` resets the ring node. Core traffic goes on while it is held.
* Each neighbor must hold its ready low while it is in reset.
* An engine is disabled by clearing its ENABLE bit, which holds it in reset.
  This is done only together with a reset of its hub link and tunnel path.

Initial credit handshake
------------------------

Path credits are single-cycle pulses with no acknowledge, so neither side may
send its initial credits before the other can count them.

#. After ``core_rst_n`` rises, ``tunnel_in_ready`` goes high without waiting
   for credits.
#. Once the block has sampled ``tunnel_out_ready`` high, it sends 64 credits on
   each path in 64 consecutive cycles on ``tunnel_in_credit``.
#. The transport layer sends its initial credits on ``tunnel_out_credit`` only
   after it has sampled ``tunnel_in_ready`` high. The block does not count them
   while it is in reset.
#. On the hub side each engine sends four LCRD of each type on ``hub_out``
   after its reset, and the valid/ready handshake holds them until the hub
   takes them.

Credit round trip
-----------------

Each engine carries 20 Gb/s each way with maximum packets. The block returns a
path credit only after the packet has left on ``hub_out`` and the hub has
acknowledged its header, so in the tunnel-to-hub direction it holds about 20
of a path's 64 credits. With credits coming back 1.2 us late the testbench
measures 20.00 Gb/s from hub to tunnel but 17.56 Gb/s from tunnel to hub
(``+test=credit_delay``). By the same arithmetic the tunnel-to-hub direction
keeps 20 Gb/s only while the credit round trip outside the block stays under
about 44 / 41.5 = 1.06 us, which is an estimate from that run. The plan
derives these figures under Buffers and credits.

Parameters
----------

=========== ======= ==========================================================
name        default use
=========== ======= ==========================================================
ENGINES     5       adapter engines, 5 to 8. Path ``e`` and adapter ``e``
                    belong to engine ``e``
SCAN_CHAINS 42      width of ``scan_in`` and ``scan_out``
RING_NODE   1       this block's node ID on the register ring, 5 bits. It must
                    be unique on the ring
=========== ======= ==========================================================

The block is hardened at the defaults. The ring node passes every packet that
is not a request to RING_NODE to ``ring_out`` one ring cycle later. The ring
has no back-pressure, and the node serves one request at a time.

Modes
-----

====== ============ =========== ==============================================
mode   core_clk     ring_clk    held by the chip
====== ============ =========== ==============================================
func   709 ps       5 ns        ``test_mode`` 0, ``scan_en`` 0
bist   709 ps       5 ns        ``test_mode`` 0, ``scan_en`` 0, BIST started
                                over the ring
shift  10 ns        10 ns       ``test_mode`` 1, ``scan_en`` 1
====== ============ =========== ==============================================

The BIST select is a register bit, written over the ring, so the chip holds no
pin for it. In test mode the resets act straight from their pins, so the scan
controller drives them. The macros are not accessed while ``scan_en`` is high.

A BIST run clears ENABLE, writes BIST_CONTROL with select and start set, polls
BIST_STATUS until done, and reads the five BIST_RESULT registers. The
testbench measures 5,670 core cycles from the start write to the last result
read (``+test=bist``). The block has 42 scan chains. The 41 chains of
``core_clk`` flops hold at most 886 flops each in the current placement, and
the 240 flops on ``ring_clk`` have a chain of their own on the highest scan
bit.

Hand-off views
--------------

The Makefile builds the layout only as far as placement. Its targets are now
``synth``, ``floorplan``, ``place`` (also named ``flow``), ``picture``,
``check-floorplan`` and ``clean-flow``, and ``equiv``, ``fourstate`` and
``scanshift`` for the checks on the synthesized and placed netlists. No target
builds the clock tree, routing or extraction. The views target is not built
yet, so ``make views`` does not exist and none of the files below has been
produced. When it is added it builds every view from the routed database into
``build/views/``.

=========== ===================================== ==============================
view        file                                  content
=========== ===================================== ==============================
GDS         ``tranas_u3a.gds``                    layout merged with the kit's
                                                  cells
LEF         ``tranas_u3a.lef``                    outline, signal pins on M4 and
                                                  M5, obstructions on M1 to M7,
                                                  power pins on M9
Liberty     ``tranas_u3a_ss.lib``, ``_tt.lib``,   port timing in func mode, one
            ``_ff.lib``                           corner each
netlist     ``tranas_u3a.v``                      final netlist with scan,
                                                  without fill
SPEF        ``tranas_u3a_ss.spef``, ``_tt``,      extracted parasitics per
            ``_ff``                               corner
SDC         ``func.sdc``, ``bist.sdc``,           constraints by mode
            ``shift.sdc``
=========== ===================================== ==============================

Note that the kit's fakeram macros have no layout. The GDS holds them as
references that the chip must fill with its own SRAM layout. Their Liberty is
a single typical corner, so the macro arcs in the SS and FF views are the
typical figures, and every port timing that passes through a macro is an
estimate.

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
the chip's grid up to the block's pins must stay within what its own limit
leaves after the block's 3%. Under the sustained workload the routed
design draws 170.4 mW at the typical corner, 120.2 mW of it in the macros, and
its own drop is 1.96% on VDD and 1.76% on VSS (first_signoff, whole4). The IR
run feeds each rail over every M9 pin, so the chip must reach each strap.

Hand-off views
--------------

``make views`` writes the views of the routed block into ``build/views``: the
GDS, an abstract LEF, Liberty timing models at the slow and fast corners, the
netlist, the SPEF and the functional constraints as written by the timer.
Each timing model is written in a session of its own, and without the
constraints' driving cells, so that the chip's own drivers apply.
