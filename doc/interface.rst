Tranas-U3A interface
====================

Tranas-U3A connects up to eight USB3 links (ENGINES) from the dock's internal hub to the USB4
transport layer. It is built with five engines, and as a derivative with eight. Each link belongs to one adapter engine. This note gives what
is seen at the ports and through the registers, with every number that a
testbench needs. Sizes and budgets are derived in the plan.

Parameters
----------

============ ======= ========== ===========================================
name         five    eight      meaning
             engines engines
============ ======= ========== ===========================================
ENGINES      5       8          adapter engines, 5 to 8
SCAN_CHAINS  42      60         scan chains (width of ``scan_in`` and
                                ``scan_out``)
RING_NODE    1       1          this block's node ID on the register ring
============ ======= ========== ===========================================

Each part takes its defaults from a package of its own (``u3a_size``), and
every other figure of this note holds for both.

Ports
-----

All data ports except the ring are on ``core_clk`` and are registered inside
the block. A transfer takes place at a rising edge where valid and ready are
both high. Valid, once raised, is held with its beat until the transfer.

=========================== === ===== ===========================================
port                        dir width meaning
=========================== === ===== ===========================================
core_clk                    in  1     core clock, 709 ps, or 667 ps in the
                                  1.5 GHz grade
ring_clk                    in  1     register ring clock, 5 ns, asynchronous
core_rst_n                  in  1     core reset, active low
ring_rst_n                  in  1     ring reset, active low
hub_in_valid                in  1     beat from the hub
hub_in_ready                out 1     block accepts a hub beat
hub_in_data                 in  128   beat payload
hub_in_adapter              in  3     adapter (engine) the beat belongs to
hub_in_sop                  in  1     first beat of a packet
hub_in_eop                  in  1     last beat of a packet
hub_in_bytes                in  4     valid bytes minus one, on the eop beat
hub_in_kind                 in  2     beat kind
hub_out_*                   out       the same fields toward the hub
hub_out_ready               in  1     hub accepts a beat
tunnel_in_valid             in  1     TLP beat from the transport layer
tunnel_in_ready             out 1     block accepts a tunnel beat
tunnel_in_data              in  128   beat payload
tunnel_in_sop               in  1     first beat of a TLP
tunnel_in_eop               in  1     last beat of a TLP
tunnel_in_bytes             in  4     valid bytes minus one, on the eop beat
tunnel_in_credit            out 8     one path credit returned per high cycle, bit = path
tunnel_out_*                out       the same fields toward the transport layer
tunnel_out_ready            in  1     transport layer accepts a beat
tunnel_out_credit           in  8     one path credit received per high cycle, bit = path
ring_in_valid               in  1     ring packet in, on ring_clk
ring_in_data                in  64    ring packet
ring_out_valid              out 1     ring packet out, on ring_clk
ring_out_data               out 64    ring packet
scan_in                     in  42    scan chain inputs
scan_out                    out 42    scan chain outputs
scan_en                     in  1     scan shift enable
test_mode                   in  1     scan test mode
=========================== === ===== ===========================================

Path ``e`` of the tunnel side belongs to engine ``e``. Credit bits and adapter
IDs at or above ENGINES are ignored on input and held at zero on output.
The block never reads ``hub_in_sop`` or ``tunnel_in_bytes``, because a hub
packet ends at its ``eop`` and a TLP starts at its ``sop``. Both are driven on
output.

Hub side
--------

Beat kinds
~~~~~~~~~~

==== ============ ==============================================================
kind name         content
==== ============ ==============================================================
0    header       one header packet, ``sop`` = ``eop`` = 1, ``bytes`` = 15
1    data         a beat of a data packet payload (DPP)
2    link command one or two link commands, ``sop`` = ``eop`` = 1
3    reserved     discarded by the block, never sent by it
==== ============ ==============================================================

Beats of different adapters may alternate in any order. The beats of one
adapter stay in order, and are processed in order by its engine. A link command
beat may fall between two data beats of the same adapter.

Header packet
~~~~~~~~~~~~~

