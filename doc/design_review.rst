Tranas-U3A design review
========================

The plan was reviewed before any design work by working concrete cases through
it: ordinary traffic, limits, errors and mode changes, and the budgets. Each
finding below came with a failing case, and the plan was changed as stated.
The cases were worked on the eight-engine plan, and the fixes and coverage are
given for the five-engine build. Testbench runs are named by their ``+test``
value, flow runs by the stage or run name that reports the figure, and models
by their run name. A status says whether the covering test or run passes,
misses, or has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 27 22 11

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Writes win the single-port receive buffer, so a four-beat prefetch
       loses almost a beat per TLP while one engine drains a backlog and runs
       dry in the fifth TLP. A 65-beat hub burst to the adapter during its
       TLP leaves no read cycle at all, and the gather then carries a zero beat
       or two tiles' beats.
     - high
     - The reads of a granted TLP win the port. A TLP requests only when its
       whole payload is in the buffer. Hub beats wait in a 22-beat ingress
       queue (16 reads plus 6 beats of registered-ready slack), and
       ``hub_in_ready`` falls only when a queue holds more than 16 beats. The
       two idle cycles first planned were replaced by the rule of P2, under
       which a queue never holds more than 16 beats, so ``hub_in_ready`` stays
       high outside a reset.
     - flow: one engine's backlog released while its hub input runs at one
       beat in nine, and maximum packets back to back to one adapter. The
       scoreboard checks that every TLP is contiguous and exact.
       ready_low: three bursts of maximum packets to one adapter into its own
       TLP reads, with ``tunnel_out`` free, toggled and short of credits.
     - passes. ready_low first required ``hub_in_ready`` to fall and failed
       (queue at most 16 beats, by a probe in a copy of the RTL), and the
       interface was corrected.
   * - R2
     - The header and first three TLPs (768 bytes) leave before the CRC-32
       beat arrives 585 cycles after the header. No TLP field carried the
       result, and the far adapter regenerates the CRC-32, so a bad payload
       reached the far port as good data.
     - high
     - A packet's last TLP waits for the check, at most one hub beat, and
       carries the verdict in its PDF (3 good, 4 bad). The far adapter ends a
       payload marked bad with a bad end.
     - errors: a flipped payload bit and a flipped CRC-32 from the hub, and a
       payload marked bad from the tunnel. Model variant early_verdict.
     - passes, variant fails as it must
   * - R3
     - With path credits short, a data header and two of its data TLPs leave,
       then a header-only packet takes the empty-queue bypass and leaves ahead
       of the first packet's last two TLPs.
     - high
     - One in-order list of outgoing packets per engine, and only its head
       requests. The bypass applies only to an empty list.
     - retry_receive, and its variant bypass_ignores_list. flow: 9 credits
       on a path with a maximum packet and a header-only packet waiting.
     - passes
   * - R4
     - At 94% load a header nearly always arrives during another engine's
       17-beat TLP and reaches ``tunnel_out`` after 23 cycles, or up to 119
       with round robin over waiting data.
     - high
     - The transport layer takes whole TLPs, so a header can enter only
       between them. Header TLPs win at every TLP boundary. The 9-cycle bound
       is the pipeline's own on a free ``tunnel_out`` (7 cycles by design),
       and the loaded wait of at most 17 beats plus one header TLP per other
       engine is specified as well (28 cycles at five engines).
     - latency: free-bus figure against the bound. workload: loaded maximum
       against 31, the eight-engine bound.
     - passes, 7 and 19 cycles
   * - R5
     - Credits counted in TLPs reserve 256 bytes each, so 190 beats of buffer
       back only 11 credits, 77% of the rate needed over a 1.2 us round trip.
     - high
     - Credits count 64-byte units, 64 to a 4 KB buffer. At 20 Gb/s a 1.2 us
       round trip keeps 50 credits in flight, and the rest must cover what
       the receiving block holds.
     - credit_delay, with a transport layer that returns and counts credits
       1.2 us late, measuring every engine's rate both ways.
     - passes, 20.00 Gb/s on every engine both ways since the transmit path
       cuts through (see C2). The store-and-forward path reached 17.56 Gb/s
       tunnel to hub, because it held about 20 credits, more than the 14 left
   * - R6
     - The block restarts sequence numbers and credits at a core reset while
       its neighbors keep theirs. An idle path holding all its credits
       deadlocks, and a busy one loses credits at every reset.
     - medium
     - ``core_rst_n`` is the adapter's reset. Integration asserts it with the
       hub port's link reset and the transport layer's path reset, and the
       testbench's neighbor models follow that rule. Model variant
       reset_alone.
     - resets: ``core_rst_n`` alone at its minimum length, idle and in
       mid-traffic, with credit conservation and progress checks.
     - passes
   * - R7
     - The core half loads read data and raises its acknowledge, a core reset
       clears both, and the ring half, which sees the reset two or three ring
       cycles later, takes the cleared data as valid. A BIST result then
       reads as a pass.
     - high
     - Only the crossing's request, acknowledge and state flops reset, and
       its data registers do not.
     - resets, which now holds the sweep: ``core_rst_n`` swept over every
       core-cycle offset of a ring read, accepting only true data with OK or
       an error.
     - passes, 65 OK, 18 error, 0 lost
   * - R8
     - Every flop resets synchronously, and a clock gate whose enable comes
       from a reset flop gives no edge during reset. BIST state and prefetch
       counts stay unknown.
     - medium
     - Each wrapper gate's enable is ORed with its domain's synchronized
       reset. The gates that synthesis infers take the flops' load condition,
       which includes the reset.
     - Four-state simulation from all unknown, each reset at its minimum
       length, checking every gated flop.
     - passes in CI for each reset: no control output unknown, 80 gated
       flop checks on the RTL and 800 on the routed netlist
   * - R9
     - One ``hub_out`` beat carries one adapter's link commands, and the plan
       counted one acknowledge a cycle, but an LGOOD and an LCRD for different
       adapters can fall due together.
     - medium
     - LGOOD and LBAD go first, then LCRD and LRTY, then packet beats.
     - latency: headers to several adapters back to back. flow:
       acknowledges queued behind ``hub_out_ready`` held low.
     - passes
   * - R10
     - Throughput was shown only for 1,024-byte packets. Shorter packets push
       the tunnel side past 100% (257 bytes: 110%), and LGOOD and LCRD take
       beats of their own on the hub buses.
     - medium
     - The target is measured at 1,024 bytes. The load table counts link
       commands as beats (at five engines hub 58.9%, tunnel 59.7%), and the
       plan tabulates the rate reached at each size.
     - workload at 1,024 bytes for the figure. sizes at 64, 256 and 512
       bytes, reporting theirs.
     - passes, 20.00 Gb/s. 64 bytes 17.92 against a bus bound of 18.0
   * - R11
     - A tile has about 1,200 um2 free after halos against at least 980 um2 of
       flops and CRC logic before control, BIST, clock and hold cells. Two
       tile rows and the spine overran the core height, and the cell area
       estimate was low.
     - medium
     - Each engine's logic may leave its tile for the spine and the columns
       beside it. The spine height and the outline follow synthesis
       (375.6 x 149.9 um core, 22.7 um spine).
     - placement_timing, reporting each engine's register area inside and
       outside its tile. The fill of each pin channel.
     - register area reported (21 to 27% inside), timing met. Channel fill
       not run yet
   * - R12
     - 3,536 macro inputs have a 50 ps hold check against a wire-only path, so
       each needs delay cells in narrow channels, and macro clocks hung on the
       tree after clock synthesis arrive unbalanced.
     - medium
     - Macro clock pins are tree sinks balanced with their wrapper registers.
       The input registers are skewed late by about a buffer or hold cells are
       budgeted for the 2,210 macro inputs of five engines, and the count is
       reported.
     - Routing run, hold at FF on the macro inputs, with hold cells per
       channel.
     - passes: macro clocks 10 to 59 ps ahead of their registers, 11 to 41
       hold cells a tile, worst macro-input hold +11.2 ps in the flow, and
       sign-off hold +6.7 ps (closure_signoff)
   * - R13
     - Liberty already gives each macro about 3.9 mW at a full clock, so
       adding 4.0 and 2.5 mW on top counts 356 mW for the macros, not 168 mW.
     - medium
     - The IR run counts Liberty's power first and tops each instance up to
       the specification's figure, never below it (119 mW for 30 macros).
     - IR run, with each macro instance's power listed.
     - 4.03 mW or more for each 256x64 and 3.92 mW for each 128x64
       (120.1 mW in all). The drop is 1.45% on VDD and 1.55% on VSS
       (closure_signoff)
   * - R14
     - A chain count fixed before synthesis breaks the 1,000-flop limit if
       the flops pass 31,000 on 31 core chains.
     - medium
     - The chain count follows synthesis at no more than 900 flops a chain.
       SCAN_CHAINS = 42 gives 41 core chains for up to 36,900 core flops,
       against 36,286 now.
     - Scan shift simulation through every chain, reporting each chain's
       length. placement_timing reports the stitched lengths.
     - passes in CI: 42 chains of 240 to 886 flops, each shifted through
       in simulation on the routed netlist
   * - R15
     - BIST started while traffic runs overwrites the data buffers and the
       unacknowledged retry headers.
     - medium
     - BIST starts only while every engine is disabled. Otherwise the start
       is refused with error status.
     - bist: a start requested with an engine enabled.
     - passes

