Area and power recovery
=======================

Release 1.0 spent area and power on logic that no port or register reads.
A reading of its RTL and of the sign-off power of a clean rebuild of commit
d99f95c (``signoff run --only power``, split by ``scripts/power_groups.py``)
found the causes below. Each was fixed in the RTL or the flow, and each fix
was judged by the testbench of 1.0, which is locked and unchanged.

Causes and fixes
----------------

- Every macro drew its full-clock power, about 3.9 mW, because the kit's
  macro Liberty charges the clock pin on every edge and every macro clock ran
  in every cycle. Each wrapper now clocks its macro through its own ICG,
  enabled by ``ce_q``. The macro model counts idle time instead of idle edges,
  because its clock now stops between accesses.
- The wrapper's input registers (``we_q``, ``addr_q``, ``wdata_q``, 73 flops a
  macro) loaded in every cycle. They load only for an access now, and
  synthesis gates them as one group. In 1.0 the six ``wdata_q`` groups alone
  drew 3.4 mW.
- The ingress queue held 22 entries and a room flag that never fell. It holds
  16, its bound, which the proof ingress_bound shows (``formal/``, in
  ``make model`` and in CI). The six spare entries were 3,870 flops over five
  engines.
- The arrival register of each receive path (``arrival_beat``, 1.1 mW in 1.0)
  and the tunnel interface's check, engine and gather stages loaded in every
  cycle, while all their readers wait for a valid bit. They load only with a
  beat now.
- Synthesis warned (SV-276) that reads of five arrays could pass their ends:
  the ingress queue (22 entries), the tunnel-out skid (21), the header queue
  (5) and the hub-out queue (3). The ingress queue is now 16 entries deep and
  the other three use one-hot pointers, so no index can pass the end. The 1.1
  synthesis prints no SV-276.

Power of the workload at TT
---------------------------

Figures in mW are the sum of sign-off's per-instance power (power/instances.tsv)
by group, without the IR top-up.

=========================== ========== ========== ==========
group                       1.0        flow1      flow2
=========================== ========== ========== ==========
SRAM macros                 118.1      20.8       20.8
clock buffers, inverters    21.1       17.1       16.6
registers                   18.4       15.3       14.3
combinational cells         10.1       9.8        9.9
clock gates                 2.1        2.3        3.0
sum                         169.9      65.4       64.6
=========================== ========== ========== ==========

flow1 is commit e645473 (macro gates, wrapper inputs, queue of 16), flow2
commit c958f92 with the arrival and tunnel-in stages. The macros fell to a
sixth, not the quarter that was expected, because a data macro is clocked in
about 22% of the cycles and a header macro in a few cycles a packet. The
clock group of 1.0 counts the 30 dedicated macro clock buffers (0.8 mW).

The busiest registers left are arrays of one to five bits an entry, such as
the transmit path's ``unit_bad`` and ``unacked_units`` and the link's
``ack_queue`` (0.3 to 0.55 mW each over five engines). Their enables cover
fewer than 8 bits, so synthesis gives them a hold multiplexer and no gate,
and they take an edge in every cycle while holding their value. The receive
path's ``out_data`` (1.2 mW) is cleared in each idle cycle because the tunnel
gather ORs the engines' beats. The hub-in and tunnel-in port registers and
the two output port registers still load in every cycle, so that no clock
gate sits between a port and its register, whose clock must stay within the
port skew limit. We left these as they are.

Timing
------

The first layouts of the gated RTL met setup only narrowly. Two causes showed
in the worst paths:

- Synthesis gives its clock gates the small RVT ICG. At eight loads it took
  about 60 ps with a 70 ps edge at SS, and the tree put the gate's clock pin
  level with the registers, so gated registers clocked late. The worst path
  of flow1 (``head_length[2]`` to ``out_data[5]`` of engine 4, +10.4 ps at
  sign-off) launched at 380 ps behind such a gate and was captured at 307 ps.
  The flow now gives these gates the LVT ICGx2 before the tree is built, and
  gated and free registers then reach the same mean arrival (354.7 and
  354.4 ps at SS in flow2).
- Hold repair spent setup slack down to zero on the shared start of critical
  paths. In flow3 the ``tunnel_out_ready`` path to ``u_tunnel_if.skid_count``
  carried an HB1 and a BUFx2 (70 ps) and missed by 3.7 ps. This is the same
  pattern as the worst path of 1.0, whose ``acked_units_q`` launch carried
  three hold buffers. With a setup margin of 15 ps for repair the next layout
  met with +17.9 ps in the flow's report and +29.2 ps at sign-off.

The hold margin went from 5 to 9 ps, because sign-off read +6.1 ps at FF
where the flow read +6.7 ps, on scan shift paths between neighbouring flops.

============ =========== ============ ============ ============ =============
layout       commit      flow setup   flow hold    sign-off     sign-off hold
                         SS, ps       FF, ps       setup, ps    FF, ps
============ =========== ============ ============ ============ =============
flow1        e645473     +0.9         +7.9         +10.4        +7.0
flow2        c958f92     +8.0         +5.7         +16.0        +5.4
flow3        6d7d593     -0.6         +8.2         -            -
flow4        482ff72     +17.9        +6.7         +29.2        +6.1
============ =========== ============ ============ ============ =============

The sign-off figures of flow1 and flow4 come from ``signoff run --only
slack,electrical,clocks,power,ir``. flow1 also missed the slew limit at one
hold buffer (0.337 ns against 0.32 at SS). flow2 and flow4 met it, and the
flow keeps a 10% slew margin from flow4 on. flow2 got a whole sign-off run by mistake, against RTL
that had already moved on by the gather register, so its rtl check failed on
those 137 registers. Every other check of that run passed, among them
mutants (93.3% and 95.0%), coverage (99.2% of lines and branches) and IR
(2.07%).

Queue bound
-----------

``formal/ingress_bound.sby`` proves by k-induction that no hub beat is
pushed without a pop into a full queue of 16. It assumes the tunnel arbiter's
grant rule and three rules of the hub that the link does not enforce: four
type-1 credits, at most 64 data beats a payload and at most 1,024 bytes a DP
header. Induction closes at depth 2 in about a second, and a cover reaches
16 beats in 29 cycles, so the bound is tight. Three variants fail as they
must::

    ingress_free_grant: Assert failed in ingress_bound: queue_bound
    ingress_bound15: Assert failed in ingress_bound: queue_bound
    ingress_lapped: Assert failed in ingress_bound: queue_bound

The RTL assertion was seen to fail in the testbench, as sign-off builds it, on
a copy whose data TLP did not wait for an empty queue::

    %Error: u3a_rx_path.sv:167: Assertion failed in tranas_u3a_tb.dut.g_engine[0].u_engine.u_rx: engine 0: hub beat pushed into a full ingress queue

in ready_low at 296 ns and in flow. With the queue's room flag gone,
``hub_in_ready`` cannot fall outside a reset. ready_low passes, and its
``+require_ready_low`` variant fails with "hub_in_ready never fell".

Not checked
-----------

- The proof leaves out the link and the tunnel interface, whose rules it
  assumes, and data contents. Without the payload or length rule no bounded
  search went deep enough to show or rule out a counterexample.
- The link takes a DP header's length from bits [47:32] and the receive path
  from bits [42:32]. A length above 1,024 bytes is outside the interface, and
  nothing rejects it.