============= =================================================================
bits          field
============= =================================================================
[4:0]         packet type: 0x00 LMP, 0x04 TP, 0x08 DP, 0x0C ITP
[47:32]       data length in bytes, DP headers only, 0 to 1,024 by the protocol
[95:0]        the 12-byte header, carried unchanged through the tunnel
[111:96]      CRC-16 over bits [95:0]
[115:112]     header sequence number (HSEQ), link control word bit [3:0]
[122:116]     reserved, sent as zero, not checked
[127:123]     CRC-5 over the link control word bits [10:0] (data [122:112])
============= =================================================================

A DP header uses a type-1 header credit, and every other type uses a type-2
credit. A DP header with a length above zero is followed by its DPP.

The data length is one 16-bit field, bits [47:32], wherever the block reads
it: on ``hub_in``, in a header TLP from ``tunnel_in`` (bits [79:64] of its
beat) and inside the engines. A length above 1,024 is outside the protocol.
The block still accepts such a header on either side and drops it with its
payload, so that no packet of another length reaches the far side and no
engine writes outside its own buffer space. The USB 3.2 link layer
acknowledges a header on its CRC-16 and CRC-5 alone and leaves errors in the
payload to the protocol layer, so the drop happens after the link check
(see Receiving from the hub and Tunnel-in handling).

Data packet payload
~~~~~~~~~~~~~~~~~~~

Payload byte ``i`` sits in payload beat ``i / 16`` at bits ``[8*(i%16)+7 :
8*(i%16)]``. A payload of ``L`` bytes takes ``ceil(L/16)`` beats, and the
unused bytes of its last beat are zero. One more beat carries the CRC-32 in
bits [31:0], with ``eop`` = 1 and ``bytes`` = 3. The CRC-32 covers every bit of
the payload beats, padding included. ``sop`` marks the first payload beat,
``bytes`` is 15 on the other beats. A maximum packet is 64 payload beats and one
CRC beat.

Link commands
~~~~~~~~~~~~~

A link command beat holds one command in bits [15:0] (``bytes`` = 7) or two, the
second in bits [79:64] (``bytes`` = 15). All other bits are zero. A command word
is laid out as:

========= ==================================================================
bits      field
========= ==================================================================
[3:0]     argument: HSEQ for LGOOD, credit type (1 or 2) for LCRD
[7:4]     code: 1 LGOOD, 2 LBAD, 3 LCRD, 4 LRTY
[10:8]    zero
[15:11]   CRC-5 over bits [10:0]
========= ==================================================================

A command with a bad CRC-5, an unknown code or an LCRD of another type is
discarded and counted as a link error. The block sends one command per beat.

CRC definitions
~~~~~~~~~~~~~~~

Every CRC of the block is computed by the same serial rule, with data bits
taken from the lowest index upward:

.. code-block:: python

   def crc(bits, width, poly, init, xorout):
       reg = init
       for bit in bits:
           feedback = ((reg >> (width - 1)) & 1) ^ bit
           reg = (reg << 1) & ((1 << width) - 1)
           if feedback:
               reg ^= poly
       return reg ^ xorout

====== ===== ============ ============ ============ ===========================
name   width poly         init         xorout       covers
====== ===== ============ ============ ============ ===========================
CRC-16 16    0x100B       0xFFFF       0xFFFF       header bits [95:0]
CRC-5  5     0x05         0x1F         0x1F         command or LCW bits [10:0]
CRC-32 32    0x04C11DB7   0xFFFFFFFF   0xFFFFFFFF   all payload beats, 128 bits each
HEC    8     0x07         0x00         0x00         TLP header bits [31:8]
====== ===== ============ ============ ============ ===========================

Receiving from the hub
~~~~~~~~~~~~~~~~~~~~~~

Each engine keeps an expected sequence number, zero after reset, and a flag
that says it waits for LRTY. A header beat for engine ``e`` is handled so:

#. While the engine waits for LRTY, the header is discarded with no reply.
#. A header with good CRCs whose HSEQ is 1 to 8 behind the expected one is a
   resent copy of one already accepted. It is answered with LGOOD of its HSEQ
   and discarded, since its first LGOOD may have been lost.
#. A bad CRC-16 or CRC-5, or any other HSEQ than the expected one, is answered
   with LBAD (argument zero). The header is discarded, the error counter counts
   it, and the engine waits for LRTY.