Further cases
-------------

These were found later by reading the plan, and the specification was changed
for each.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 27 22 11

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - P1
     - Initial path credits are bare pulses. If the transport layer leaves
       reset after the block, the block's initial credits arrive while it
       cannot count them, and that direction never starts. The same happens
       the other way round.
     - high
     - Each side sends its initial credits only after it has sampled the
       other side's ready high, and ``tunnel_out_credit`` is not counted
       while the block is in reset.
     - resets: the transport layer released with the core reset pin, which
       is before the block's own reset ends, and 3 and 70 cycles after it.
     - passes
   * - P2
     - The hub sends 66-beat bursts to one engine after another. A TLP granted
       to the engine whose burst is arriving blocks its single-port buffer,
       the ingress queue fills and ``hub_in_ready`` stalls every engine, which
       then fall below 20 Gb/s.
     - medium
     - An engine is not granted a data TLP while its ingress queue holds a
       beat.
     - flow: whole maximum packets to the engines in turn at 20 Gb/s each.
       The run checks delivery but reports no rate.
     - passes
   * - P3
     - Type-1 header credits were advertised against free buffer space
       without reserving it, so several credits could promise the same beats
       and their payloads overrun the buffer.
     - high
     - Each outstanding type-1 credit reserves a maximum payload of 64
       beats, and four fill the buffer. Type-2 credits need no buffer space.
     - flow: tunnel credits withheld while the hub sends at its credits, with
       no overrun and no lost beat.
     - passes
   * - P4
     - The credit cost of a TLP was not defined for the header TLP or for the
       TLP header's own bytes, so the sender and the receiver could count a
       TLP differently and leak or overrun credits.
     - high
     - A header TLP costs 1 credit and a data TLP ``max(1, ceil(n/64))``,
       with n the payload bytes and the TLP header excluded, for spending
       and returning alike.
     - workload and flow: credit conservation on every path.
     - passes

Model counterexamples
---------------------

The link message model found these in the rules as first written. Both held
for the plan, and the specification was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 27 22 11

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - M1
     - An LGOOD is lost to a bad CRC-5. The transmitter's timer expires and it
       resends the header, which the receiver has already accepted. The HSEQ
       is not the expected one, so the receiver answers LBAD and waits for
       LRTY, the transmitter resends the same header, and the link livelocks.
     - high
     - A header with good CRCs whose HSEQ is 1 to 8 behind the expected one
       is a resent copy. It is answered with LGOOD of its HSEQ and dropped.
     - errors: the hub resends copies of headers it has acknowledged, and
       ignores a header of the block so that the retry timer resends it.
       link_messages, and its variant spec_duplicate.
     - passes, variant fails as it must
   * - M2
     - With no limit on unacknowledged headers, the transmitter sends more
       than half the HSEQ range before an LGOOD returns. An HSEQ is reused,
       and the receiver takes a new header for a resent copy and drops it, or
       accepts a header twice.
     - high
     - At most 8 headers are unacknowledged. A header waits while 8 are,
       whatever credits the engine holds.
     - errors: sequence wrap with LGOOD held back 30 cycles, and the hub
       model fails on a ninth unacknowledged header in every run.
       link_messages, and its variant no_window.
     - passes, variant fails as it must

