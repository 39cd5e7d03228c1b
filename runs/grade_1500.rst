The 1.5 GHz grade
=================

Release 1.4 builds the 1.3 function at 667 ps and signs the one layout off
at 667 ps and at 709 ps. We first took the 1.3 RTL unchanged through the
1.3 flow at 667 ps, then changed what its reports asked for. Every trial
runs synthesis to GDS with 8 threads on cores 0 to 7, in 6 to 7 minutes.

trial1: the 1.3 RTL and flow at 667 ps
--------------------------------------

Only the period and the port budgets changed. Synthesis gave 90,219 cells
(89,600 at 709 ps) with an estimate of -209 ps before repair. ``make
path-classes`` on the placed layout, func mode at SS::

   3_place.odb, mode func, period 667 ps, slow corner, placement parasitics
   wns -26.4 ps, tns -49.1 ps
      -26.4      2  within engine.u_tx  (g_engine[2].u_engine.u_tx.retry_timer[2]$_DFF_P_/QN to g_engine[2].u_engine.u_tx.retry_timer[15]$_DFF_P_/D)
      -20.2      1  within u_regs  (u_regs.retry_timeout[0]$_SDFFE_PP0P_/QN to u_regs.resp_rdata[0]$_DFFE_PP_/D)
        6.7      0  tunnel input  (tunnel_out_ready to u_tunnel_if.skid_count[4]$_SDFF_PP0_/D)
        8.4      0  acknowledge loop  (u_hub_if.in_data[65]$_DFF_P_/QN to g_engine[1].u_link.header_valid$_DFF_P_/D)
       24.7      0  header bound  (g_engine[4].u_engine.u_rx.tlp_credits[1]$_DFFE_PP_/QN to u_tunnel_if.arbiter_open$_SDFF_PP0_/D)

The plan's table gives every class, before and after the placement's
repair. The repair after the tree closed both misses (+27.3 ps in its own
figure), and the routed layout read +22.5 ps of setup and +8.8 ps of hold in
the flow. Sign-off's slack and electrical checks on it (``--only``)::

   FAIL  electrical   18 of 19 items passed, 1011 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: tunnel_out_credit[1]
   PASS  slack        54 of 54 items passed, 1014 s

Setup was +29.7 ps at SS and hold +8.2 ps at FF in func mode. The
timing-driven global placement had taken the buffer off
``tunnel_out_credit[1]``, whose port then met an AND gate directly. The
layout held 3,451 hold cells (``make hold-cells``), 1,532 of them on port
paths.

The global-route stage found 13 ends that missed hold and cured them with
151 cells by its fifth pass, at +3.6 ps. It then went on to 1,924 cells and
+9.4 ps, because with a hold margin of 0 or more the repair also pads ends
that meet hold narrowly. The same padding made the hold cell of 1.3's worst
path. On the 1.3 layout, the repair after the functional ECO reported::

   [INFO RSZ-0033] No hold violations found.
   [INFO RSZ-9495] 30 endpoints meet hold too narrowly for coupling and variation. They are padded ...
   [INFO RSZ-0032] Inserted 9 hold buffers.

One of the nine, ``hold30550``, sits on the stem after the input buffer of
``tunnel_out_ready``. Every path through it meets hold by +35 ps at FF on the
routed 1.3 layout, so by about +20 ps without it, and the register
``skid_count[3]`` is clocked 6.7 ps after the mean at FF, on a leaf of
ordinary depth. Its clock is not late. The cell cost the path 13.5 ps of
setup.

trial2: no padding
------------------

``HOLD_SLACK_MARGIN`` went from 1 ps to -0.1 ps in every stage, which cures
violations and pads nothing. Hold cells fell to 1,579 (the global-route stage
added 102), and the routed layout read +30.5 ps of setup and +1.8 ps of hold
in the flow. Sign-off read less::

   func SS setup 0.035995 hold 0.023733
   func FF setup 0.154952 hold -0.000445
   slack min hold -0.000445  g_engine[4].u_engine.u_rx_lo.read_done$_SDFF_PP0_/SI  from g_engine[4].u_engine.u_mbist.byte_mismatch[15]$_SDFF_PP0_/QN

Sign-off read hold up to 2.2 ps below the flow here, on scan shift paths in
func mode, against the 0.86 ps that the margin of 1 ps was derived from in
1.2. So the routed stage must keep a margin, and a margin of 0 or more there
pads again.

trial3: the candidate
---------------------

Three changes, each for a cause above:

* RTL: the retry timer clears at the edge after an expiry, which stops it
  anyway, so its compare leaves the timer's own input; the register read
  mux ORs its exclusive selects instead of chaining them. Synthesis: 90,026
  cells, estimate -136 ps. Placement: +11.8 ps with no failing end.
* Placement gives every read input that it leaves bare a buffer of its own.
  On trial3 the global placement kept them all, and none was added.
* Repair before routing keeps the margin of -0.1 ps. The routed ECO stage
  repairs hold in a session whose hold uncertainty is 11 ps, the
  specification's 8 ps and a margin of 3 ps, with the same negative margin,
  so it holds 3 ps where hold is short and pads nothing. It found -5.5 ps and
  ended at +5.8 ps with 2 cells::

     [INFO FLW-0950] Round 1: setup 25.4 ps, hold -5.5 ps, 0 limit violations, 0 port clock moves.
     [INFO FLW-0950] Round 2: setup 25.4 ps, hold 5.8 ps, 0 limit violations, 0 port clock moves.

Two working states between trial2 and trial3 were stopped in global routing
when the routed stage's margin changed, and are not counted.

Figures
-------

Flow figures are the final report's, at SS for setup and FF for hold.

======================= ============ ============ ============
figure                  trial1       trial2       trial3
======================= ============ ============ ============
synthesized cells       90,219       90,219       90,026
placed WNS              -26.4 ps     -26.4 ps     +11.8 ps
routed setup, flow      +22.5 ps     +30.5 ps     +25.4 ps
routed hold, flow       +8.8 ps      +1.8 ps      +6.0 ps
setup at SS, sign-off   +29.7 ps     +36.0 ps     see release_1_4
hold at FF, sign-off    +8.2 ps      -0.4 ps      see release_1_4
routed standard cells   108,221      106,117      105,708
hold cells              3,451        1,579        2,003
port hold cells         1,532        1,020        806
SLVT share              9.8%         10.3%        10.0%
router violations       0            0            0
======================= ============ ============ ============

trial3's 806 port hold cells are real misses at the tree stage, and the
plan derives them (Port input hold). A clean checkout of the trial3 commit
rebuilt the same netlist and DEF byte for byte, and release_1_4 records its
sign-off.