#. Otherwise the engine answers LGOOD with the header's HSEQ and advances the
   expected sequence number modulo 16. It forwards the header, unless it is
   a DP header with a length above 1,024 (an oversize header). An oversize
   header is dropped, its DPP is discarded up to its ``eop`` whatever its
   length, its type-1 credit is returned at once with an LCRD, and the error
   counter counts it as a header error.

A resent copy of an oversize header (rule 2) is answered and discarded like
any other copy, and returns no credit, since its first copy did. An LRTY from
the hub clears the wait, and an LRTY that arrives while the engine does not
wait is ignored. Data beats that no header announced are discarded, and each
such beat counts as a link error. So do the data beats after a discarded
header, unless that header had a bad CRC-16 or was a DP header with a length
above zero. Then they are discarded up to their ``eop`` and not counted. A
command word whose bits [10:8] are not zero counts as a bad command, and the
second slot of a command beat is read only when ``bytes`` is 15.

Each engine's answers, LGOOD and LBAD, wait for ``hub_out`` in a queue of 16
and leave in the order of their verdicts. A hub that gets no answer resends
its unacknowledged headers at each expiry of its retry timer, so behind a long
``hub_out`` stall the answers to copies would pile up without bound. An answer
to a resent copy is therefore dropped while another answer of the engine waits
to be chosen for ``hub_out``, and an LBAD is dropped while another LBAD of the
engine waits. The first answer to each accepted header is kept, and so is each
LBAD that meets no waiting LBAD. With at most 8 headers unacknowledged by the
hub the queue never fills, and an answer that finds it full is dropped.

Every hub beat for an engine passes its ingress queue of 16 beats on the way
to the receive buffer, and waits there while the buffer is read for
``tunnel_out``. A queue grows only in cycles when a hub beat arrives for the
engine while its buffer is being read for a data TLP. An engine whose queue
holds beats starts no data TLP, and a TLP's reads are 16, so a queue never
holds more than 16 beats. ``hub_in_ready`` does not depend on the queues. It
is high in every cycle once the ports have opened after reset and low only
around a core reset (see Resets), and a beat offered while it is low is not
transferred and stays on the port.

The CRC-32 of a forwarded payload is checked at its CRC beat. A mismatch does
not stop the packet. Its last TLP carries the bad verdict, and the error counter
counts it.

A forwarded packet is cut into TLPs by its header's length, and its payload
is written into the 64 beats that its type-1 credit reserves. A DPP whose
length differs from its header's is not detected. Its packet still leaves
with the header's length and the verdict of its CRC-32, but its payload bytes
are undefined. A DPP longer than 64 payload beats writes its later beats over
the start of its own 64 beats, never over another packet's.

Header credits toward the hub
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After reset each engine sends four LCRD of type 1 and four of type 2. A type-2
credit is returned with an LCRD once its header has left on ``tunnel_out``.
A type-1 credit stands for a header slot and a reservation of 64 beats (a
maximum payload) in the receive data buffer, so four type-1 credits reserve the
whole buffer. It is returned once the header and the last TLP of its payload
have left on ``tunnel_out``, or once the header has left for a DP header of
length zero. The credit of an oversize header is owed from the third cycle
after the header and leaves as the next LCRD of its engine, after those
already chosen for ``hub_out`` (see Hub-out order) and at most one LCRD that
the engine already holds ready for ``hub_out``. The hub must hold a credit
of the matching type for each new header it sends. A header sent without one
is outside the protocol.

Transmitting to the hub
~~~~~~~~~~~~~~~~~~~~~~~

Each engine holds a count of header credits of each type, zero after reset,
raised by each LCRD from the hub. The hub may hold at most seven credits of
each type unspent on an engine, and more is outside the protocol, because the
count is three bits wide. The block itself gives four of each. A new header
takes one credit of its type and the next transmit sequence number, which
starts at zero and wraps at 16. The engine fills in HSEQ, the reserved bits as
zero, CRC-5 and CRC-16, and stores the header in its retry buffer. A DP header
with a length above zero is followed by its DPP, and the CRC-32 beat follows
the last payload beat. A payload that arrived with a bad verdict is sent with
its CRC-32 inverted.

A header stays in the retry buffer until the hub acknowledges it. The hub
acknowledges headers in order:

* LGOOD whose HSEQ equals that of the oldest unacknowledged header frees that
  header. Any other LGOOD is discarded and counted as a link error.