Cut-through toward the hub
--------------------------

The transmit path was changed from store-and-forward to cut-through, because
it reached 17.56 Gb/s with path credits 1.2 us late (credit_delay). The change
was reviewed in the same way, by a reviewer who was given only the
requirements and the plan as first changed. C2 was also found while the RTL
was written, before the review's report came back.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 27 22 11

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - The LGOOD of a DP header is lost while its DPP pauses for the next
       data TLP. The plan let the LRTY go whenever no packet beat of the
       engine was granted or queued at hub-out, which holds during the pause,
       so the LRTY and the resent header would fall inside the DPP.
     - high
     - The engine requests the LRTY only between packets, so a started DPP
       ends first.
     - errors: an LBAD, and apart from it a lost LGOOD, on a DP header whose
       later data TLPs are held back.
     - passes
   * - C2
     - The LBAD or LGOOD of packet P0 is lost. The hub acknowledges in order,
       so no unit from P0 on is freed. P0 to P2 hold 51 units and the header
       and first data TLPs of X hold 13. X's last data TLP gets no credit, X's
       DPP never ends, and the LRTY that would recover P0 waits for it.
     - high
     - A header leaves only when its whole packet lies within the 64 units
       that start at the oldest unit not yet freed, so every started DPP can
       end without a unit being freed.
     - errors: a lost LGOOD with a backlog of maximum packets. The fourth
       packet's header waits, its TLP in, until the LGOOD of the resent
       first packet, and no credit returns meanwhile. Reference model test of
       the fit rule, and retry_transmit with its variant no_fit.
     - passes. Without the fit rule, in a copy of the RTL, the run locks up
   * - C3
     - A retry resends P0 after the ring filled. Its LGOOD arrives early in
       the resend. If every unit read in the first send were freed then, the
       transport layer's backlog would overwrite P0's payload before the
       resend reads it, with a good CRC-32 over the wrong data.
     - high
     - A unit is freed once read in the packet's latest send. The free
       pointer is the nearer of the read position and the oldest
       unacknowledged packet, and a retry moves the read position back.
     - errors: an LBAD after a DP header's CRC-32 beat, its LGOOD arriving
       while the resent header waits with ``hub_out_ready`` low, and credits
       held until the resent beats are read. retry_transmit and its variant
       resend_frees.
     - passes
   * - C4
     - A payload with a bad verdict is resent after an LBAD. If its verdict
       were kept only until the first CRC-32 beat, the resent copy would end
       with a good CRC-32. A header unit reused while ``hub_out`` stalls would
       likewise lose the flag.
     - medium
     - The flag sits at the packet's last unit, which stays until the packet
       is acknowledged and its last beat read in the latest send.
     - errors: PDF 4 on the last TLP with the CRC-32 beat held back by
       ``hub_out_ready`` while the transport layer reuses freed units, and a
       PDF 4 payload resent after an LBAD, whose two CRC-32 beats must both
       be inverted. verdict_at_header and free_last_unit.
     - passes
   * - C5
     - A DP header of length zero has no data TLP, so there is no last
       TLP whose verdict the CRC-32 beat could wait for.
     - medium
     - No change. The interface note gives a DP header of length zero no DPP,
       so no CRC-32 beat follows it and it takes one unit.
     - errors, whose transport layer sends DP headers of length zero between
       data packets.
     - passes
   * - C6
     - The models left out payloads of more than two one-beat TLPs and beat
       timing inside a packet, and stated the old return rule, so C1 to C4
       fall outside them.
     - medium
     - The transmit side of the pipeline model was rewritten for cut-through,
       with the fit rule and the return rule, before the RTL was merged.
     - make model: retry_transmit, and the variants free_before_read,
       resend_frees, read_before_write, free_last_unit, verdict_at_header and
       no_fit.
     - passes, variants fail as they must
   * - C7
     - The models section and the rules still said that a unit returns after
       its payload has left.
     - low
     - Restated in the plan and the interface note.
     - none needed
     - fixed
   * - C8
     - At 64 bytes a packet costs 2 credits per 25.6 ns, so a 1.2 us round
       trip carries about 13.6 Gb/s in each direction.
     - low
     - Stated in the plan as a bound. The requirements size the buffer for
       maximum packets, and 256-byte packets need about 63 of the 64 credits.
     - credit_delay, with maximum packets only.
     - not run at short sizes

Release 1.1: queue depth and macro clock gates
----------------------------------------------

