Release 1.1 sign-off run
========================

``make signoff`` ran once as one target on a clean clone of commit c4bc0c3,
with ``build/`` empty, in 59 minutes. It rebuilt synthesis, the flow to GDS
and the views, ran the whole ``signoff run`` with ``--record`` (figures in
runs/signoff.csv) and every own script. The sign-off run failed on two
checks, so release 1.1 is not signed off and the release run was not run.

The report ends::

    FAIL  slack        52 of 54 items passed, 881 s
    FAIL  clocks       18 of 24 items passed, 3104 s
    SIGNOFF FAIL tranas_u3a (not signed off): 26 passed; failed: slack, clocks

- setup/func/SS and setup/bist/SS: -11.6 ps, 4 endpoints, on scan_in[22] to
  the SI pin of g_engine[3].u_engine.u_tx.beat_data[59], which carries 12
  hold buffers (357 ps). The flow's own report read +4.0 ps.
- port_skew in func and bist: 41.2 ps against 35.5 ps. Sign-off counts the
  wrapper input register wdata_q[55] of g_engine[3].u_rx_lo as a port
  register, and from 1.1 it sits behind the clock gate of its access request.

Every own script passed: route_gate, SLVT 8.0%, floorplan, macro_power,
power_groups (63.1 mW, limit 100 mW), equivalence, fourstate, scan shift
(42 chains, longest 799). Other figures: hold +7.2 ps at FF, IR 2.74% VDD and
1.72% VSS, coverage 99.2% and 99.2%, mutants 93.3% and 95.0%, 89,287
synthesized cells, 32,975 registers, BIST 5,670 cycles, power carried by the
IR run 182.1 mW.