* LBAD starts a retry. So does the retry timer, which counts core cycles
  while a header is unacknowledged, restarts at each accepted LGOOD, and expires
  once its count reaches RETRY_TIMEOUT, so a value written below the count
  already reached expires at once.
* In a retry the engine sends LRTY, then every unacknowledged header again in
  its order with its HSEQ, each DP header with its DPP and CRC-32 beat, all
  exactly as sent the first time. The DPP of a resent DP header is read again
  from the transmit buffer, where it is whole, since the LRTY waited for the
  DPP in progress. New headers follow the retried ones. An LBAD
  while nothing is unacknowledged is discarded and counted.
* An LBAD or a timer expiry during a retry starts it again at the oldest
  unacknowledged header, with a new LRTY.
* A beat once presented on ``hub_out`` stays until it is transferred, even if
  its header is acknowledged meanwhile. LRTY never falls between a header and
  its DPP, so a packet already started is finished before the LRTY, which may
  then wait for the rest of the payload from the tunnel.
* At most 8 headers are unacknowledged. A header waits while 8 are, whatever
  credits the engine holds, so that a sequence number is never used twice.
* A header leaves once its header TLP has arrived from the tunnel and its
  whole packet lies within the 64 units (see Path credits) that start at the
  oldest unit not yet freed. Each payload beat follows once its data TLP beat has arrived, so a DPP can pause
  on ``hub_out`` between data TLPs, and the engine's later beats wait behind
  it. The CRC-32 beat follows the last payload beat, after the last TLP's PDF
  has given its verdict.
* The retry timer runs only while a sent header is unacknowledged, and is held
  at zero from an LBAD or an expiry until the resend has ended.

With ``hub_out_ready`` high and ``hub_out`` otherwise idle, the LRTY of an
expiry is transferred this many cycles after the event that last started the
timer:

=============================================== ===========================
timer started by                                LRTY after
=============================================== ===========================
transfer of a header sent while no other is     RETRY_TIMEOUT + 4
unacknowledged, or of the last header of a
resend that ends with a header
transfer of the CRC-32 beat that ends a resend  RETRY_TIMEOUT
transfer on ``hub_in`` of an accepted LGOOD     RETRY_TIMEOUT + 8 or 9
that leaves headers unacknowledged
=============================================== ===========================

A link command lost to a bad CRC-5 is not recovered. A lost LCRD leaves the
engine with one credit fewer until the next core reset, and a lost LGOOD is
recovered by the retry timer and the rule for resent copies.

Hub-out order
~~~~~~~~~~~~~

``hub_out`` carries one beat a cycle, chosen in this order:

#. LGOOD and LBAD, round robin over engines.
#. LCRD and LRTY, round robin over engines.
#. Header and data beats, round robin over engines by beat.

An engine's own beats leave in its order. Link commands may fall between the
data beats of a packet.

Tunnel side
-----------

TLP format
~~~~~~~~~~

A TLP is a 4-byte header, then its payload. The TLP header sits in bits [31:0]
of the first beat:

======== ======================================================================
bits     field
======== ======================================================================
[7:0]    HEC over bits [31:8]
[15:8]   payload length in bytes, 1 to 255, with 0 meaning 256
[26:16]  HopID
[27]     zero
[31:28]  PDF: 1 header, 2 data with more to follow, 3 last data with good CRC,
         4 last data with bad CRC
======== ======================================================================

A header TLP is one beat with the 12-byte header packet in bits [127:32] and a
length of 12. A data TLP carries up to 256 payload bytes, so its first beat has
the TLP header alone and zeros above it, and its payload follows in
``ceil(length/16)`` beats laid out as on the hub side. The CRC-16, the link
control word and the CRC-32 do not cross the tunnel, since the far adapter
regenerates them. ``sop`` marks the first beat, ``eop`` the last, and ``bytes``
gives the valid bytes of the eop beat minus one.

A payload of ``L`` bytes is cut into TLPs of 256 bytes, the last one holding
what is left, so a maximum packet becomes one header TLP and four data TLPs of
17 beats. An engine sends its TLPs in the order in which their packets arrived,
header TLP first. A non-last data TLP is sent once its whole payload is in the
buffer. The last one also waits for the CRC-32 check of its packet.

Path credits
~~~~~~~~~~~~

Credits count 64-byte units of the receiver's buffer. A TLP costs