The plan of release 1.1 sizes the ingress queue to its bound of 16 with no
room flag, and clocks each macro through a gate of its own. The changed plan
was reviewed in the same way, by working the first access after a gate
opens, BIST and scan through the gates, the queue at its bound after each
reset, and the budgets of the gated paths.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 27 22 11

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A1
     - The wrapper's ``we_q``, ``addr_q`` and ``wdata_q`` sit behind an
       inferred gate enabled by the access request. A macro gate hung on
       that gated net gets no edge in the last cycle of a burst, so a lone
       read or write is lost, and March C- fails at the next element.
       Static timing shows nothing.
     - high
     - The flow hangs a macro gate only on a tree net with no clock gate
       between it and the root, and stops if a wrapper offers none.
     - gatesim: the bist run and every traffic run on the routed netlist.
       ``flow/cts_finish.tcl`` refuses a tap behind a gate.
     - passes
   * - A2
     - At 16 beats a hub beat can arrive in a cycle without a read. The
       plan said a push into a full queue is lost and that the queue drains
       once the stream ends.
     - medium
     - The oldest beat leaves in the same cycle and the flop array is read
       before it is written, so the push is accepted. The assertion fires
       only on a push without a pop. The plan states the drain rule.
     - ingress_bound proof, whose property is that assertion, and its
       cover, which reaches 16.
     - passes
   * - A3
     - The plan named an induction proof that did not exist, and the
       assertion does not survive synthesis.
     - medium
     - The proof ingress_bound runs in ``make model`` and in CI with three
       variants that must fail. At gate level the testbench's end-to-end
       scoreboard stands in for the assertion.
     - ingress_bound and its variants. The assertion fired in ready_low and
       flow on a copy whose data TLP did not wait for an empty queue
       (run power_recovery).
     - passes
   * - A4
     - An engine enabled while BIST owns its buffers would queue hub beats
       that never reach the buffer.
     - medium
     - None needed. An ENABLE write that sets a bit while the BIST select is
       set or BIST runs is refused, and the queue's pushes and pops do not
       depend on the BIST mux.
     - bist: the refused ENABLE write during the run.
     - passes
   * - A5
     - The clocks section said the macro gates were tree sinks balanced
       with their registers, while the gate section hangs them after the
       tree, 40 ps ahead.
     - low
     - Text corrected.
     - none needed
     - fixed
   * - A6
     - The SRAM write budget left out the 40 ps clock lead and the 10%
       macro derate, and the text said no logic lies between a macro pin
       and its flop while ``scan_en`` gates the enable.
     - low
     - Budget corrected to 475 ps. The text names the gate on the enable.
     - sign-off slack in func and bist.
     - passes
   * - A7
     - The reset text said every wrapper gate's enable is ORed with the
       reset, and that a disabled engine is cleared as by a core reset,
       which would stop BIST.
     - low
     - Text corrected: the OR covers the BIST controller's gate, and BIST
       is reset by the core reset alone.
     - none needed
     - fixed
   * - A8
     - The IR run carried 2.5 mW for a header macro, while each draws the
       kit's 3.9 mW during BIST.
     - low
     - The top-up of a 128x64 is the kit's full-clock figure, 3.9 mW.
     - sign-off ir and ``macro_power.py``.
     - passes

Release 1.1: port clock moves
-----------------------------

The routed layout of ``c4bc0c3`` failed sign-off's port skew, and the ECO
stage now moves the clocks of port registers that lie far from the mean
(Port register clocks in the plan). This change to the clock plan was
reviewed in the same way, by working a moved wrapper gate against its
macro's lead, moves onto the other clock, several gates onto one leaf,
shift hold at moved chain ends, and a register that no net can mend.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 27 22 11

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - K1
     - A mean over both clocks puts every ring register off by far more than
       25 ps, and a move could then hang a ring flop on a ``core_clk`` net
       near the north strip.
     - high
     - The stage takes only ``core_clk`` registers, their own mean, and
       ``core_clk`` tree nets. The plan says so.
     - sign-off clocks, port skew of each clock, and crossings.
     - passes
   * - K2
     - A chain end can be a wrapper input register. Moving its gate 30 to
       40 ps earlier takes as much from the macro's 40 ps lead, and hold at
       all 73 macro inputs of that wrapper with it.
     - high
     - None in the move. The ECO's hold repair mends the macro inputs, which
       the flow's final clock report counts: 48 to 112 hold cells per tile
       against 11 to 46 before the moves, worst macro input hold +18.0 ps.
       Moving the macro gate with its wrapper's gate is left for later.
     - sign-off slack, hold at FF in every mode.
     - passes
   * - K3
     - Moves are chosen on arrivals and slews from before any move, and
       several gates may pick one leaf, which then arrives later for all its
       sinks.
     - medium
     - Each net takes at most 30 loads, and after the moves the stage routes,
       extracts and judges every port register again, with a second round of
       moves. The final report lists the worst offsets.
     - flow report of the port registers (within 24.2 ps); sign-off clocks.
     - passes
   * - K4
     - A unit moved to the mean rather than just inside the window costs its
       enable and data paths more slack than needed, and can push a second
       port register behind the same gate out.
     - medium
     - The winning net minimizes the worst offset of every port register
       behind the unit, so a gate's other port registers count. The larger
       moves are left, and the repair after them restores setup.
     - sign-off slack, setup at SS in every mode.
     - passes
   * - K5
     - A moved chain end loses hold on its shift path by the size of the
       move, and BIST paths into moved wrapper registers lose setup.
     - medium
     - The ECO repairs in the flow's mode, in which ``scan_en`` and the BIST
       selects are free, so shift and BIST paths are repaired. The plan says
       so.
     - sign-off slack in shift and bist.
     - passes
   * - K6
     - A register that no net within 25 um can bring inside the window stays
       where it is, and the flow's extraction reads about 2.5 ps less than
       sign-off's.
     - medium
     - The stage reports it. Sizing the gate or a delay cell is not tried.
     - sign-off clocks.
     - passes on this layout
   * - K7
     - The repair order was not stated, and limits repaired last could undo
       setup and hold.
     - low
     - Limits, then setup, then hold, then routing and a new judgement. The
       plan says so.
     - none needed
     - fixed
   * - K8
     - One reference register serves both corners.
     - low
     - None needed. The constraints take the register whose worse offset
       over the corners is smallest.
     - sign-off slack.
     - passes

Release 1.2: clock structure and hold repair
--------------------------------------------

Release 1.2 cuts the scan chains again after the tree, hangs each macro gate
on a buffer of its own, reads the constraints again before each repair and
sets the hold margin from measured differences (Release 1.2 in the plan). The
changed plan was reviewed against the requirements alone, by working a
reordered chain across a gate boundary in shift and capture, a moved macro
gate against its wrapper registers, a clock net at the ports without layers
of its own, and hold at FF with the new margin.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 27 22 11

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - L1
     - Inside one leaf a chain can step from a flop on an ungated net into
       one behind a gate, a rise of one gate delay under the 8 ps
       uncertainty, and the plan gave no order of the groups within a leaf.
     - medium
     - Within a leaf the groups run from the earliest clock to the latest, so
       a chain climbs only between gates of one leaf and steps down where it
       passes to the next leaf.
     - hold cell count of the release layout, scan shift class.
     - fixed
   * - L2
     - The plan gave no insertion delay or level count, so the derated share
       of a step between leaves could not be costed.
     - low
     - The plan gives the mean insertion at SS and FF and the tree levels of
       the release layout.
     - hold cell count, clock figures.
     - fixed
   * - L3
     - Chain ends were picked by their offset at SS on the estimated tree,
       while the port window is judged at both corners on the routed tree.
     - low
     - Chain ends are picked by the larger of the two corner offsets, and the
       ECO reports both corners.
     - ECO port report, sign-off clocks.
     - fixed
   * - L4
     - No mode times a capture cycle at 709 ps, with ``scan_en`` falling to
       every SE pin and the reset pins acting directly.
     - medium
     - None. The specification asks for the functional, shift and BIST modes,
       and capture is part of shift at 10 ns.
     - not covered.
     - open
   * - L5
     - An ECO move keeps the scan order of the moved registers, so their
       chain neighbours may end up on another leaf.
     - low
     - None in this release. The release layout needs no move.
     - not exercised.
     - open
   * - L6
     - The plan did not say which registers the 40 ps lead is measured from,
       and ``ce_q`` is ungated while the other input bits sit behind a gate.
     - medium
     - The plan names the reference, the mean clock arrival of all the
       wrapper's input registers at SS, ``ce_q`` included.
     - sign-off slack, hold at every macro pin and macro gate enable in every
       mode.
     - passes
   * - L7
     - The lead has no corner, and the macro branch and the register branch
       differ in cells.
     - medium
     - The lead is set at SS. Hold at FF is judged by sign-off.
     - sign-off slack, hold at FF in every mode.
     - passes
   * - L8
     - The ECO's macro gate follow rule moves the gate buffer by a count of
       levels, not by delay, and does not check the resulting lead.
     - medium
     - None in this release. The release layout needs no move, so the rule is
       not exercised.
     - not exercised.
     - open
   * - L9
     - A move of fewer than half of a wrapper's input registers leaves them
       with less lead, and ``ce_q`` never moves with the gated bits.
     - medium
     - As L8.
     - not exercised.
     - open
   * - L10
     - The gate buffer's net can be long and loaded unlike the tap, so its
       arrival and slew are not the tap's.
     - medium
     - None needed. The lead is picked with the buffer and its net in place
       on placement parasitics, and sign-off holds the slew.
     - sign-off electrical, slew at every clock pin.
     - passes
   * - L11
     - The rule that no macro gate hangs behind another gate is stated for
       the tree stage only.
     - low
     - None needed. The ECO moves only onto tree nets with no gate above
       them.
     - sign-off slack.
     - passes
   * - L12
     - The evidence that the routed tree keeps its estimate covers the upper
       buffers at FF, not the leaf nets of the port registers, and clock nets
       have no layer range.
     - medium
     - None. The ECO stage judges every port register at both corners on the
       extracted layout before any move.
     - ECO port report, sign-off clocks, port skew.
     - passes
   * - L13
     - A stale reference register in the constraints once put the flow 15.6
       ps above sign-off on a port path.
     - high
     - None needed. Sign-off reads the mode constraints, which find the
       register at the mean on the layout that it times, and the flow reads
       the same constraints again before each repair.
     - endpoint comparison of flow and sign-off hold (hold_recovery).
     - passes
   * - L14
     - One reference register serves both corners.
     - low
     - As K8.
     - sign-off slack.
     - passes
   * - L15
     - The 1 ps margin rested on one figure from 1.1.
     - high
     - The margin was checked against every endpoint that sign-off reads
       within 30 ps on the 1.2 layout, and the plan gives the result.
     - hold_recovery, hold margin.
     - fixed
   * - L16
     - A path left near the margin after the last reroute is not judged again
       by the flow.
     - high
     - None needed. Each ECO round starts from a new extraction and judges
       the result, and sign-off judges the final layout.
     - sign-off slack, hold at FF in every mode.
     - passes
   * - L17
     - The corner of hold repair is not stated.
     - medium
     - The flow repairs with both corners loaded, and sign-off judges hold at
       SS and FF.
     - sign-off slack.
     - passes
   * - L18
     - It is not stated whether ``test_mode`` is free in the flow's repair.
     - medium
     - The flow's constraints leave ``scan_en``, ``test_mode`` and the BIST
       selects free.
     - sign-off slack, shift mode.
     - passes
   * - L19
     - The plan gives no minimum input delay.
     - medium
     - The plan states that the minimum input delay is 0 from the register at
       the mean, which sets the port class of hold cells.
     - sign-off slack, port paths.
     - passes
   * - L20
     - BIST paths pass the same input registers and macro pins.
     - low
     - None beyond L6 and L7.
     - sign-off slack, BIST mode.
     - passes
   * - L21
     - The plan gave no release 1.2 figures.
     - high
     - The README and run release_1_2 give the sign-off figures of
       release 1.2 beside those of 1.0 and 1.1.
     - release_1_2.
     - fixed
   * - L22
     - Trial figures named no run or corner.
     - low
     - Each figure names its run and corner.
     - runs table.
     - fixed
   * - L23
     - 704 port registers do not match 619 fenced registers and 84 chain
       ends.
     - low
     - None in this release.
     - not checked.
     - open
   * - L24
     - The chain rules could conflict when a parent's leaves straddle the
       median, and a receiver was not defined.
     - low
     - The median splits leaves, and parent runs are formed within each half.
       A receiver is a flop whose data input comes from the other clock or
       from an input pin through repeaters.
     - scan shift simulation.
     - fixed
   * - L25
     - Chains cut after the tree must be checked after the cut.
     - low
     - None needed. The cut refuses a chain over 900 flops, and ``make
       signoff`` runs the scan shift simulation on the routed netlist.
     - scan shift simulation.
     - passes

Release 1.3 review
------------------