====================== =============================
TLP                    credits
====================== =============================
header TLP             1
data TLP of n bytes    ``max(1, ceil(n/64))``, 4 for 256 bytes
reserved PDF, n bytes  as a data TLP of n bytes
bad HEC, b beats       1 for one beat, else
                       ``max(1, ceil((b-1)/4))``
====================== =============================

A maximum packet costs 17 credits. Both sides hold zero credits after reset.
The block sends no TLP on path ``e`` without enough credits for it. Each cycle
with ``tunnel_out_credit[e]`` high adds one credit to path ``e``. The block
counts them in 10 bits, so the transport layer may give a path at most 1,023
credits unspent. The block
returns its own credits on ``tunnel_in_credit``, one per cycle and path. A
credit is a unit of four buffer beats, and the unit is freed and its credit
returned once the unit's beats have been read for ``hub_out`` and the header of their packet has been
acknowledged by the hub. The units of a TLP are returned in order, so with
LGOOD prompt a data TLP's credits come back within a few cycles of its last
beat leaving the buffer. The engine reads up to eight beats ahead of the
``hub_out`` port, two in the engine and six in the hub-out queue, skid and
port register. A unit can therefore count as read while ``hub_out_ready``
holds all of its beats back, and a packet's last unit is freed once its CRC-32
beat has been built inside the block, before that beat is transferred. The
credit of a header TLP returns once the header has been read and acknowledged.
The units of a packet that lost a data TLP on the way, the lost TLP's units
included, are freed and returned in the same way. A lost TLP outside an open
packet, and a lost header TLP, returns its credits at once. The credits of a
TLP in doubt come back only with the open packet that it belonged to (see
Tunnel-in handling).

Initial credits are pulses without a handshake, so each side sends them only
after it has seen the other side's ready. The block sends its 64 initial
credits per path in 64 consecutive cycles, starting once it has sampled
``tunnel_out_ready`` high after its reset. The transport layer sends its own
once it has sampled ``tunnel_in_ready`` high. ``tunnel_in_ready`` rises after
reset without waiting for credits, and ``tunnel_out_credit`` is not counted
while the block is in reset.

Tunnel-out arbitration
~~~~~~~~~~~~~~~~~~~~~~

TLPs are sent whole and one at a time. At each pick the arbiter takes a
header TLP if any engine has one at the head of its list, round robin over
those engines, else a data TLP, round robin over engines. An engine is passed
over while its path lacks the TLP's credits, and in the cycle after its own
grant. An engine whose ingress queue holds hub beats is not granted a data TLP
until that queue is empty.

An engine's next header reaches the head of its list one cycle after the grant
of the engine's previous TLP when it waits in the engine's five-entry header
queue, and six cycles after it when it waits in the header memory. The memory
is read only once the queue is empty, and the queue writes each header into
the memory in two cycles, so headers that arrive around the grant can hold
the next one back until 20 cycles after the grant. A header TLP that follows a
TLP of its own engine can therefore wait behind the data TLPs of other engines
granted in those cycles, up to eight when they are short (nine at eight
engines).

The arbiter grants while a maximum TLP still fits in its 22-beat skid and port
register, so it picks ahead during a ``tunnel_out_ready`` stall. The TLPs
picked then leave before a header TLP that becomes ready later.

TLPs of different engines follow each other with no idle cycle while
``tunnel_out_ready`` is high and an eligible TLP waits. An engine requests its
next data TLP only once its previous TLP has streamed out and its prefetch has
refilled, so the data TLPs of one engine alone leave with five idle cycles
between them.

Tunnel-in handling
~~~~~~~~~~~~~~~~~~

A TLP is routed to the engine whose ingress HopID equals its HopID. A TLP with a
bad HEC, a HopID that no engine has or a reserved PDF is discarded and counted
in TUNNEL_DROPS. A header TLP whose header is a DP header with a length above
1,024 is handled as one with a reserved PDF. A header TLP is one beat, and a
dropped TLP of any kind ends at its ``eop``. A TLP with a known HopID and a
reserved PDF, or with such a header, still has its credits returned. A data
TLP with a good HEC that no open packet of its path awaits, such as one whose
header TLP was dropped for a bad HEC, is discarded uncounted and its credits
are returned. The data TLPs that follow a dropped oversize header are
discarded in this way, whatever lengths they carry. A header TLP arrives
only after the last data TLP of the packet before it on its path, so an
oversize header TLP never meets an open packet.

A TLP with a bad HEC was damaged on the way. Its syndrome, the HEC of the
received bits [31:8] XOR the received HEC, locates any single-bit error in the
32 header bits, because each such error gives a syndrome of its own and no
error of two bits gives zero or one of those 32 syndromes. For a located error
the block takes the HopID and length with that bit flipped back, and charges
the TLP to the path of the engine that this HopID names, or to none if no
engine has it. For an enabled engine the TLP's beats give its kind and cost. A
TLP of one beat is taken as a header TLP, and a longer one as a data TLP (see
Path credits). A disabled engine returns the credits that the corrected length
gives, as for its other TLPs.

A data TLP lost in this way inside an open packet keeps its place in the
buffer. The packet's later data TLPs land in their own units, and the packet
leaves on ``hub_out`` whole, with its header's length and with its CRC-32
inverted, as for a bad verdict. The payload bytes of the lost TLP are
undefined. A packet whose lost TLP was its last ends when that TLP has been
seen. A header TLP, or a lost TLP of one beat, that arrives while a packet of
its path is open ends that packet in the same way first, since the packet's
last data TLP was lost. So does a last data TLP that does not start where its
header's length puts it.

A TLP whose syndrome locates no single-bit error, such as one with two bits in
error, is in doubt. It is charged to no path, and none of its beats reaches an
engine. A data TLP in doubt leaves its packet short. The packet ends as one
that lost a data TLP (above) when its last data TLP arrives out of place or
the next header TLP of its path arrives, and its units are returned as usual,
those of the TLP in doubt included. Its payload from the TLP in doubt on is
undefined. The credits of a header TLP in doubt, and of a data TLP in doubt
outside an open packet, are not returned, so the far side of the path holds
that many fewer until a core reset or until the engine is disabled and enabled
again. The data TLPs behind a header TLP in doubt are discarded with their
credits returned, as above, unless a packet of their path is still open
because its last data TLP was in doubt too. That packet then takes them, and
their credits are not returned. It ends with a good verdict if the last of
them starts where its header's length puts it, so two TLPs in doubt on one
path can give a packet a wrong payload with a good CRC-32. An error of three
or more bits can be located wrongly and charge another path.

The far adapter cuts each packet into data TLPs by its header's length, so
the data TLPs of a packet with a length of 1,024 or less add up to that
length. A packet whose data TLPs add up to more is outside the protocol, and
its engine's buffer and path credits are then undefined until a core reset or
until the engine is disabled and enabled again. Other engines are not
affected. ``tunnel_in_ready`` is high whenever the block is out of
reset, because the path credits guarantee buffer space. A TLP sent without
credits is outside the protocol.

Latency
-------

Latency is counted in core cycles from the edge at which a beat is transferred
on one port to the edge at which the resulting beat is transferred on another.

===================================== ======== ================================
from, to                              cycles   given
===================================== ======== ================================
header at hub_in, its header TLP at   7        path credit, empty TLP list,
tunnel_out                                     tunnel_out free, ready high
header at hub_in, its LGOOD or LBAD   4        hub_out idle, ready high, no
at hub_out                                     other acknowledge waiting
===================================== ======== ================================

The specification bounds them at 9 and 7 cycles. The 4 cycles hold from an
idle ``hub_out``. Once ``hub_out_ready`` has been low, an LGOOD can also wait
behind up to three beats that were chosen before it, for as long as
``hub_out`` stays busy. Under load a header also waits
for the TLP in progress (at most 17 beats) and for the header TLPs of other
engines that wait (at most 7 beats).

Register ring
-------------

Ring packets
~~~~~~~~~~~~

The ring carries one 64-bit packet per ``ring_clk`` cycle with
``ring_in_valid`` high. There is no back-pressure.

======== ====================================================================
bits     field
======== ====================================================================
[63:62]  op: 0 read request, 1 write request, 2 response, 3 reserved
[61:57]  node ID
[56]     status of a response: 0 OK, 1 error
[55:48]  tag, returned unchanged in the response
[47:32]  register byte address
[31:0]   write data, or read data in a response
======== ====================================================================