The interface specification's length rule and the plan's section on release
1.3 were reviewed in the same way, with only the requirements, the
specification and the plan, by working the cases that the job names: an
oversize header during a retry, an oversize header TLP at the edge of its
path's credits, oversize headers back to back and beyond the credits held,
an oversize header beside an engine at full rate, lengths 0, 1,024, 1,025,
2,047 and 65,535, and a reset during the drop. These cases held: the retry
cases, the credit edge (a 1,025-byte packet costs 18 credits, and the drops
return them without waiting for ``hub_out``), more oversize headers than
credits, the bus loads beside a full-rate engine, a core reset or engine
disable during a discard, the counters under a ring write and at saturation,
and the latency, since the compare sits in the existing check cycle. The
faults found:

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 27 22 11

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - E1
     - An oversize header TLP on one path followed at once by the header
       TLP of another. The specification gave no extent for a dropped TLP,
       and read as a two-beat TLP of length 12 the second header is lost.
     - medium
     - The specification says that a header TLP is one beat and that a
       dropped TLP ends at its ``eop``, and that a TLP starts at its
       ``sop``. The RTL routes by ``sop``, so it is unchanged.
     - oversize (oversize header TLPs while the other engines' TLPs run
       back to back on ``tunnel_in``).
     - passes
   * - E2
     - A resent copy of an accepted oversize header, and one discarded while
       the engine waits for LRTY. The register row read "oversize headers
       from the hub" and so counted both.
     - low
     - The row counts each header answered with LBAD and each oversize
       header accepted under rule 4.
     - oversize (hub retry cases, ERRORS read after each).
     - passes
   * - E3
     - An engine disabled after it has counted an oversize header, and an
       oversize header TLP to a disabled engine. Neither outcome was stated.
     - low
     - The specification says that ERRORS keeps its value while the engine
       is disabled and that such a TLP counts in TUNNEL_DROPS.
     - oversize (disable and enable after mismatched data TLPs, ERRORS read
       after).
     - passes
   * - E4
     - The LCRD of an oversize header was due "at once" in one place and "in
       the cycles that follow" in another, with no cycle to test.
     - low
     - The credit is owed from the second cycle after the header and leaves
       as the engine's next LCRD by the hub-out order.
     - oversize (each LCRD within 32 cycles of its LGOOD, 8 seen).
     - passes
   * - E5
     - A DPP behind a DP header of length 0. Link errors could count per
       beat or per DPP.
     - low
     - Each stray beat counts, as the RTL has done since 1.0.
     - errors.
     - passes
   * - E6
     - The plan gave the cause of the old fault for every length above
       1,024, but 1,025 to 2,047 read the same in 11 bits, and from the
       tunnel up to 4,032 bytes fit the window.
     - low
     - The plan states both ranges and what each did in 1.2.
     - oversize on the 1.2 RTL fails at its first case, a 1,025-byte header
       forwarded as a TLP.
     - fixed
   * - E7
     - A resent copy of an oversize header that returned a second LCRD would
       give the hub five type-1 credits, and no model had a header that is
       accepted but not delivered.
     - medium
     - The link message model has oversize headers, exempt from delivery,
       with a credit due at acceptance, and four variants that must fail:
       LBAD instead of LGOOD, forwarding, keeping the credit and a copy that
       returns one.
     - link_messages and its variants (``make model``).
     - passes
   * - E8
     - Repair that upsizes an old cell must move it, so a committed
       ``except`` list either misses it or is written by the run itself.
     - medium
     - Repair limited to swaps of the same footprint left setup at -40.5 ps,
       so it sizes old cells. The ECO's stages are repeatable at a fixed
       thread count (two runs gave the same database byte for byte), the
       list is printed from their reports by ``scripts/frozen_except.py``
       and committed, and the frozen check of a clean rebuild fails if any
       other cell moves. Fill is not a frozen cell.
     - frozen check of the release's ``make signoff``.
     - passes
   * - E9
     - The equivalence check compares the patched netlist with a synthesis
       that follows 1.2's operator choices, so a fault of that synthesis
       would pass it.
     - medium
     - None needed in the flow: the rtl check and the project's own
       equivalence run both prove the patched netlist against the patched
       RTL. The plan now says so.
     - rtl check and ``make equiv`` in ``make signoff``.
     - passes
   * - E10
     - The new runs stand in a further bench beside the twelve of 1.2, so the
       bench limit no longer bounds them, and at a release only the twelve
       count.
     - medium
     - None within the job: its bench must keep every 1.2 run unchanged,
       and the bench check takes twelve at most. The further bench runs in
       coverage and mutants, and ``make signoff`` runs them, but neither the
       bench check nor the release run judges them. The README lists this.
     - coverage and mutants of ``make signoff``.
     - open
   * - E11
     - The RTL change named no failing run and no run record, as the plan's
       rule for changes after RTL freeze asks.
     - low
     - The run record release_1_3 gives the failing run on the 1.2 RTL and
       the figures of the ECO.
     - oversize on the 1.2 RTL.
     - fixed

Release 1.4 review
------------------

The plan of the 1.5 GHz grade was reviewed with only the requirements, the
specification and the plan, by working the cases that the job names through
it at 667 ps. These cases held:

* A header at the latency bound. The plan adds no stage, so the header takes
  7 of 9 cycles and the LGOOD 4 of 7, and the loaded bound is 7 + 17 + 4 = 28
  cycles. A cycle leaves about 525 ps of logic with the derate, against about
  200 ps for a crossing of the core.
* A lost LGOOD with the acknowledge loop one cycle longer. Retry, sequence
  numbers and credits behave the same at 4 and 5 cycles, because the window
  of 8 and the rule for headers 1 to 8 behind count headers, not cycles
  (row G4 gives what a stage would cost).
* Credits 1.2 us late. The round trip is 1,799 cycles against 1,692, but the
  bytes in flight at 20 Gb/s are the same, and 54 of the 64 path credits are
  needed from the tunnel and 53 toward it.
* A ring write while BIST runs. The request is held on the ring side until
  the synchronized acknowledge, so the data has at least one core period
  beyond its 667 ps bound, and a response still comes within 9 ring cycles.
  A BIST_CONTROL write, and an ENABLE write that sets a bit, are refused
  during the run as specified.
* Scan shift and capture after a mode change. Shift forces every clock gate
  open and holds the macros idle, and capture differs from func only in the
  reset select. Only the bounds of 667 ps change in shift mode.
* The ring crossings under the 667 ps bound. Both handshake levels pass two
  flops, and the data is qualified by the synchronized level.