The node passes every packet that is not a request to RING_NODE on to
``ring_out`` one ring cycle later, unchanged. A request to RING_NODE is taken
off the ring (``ring_out_valid`` is low in its slot) and answered later by a
response with the same node ID, tag and address. The response goes into the
first cycle in which no packet is to be passed on.

The node serves one request at a time. A request to RING_NODE that arrives
while one is being served is answered at once in its own slot with error
status and zero data. This includes a request that arrives in the cycle in
which the waiting response would leave, and that response then takes the next
free cycle. A request is also answered with error status when it
addresses no register, writes a read-only register, is refused (see below),
or finds the core in reset. Read data of an errored response is zero, and so
is the data of a write response. A response with OK status always carries the
register's true value. On an idle ring a response leaves 10 ring cycles after
its request arrived, counted as for a packet passed on, which leaves after
one. Addresses that are not a multiple of 4, addresses of
0x100 and above, and the per-engine registers of engines at or above ENGINES
address no register.

Registers
~~~~~~~~~

All registers are 32 bits on ``core_clk``. Bits not listed read zero and ignore
writes. ``e`` is the engine number.

============== =============== ===== ============ ================================
address        name            type  reset        fields
============== =============== ===== ============ ================================
0x000          ID              RO    0x55330000   [7:0] ENGINES
                                     + ENGINES
0x004          ENABLE          RW    all engines  [e] engine e enabled
0x008          BIST_CONTROL    RW    0            [0] select, [1] start (reads 0)
0x00C          BIST_STATUS     RO    0            [0] running, [1] done, [2] fail
0x010          RETRY_TIMEOUT   RW    4096         [15:0] cycles, at least 16
0x014          TUNNEL_DROPS    RW    0            [15:0] discarded tunnel TLPs
0x040 + 4e     HOPID           RW    see below    [10:0] egress, [26:16] ingress
0x080 + 4e     BIST_RESULT     RO    0            [5:0] fail per macro, [8] done
0x0C0 + 4e     ERRORS          RW    0            [7:0] header errors,
                                                  [15:8] bad payloads,
                                                  [23:16] link errors
============== =============== ===== ============ ================================

Header errors count each header answered with LBAD and each oversize header
accepted under rule 4 of Receiving from the hub, not its resent copies and
not one discarded while the engine waits for LRTY. TUNNEL_DROPS counts
the TLPs dropped for a bad HEC, an unknown HopID, a reserved PDF or an
oversize header, whatever the state of their engine. The other TLPs that a
disabled engine discards are not counted. An engine's ERRORS keeps its value
across disable and enable, and only ``core_rst_n`` clears it.
A HOPID write applies to the TLPs that begin after it, and is made only while
no packet of the engine is in flight. The egress HopID is taken at each TLP's
grant and the ingress HopID at each TLP's first beat, so a write during a
packet splits it between the two values.
HOPID of engine ``e`` resets to egress and ingress ``16 + e``. The fail bits of
BIST_RESULT are, from bit 0: ``rx_lo``, ``rx_hi``, ``tx_lo``, ``tx_hi``,
``rx_hdr``, ``retry_hdr``. Counters saturate at all ones. A RETRY_TIMEOUT write
below 16 loads 16.

Engine enable
~~~~~~~~~~~~~

A disabled engine is held in reset. It discards hub beats and tunnel TLPs that
are addressed to it, returning the TLPs' credits, and sends nothing. When it is
enabled again it starts as after a core reset, initial credits included, so an
engine is disabled only together with its link and path, as for a core reset.
An enabled engine leaves reset two core cycles after its ENABLE bit is
written, before the response to the write leaves the ring node.

No beat of adapter ``e`` and no TLP of engine ``e`` starts on a port later
than the second core cycle after the write that clears bit ``e``. Beats and
TLPs of the engine that were chosen or granted before, and still wait inside
the block, are dropped. Two exceptions follow from the ports' rules:

* A beat of adapter ``e`` that is on ``hub_out`` stays there until it is
  transferred. It belongs to the old session, so the hub takes it before it
  restarts its link of adapter ``e``. Once the write's response has left the
  ring node, no other beat of the old session is left.
* A TLP whose first beat is on ``tunnel_out`` is finished whole, with its own
  payload, and the engine's receive path stays out of reset until the TLP has
  left its buffer. The transport layer takes the rest of that TLP before it
  restarts the path of engine ``e``.

Path credits still owed for TLPs that the engine discarded while disabled are
not sent once it is enabled again. The new session thus starts with exactly
four LCRD of each type, 64 path credits, HSEQ zero on both sides and nothing
of the old session.

BIST
~~~~

BIST tests all macros of every engine at the core clock with March C- and two
data backgrounds (all zeros and 0x5555...). A run is started by writing
BIST_CONTROL with select and start set, which clears BIST_STATUS.done and
fail and every BIST_RESULT. BIST_STATUS then shows running until
every engine is done, about 5,130 core cycles. BIST_STATUS.done and fail are
set when the whole run completes, and fail is the OR of every engine's fail
bits. Each engine's BIST_RESULT gives a fail bit per macro and its done bit.
BIST is reset by ``core_rst_n`` alone, not by an engine's enable. It overwrites
the data buffers and the retry headers.

Requests that meet
~~~~~~~~~~~~~~~~~~

=============================================== ===============================
case                                            outcome
=============================================== ===============================
BIST_CONTROL write with select or start set     refused with error status, no
while any ENABLE bit is set                     change
BIST_CONTROL write while BIST is running        refused with error status, no
                                                change
BIST_CONTROL write with start but not select    select stays clear, no run
ENABLE write that sets a bit while BIST_CONTROL refused with error status, no
select is set or BIST is running                change
ring write to a counter in the cycle the core   the written value wins
counts an event
beats of several adapters on hub_in             any interleaving, each engine
                                                in its own order
LGOOD, LCRD and packet beats due together on    LGOOD and LBAD, then LCRD and
hub_out                                         LRTY, then packet beats
header and data TLPs due together at the        header TLP first, then round
tunnel arbiter                                  robin
two ring requests to RING_NODE in flight        the second is answered with
                                                error status
ENABLE write that clears bit e while beats or   dropped, but for a beat on
TLPs of engine e wait inside the block          hub_out and the rest of a TLP
                                                whose first beat is on
                                                tunnel_out
resent copy of a header while an answer of its  copy discarded unanswered
engine waits for hub_out
=============================================== ===============================

Resets
------

Each reset pin is asynchronous at the pin and synchronized inside the block
into both clock domains. Each must be held low for at least 8 ``ring_clk``
cycles (40 ns). Both may be asserted and released in any order.

``core_rst_n`` is the adapter's reset. Integration asserts it together with the
hub port's link reset and the transport layer's reset of its paths,
because sequence numbers and both kinds of credit restart from their initial
values on both sides. From 4 core cycles after it falls, ``hub_in_ready``,
``tunnel_in_ready``, ``hub_out_valid``, ``tunnel_out_valid`` and
``tunnel_in_credit`` are low. After it rises, ``hub_in_ready`` and
``tunnel_in_ready`` rise at the fifth ``core_clk`` edge, so the first beat is
taken at the sixth. The initial LCRDs follow at the sixth edge and, with
``tunnel_out_ready`` high, the initial path credits at the seventh. Ring
accesses to core registers end with error status from 3 ring cycles after it
falls until 3 ring cycles after it rises. Every core register returns to its
reset value. The synchronizers are plain flops, so the first two edges after a
pin falls are not yet in reset, and a reset shorter than the minimum can
replay a ring access.

``ring_rst_n`` clears the ring node only. Core traffic goes on and
``ring_out_valid`` is low from the third ``ring_clk`` edge after it falls until
it has been high for 2 ring cycles. A ring access in flight when either
reset falls ends with error status or is lost, and never returns a cleared
value with OK status.

Modes
-----

====== ============ =========== ================================================
mode   core_clk     ring_clk    inputs held
====== ============ =========== ================================================
func   709 ps       5 ns        test_mode 0, scan_en 0, BIST select 0
bist   709 ps       5 ns        test_mode 0, scan_en 0, BIST select 1
shift  10 ns        10 ns       test_mode 1, scan_en 1
====== ============ =========== ================================================

The 1.5 GHz grade runs ``core_clk`` at 667 ps in func and bist. Every
behaviour above is counted in cycles and is the same at both grades.

In test mode the synchronized resets follow the reset pins directly, so scan
controls them. While ``scan_en`` is high the macros are not accessed.