The faults found:

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 27 22 11

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - G1
     - The specification and the integration notes gave the 709 ps part
       only. A chip that gives the hub the 285 ps of the notes needs
       285 + 400.2 = 685.2 ps of a 667 ps cycle, 18.2 ps short, and the
       tunnel side 21.5 ps short.
     - medium
     - The interface gives both periods, and the integration notes give the
       budgets of each grade (266.8 ps hub, 333.5 ps tunnel, 266.8 ps core
       scan ports, 667 ps on the reset pins). The plan's 1.4 section
       derives them. Each grade's sign-off configuration holds the
       constraints to its own budgets.
     - sign-off sdc and slack of both configurations, release run
       release_1_4.
     - fixed
   * - G2
     - The plan said that the skid count takes ``tunnel_out_ready`` a cycle
       late. Only ``reserved`` does, and ``skid_count`` takes it in the same
       cycle through the pop and the 5-bit sum. With the 13.5 ps hold cell
       of 1.3, the +6.7 ps at placement would become -6.8 ps.
     - low
     - The sentence is corrected, and the plan gives the routed slack and
       hold cells of this path (Port input hold). The fallback, if a later
       layout misses here, is to let ``tunnel_out_ready`` select between two
       precomputed counts.
     - sign-off slack at 667 ps, worst paths of release_1_4.
     - fixed
   * - G3
     - The plan named a run that had no record, and its closure figure
       (+27 ps) matched neither the flow (+22.5 ps) nor sign-off (+29.7 ps)
       of the first routed layout. The class table left out shift mode,
       where the 667 ps bound on the reset pins reaches every core flop's
       synchronous reset through the test-mode select.
     - low
     - The run record grade_1500 gives the class figures and the routed
       figures of each trial at sign-off, shift mode's reset paths included
       (+151.4 ps on the first routed layout).
     - run grade_1500, sign-off slack in shift mode.
     - fixed
   * - G4
     - The plan's reason against a longer acknowledge loop was wrong. A lost
       LGOOD is handled alike at 4 and 5 cycles. What a stage at the link's
       check would cost is the header bound too (8 of 9 cycles, because
       ``header_valid`` is also the verdict register), a loaded bound of
       29 cycles (32 at eight engines, above the bench's limit of 31), and
       the oversize credit owed a cycle later.
     - low
     - The plan gives these costs, keeps the loop as it is, and keeps the
       stage as the fallback for a layout that misses there.
     - latency and flow at 667 ps (fn1500 bench run), sign-off slack.
     - fixed

Release 2.0 review: the eight-engine derivative
-----------------------------------------------

The derivative's plan (plan, Eight-engine derivative) was reviewed with only
the requirements, the specification, the plan and the integration notes, by
working six cases through it at eight engines and 709 ps. These cases held
on the plan's own figures:

* Eight engines at 1,024 bytes with credits 1.2 us late. 17 credits in
  409.6 ns are 41.5 a microsecond, so 49.8 are in flight and 14 stay for a
  data TLP of 4, and the engine holds 17 at every data grant. The receive
  slots cover 2,311 cycles a credit turn, and the ingress bound of 16 beats
  is per engine. Tunnel_out saturates at 20.93 Gb/s an engine.
* A header at the loaded bound with all eight engines contending: 7 + 17 + 7
  = 31 cycles by the specification, 30 by the plan's own pipeline (D2).
* A lost and resent LGOOD on the engine farthest from the west edge. The
  LGOOD of the resent copy is made in the link column in 4 of 7 cycles,
  whatever the tile, and the column's 2,072 registers fit its 185 um height.
* BIST of 48 macros started while a ring write arrives. The register map
  fits eight engines (HOPID up to 0x05C, BIST_RESULT up to 0x09C, ERRORS up
  to 0x0DC), the refusal and second-request rules define every order, and
  5,924 cycles stay far below 50,000.
* Scan shift and capture after a mode change on every chain. 49,484 core
  flops on 59 chains are at most 856 a chain after the cut by leaf and gate,
  so a shift takes 8.56 us.
* The outline: 53,002 / 0.62 = 85,487 um2, 8,561 sites by 685 rows, a die of
  466.393 x 189.184 um, and four tile columns with 130.8 um left.

D1 was found by the locked testbench at eight engines before the review.
The faults found:

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 27 22 11

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - The credit_delay run at eight engines gives 19.99 Gb/s against the
       goal of 20.0, on engine 0 hub to tunnel (19.992). Nothing holds the
       engine back. At 95.6% tunnel_out load its last TLP lands behind
       another engine's TLP in a pattern that repeats every 7 packets, and
       the testbench's window over packets 6 to 23 starts fast and ends
       slow. 48 packets give 20.00 and capacity is 20.93 Gb/s an engine.
     - medium
     - None in the RTL, since any other arbitration moves the slow phase to
       another engine. The plan states the cause, and the goal stands in
       ``signoff/pending`` with its figure, since the locked testbench
       judges the design as it stands.
     - credit_delay at eight engines, and a copy of the testbench run over
       48 and 96 packets and offered at 20.5 and 20.9 Gb/s.
     - miss, listed
   * - D2
     - The plan's testbench table gave the loaded limit as 16 + 7 beats,
       the specification 17 + 7 (31 cycles). By the plan's own header
       pipeline the TLP in progress is decided in cycle 2 at the latest and
       costs at most 16 more cycles, so the bound is 30 and the fallback
       stage of G4 would give 31, within the limit.
     - medium
     - The plan states the specification's limit of 31 cycles, which the
       testbench checks. The bound of 30 is not made the specification's,
       and G4's fallback stays unused.
     - latency and workload at eight engines (23 cycles loaded).
     - fixed
   * - D3
     - The plan's request rule leaves at least two idle cycles between two
       TLPs of one engine when no other engine is eligible, which the
       specification's statement that TLPs follow with no idle cycle does
       not say. At 95.6% load other engines fill the gap.
     - low
     - None. The specification's rule holds across engines, and the rate
       runs do not depend on a single engine's gap.
     - workload and credit_delay at eight engines.
     - open
   * - D4
     - The plan said every run passes and also that credit_delay misses.
     - medium
     - Every run ends in BENCH PASS, and sign-off holds the printed figures
       to the goals. The plan now says so and gives the fit that the
       testbench uses (19.992 by the fit, 19.97 first to last).
     - sign-off bench and goals.
     - fixed
   * - D5
     - The Latency section's 0.61 ps per um for a buffered route gives
       229 ps across the core, while the derivative's routed layout gives
       121 to 127 ps per 100 um of register distance, so a straight
       crossing of 410 um can take most of a cycle. The verdict broadcast,
       the grants and the gathers from tiles 0, 3, 4 and 7 had no figure.
     - medium
     - The plan states the measured figure and what it counts. Sign-off
       times every crossing at SS, and the derivative's worst setup path
       is not a crossing of the core.
     - ``scripts/wire_delay.tcl`` on the routed layouts of 1.4 and of the
       derivative, sign-off slack.
     - fixed
   * - D6
     - With the five-engine span of 80 um, the ring pins stood over the
       north macros of tiles 1 and 2 between x 193.5 and 272.9 um, while
       the ring port registers could only sit in the 26 um gap between
       them, up to 34 um from their pins.
     - medium
     - The derivative's ring pins span 22 um over the gap
       (``RING_PIN_SPAN``), 0.17 um apart on M5, from x 222.3 to 244.1 um,
       and the ring port registers lie between x 231.7 and 241.2 um.
     - placed and routed layout of the derivative, pin list of its first
       layout (``tests/cases/pins_8e.txt``), floorplan check.
     - fixed
   * - D7
     - The plan did not say which scan bit carries the ring chain at 60
       chains, or that the scan shift simulation covers all 60.
     - medium
     - The constraints take the highest scan bit as the ring chain by
       query, so bit 59 at eight engines. The scan shift simulation runs
       every chain of the routed netlist.
     - scan shift check of the derivative in CI (60 chains).
     - fixed
   * - D8
     - The plan gave 190.4 mW as the macros' IR power. The IR run carries
       each macro's workload power plus a full access, about 224.8 mW.
     - medium
     - The plan gives both figures and the rule.
     - sign-off ir with the per-instance macro power check.
     - fixed
   * - D9
     - The plan gave no IR figure for the derivative. Scaled from the
       five-engine figures the drop is 2.1% to 2.8% of 3% (estimate).
     - medium
     - The whole sign-off run of the derivative measures it.
     - sign-off ir of the derivative: 1.69% on VDD and 1.31% on VSS in the
       whole run on trial3 (derivative_8e).
     - passes
   * - D10
     - The power target of 160 mW was called a five-engine limit scaled by
       8/5, while the limits hold no power figure.
     - low
     - The plan calls it the project's own target, held by
       ``scripts/power_groups.py``.
     - power groups of the derivative.
     - fixed
   * - D11
     - The plan put the 100% bus thresholds at about 150 and 300 bytes. By
       its beat counts the hub bus is at 110.8% at 256 bytes and binds below
       512, and the tunnel bus is at 99.7% at 256.
     - low
     - Corrected, with the hub bound at 256 bytes (18.05 Gb/s against
       17.85 measured).
     - sizes at eight engines.
     - fixed
   * - D12
     - The register record gave 832 registers for each pair of SRAM
       wrappers, which does not add up to 49,724.
     - low
     - 832 for the six wrappers of an engine.
     - register record of synthesis.
     - fixed
   * - D13
     - The spine figure used 63.87 um a tile without saying so, against the
       63.6 um of the five-engine plan.
     - low
     - The plan gives the tile as 42.0 + 0.27 + 21.6 um, the header pair one
       row clear of the data pair.
     - floorplan check of the derivative.
     - fixed
   * - D14
     - The five-engine sections count five BIST select registers, BIST
       gates and 30 macro and capture gates.
     - low
     - The derivative section gives eight and 48, and notes that the
       constraints and scripts find them by query.
     - sign-off sdc and constrained of the derivative.
     - fixed
   * - D15
     - The integration notes gave the M9 straps of release 1.1 (1.6 um at
       10.8 um, 35 a net), not those of the grid since 1.2.
     - low
     - The table gives 0.4 um at 5.4 um a net, read from the routed DEFs
       of 1.4 (70 and 69 straps) and of the derivative (86 and 85).
     - views check of the abstract against the layout.
     - fixed

Known gaps in the covering tests
--------------------------------

- R1: from release 1.1 the queue holds exactly its bound of 16 beats and has
  no room flag, so ``hub_in_ready`` cannot fall outside a reset. The
  handshake with ready low is exercised only around resets. The original
  requirement of ready_low, that ``hub_in_ready`` must fall, stays in the
  locked testbench behind ``+require_ready_low``, where it fails with
  "hub_in_ready never fell".
- Surviving mutants. The run bist_fault now moves a stuck cell over the byte
  lanes of both macro sizes in three BIST runs, and a compare held at equal
  is caught in 48 of 48 lanes when every engine is mutated. The mutant tool
  changes one engine's instance at a time, and that instance sees faults in
  only 2 lanes of each macro, 12 of its 48 compares.
- The test enable of a capture register's clock gate, held high, survives
  on the receive pair and the header macros. Their capture register is read
  only in the cycle after its capture edge, three cycles after the read
  request, so an ungated register changes no port. On the transmit pair a
  waiting header now sits in the capture register, and the same mutant fails
  every run. While ``scan_en`` is high the gate passes every edge anyway, so
  the mutant changes no port in any mode and no test was written for it. The
  mutant tool's proof and its clock gate analysis of it (mutant 12, on
  ``rx_lo`` of engine 3) both reach their CPU limit without a verdict, also
  with patience raised to 30, so it stays a survivor.
- Bit 4 of the receive header queue's one-hot write pointer in engine 4, held
  high, is caught by the run header_backlog. Every push then also writes the
  last entry, and after the pointer turns, more entries with it, so a read
  returns a wrong header once the queue holds two headers or more. In
  header_backlog each engine takes a DP header with a payload and then seven
  header-only packets back to back while its path holds no credits, and a
  second such burst while path credits arrive two at a time. Under the mutant
  a header TLP of engine 4 leaves with the wrong upper bytes in the first
  burst. design.json holds the twelve runs that the bench check allows, so
  header_backlog is a further bench run in the sign-off configuration. It
  counts for coverage and mutants, but not for the bench check or at a
  release.
- The condition ``running`` in the BIST sequencer's fail logic, held high,
  survives. The extra cycles come after a finished run, when every engine has
  stopped its gated clock with its last fail bit set, so ``fail`` cannot
  change. An engine's fail bits are final in the cycle its done rises, and
  the sequencer registers both in one stage, so ``fail`` takes its final
  value in the cycle the run ends with or without the mutant. No test can see
  it at the ports, and none was written. The mutant tool's proof of it
  (mutant 100) reaches its CPU limit without a verdict, also with patience
  raised to 30, so it stays a survivor.
