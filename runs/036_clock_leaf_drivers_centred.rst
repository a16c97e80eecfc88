Clock-pin slew: leaf buffers moved to their registers
=====================================================

The sign-off's ``clocks`` check holds clock-pin slew to 60 ps at TT; run f's routed first
pass read 134.9 ps, with 49 pins over (run 024). The flow has only the SS and FF views,
so the trees were read at TT in a session of their own: the TT views of the three cell
flavours and the macros' views, the tree's database and SDC, the flow's wire parasitics
file, estimated wires (``make clock-tt FLOW_VARIANT=k``, ``flow/scripts/clock_report_tt.tcl``,
a report that judges nothing; the figures after the move came from the same reading in a
scratch session that moved the buffers and legalised first).

The cause
---------

On run k's tree (run 034) 60 of 35,629 clock pins read over 60 ps at TT, the worst
80.8 ps at ``u_rx_side.u_queue.g_newest[1].value[6]`` (run j: 63 pins, the same worst).
Every one of the 60 is on one of six leaf nets of the receive queue's gated clocks
``g_newest[0]`` to ``[4]``; on each, the tree builder's leaf buffer stands at x = 449 to
452 um while its 10 to 13 registers lie at x = 469 to 508 um::

   net clknet_2_3__leaf_u_rx_side.u_queue.g_newest[1].gated_clk driver clkbuf_2_3__f_... at 449388 92070 loads 12 bbox {478.062 78.03 505.818 86.67} over: 11 max 80.8
   net clknet_2_2__leaf_u_rx_side.u_queue.g_newest[0].gated_clk driver clkbuf_2_2__f_... at 451278 91260 loads 13 bbox {491.94 78.3 506.358 86.94} over: 13 max 77.6

so each BUFx12 drives 30 to 55 um of wire to all of its loads (on ``g_newest[1]``'s:
19.9 fF, 21.7 ps of wire delay at SS to the worst pin). These nets are below the far-load
step's 70 um.

The change
----------

``swp::center_clock_leaf_drivers`` (``flow/scripts/clock_far_loads.tcl``) moves each of
the tree builder's own buffers (``clkbuf_*``; not its long-wire buffers, not the flow's
far-load, balance or macro buffers, and not a buffer that drives a macro) that stands more
than 20 um (Manhattan) from the centre of its loads to that centre; the long wire is then
in front of the buffer, where it drives one input pin. The tree step runs it before the
far-load step (``flow/post_cts.tcl``), and the ECO stage after the macro clock pins
(``flow/eco.tcl``), where a moved cell is now legalised with the new ones and its nets are
rerouted.

Figures on run k's tree, before and after the move and a legalisation (TT, estimated;
port registers as in run 034, latest arrival over their mean):

=================================  ==============  ==============
                                   run k           moved (20 um)
=================================  ==============  ==============
buffers moved                      --              38 (20 to 63 um)
largest legalisation move          --              5.0 um
clock pins over 60 ps              60              0
worst clock-pin slew               80.8 ps         47.5 ps
port registers: mean, latest       476.8, 504.5    476.8, 504.5
=================================  ==============  ==============

A first try that moved every buffer, the far-load and long-wire buffers too (55 moved),
also reached 0 pins over 60 ps, but took the latest port register to 33.4 ps over the
mean (``u_mbist.mbist``), since it undid the half-way buffers; it was not kept.

Run k2: the flow with the move
------------------------------

Run k2 is run k's placement (run j's) through the tree step of this commit (4 threads,
beside run 033's router): the move runs before the far-load step and moved 42 buffers.
From the flow's own lines and ``make clock-tt FLOW_VARIANT=k2``:

=================================  ==================  ==================
                                   run k               run k2
=================================  ==================  ==================
clock pins over 60 ps (TT, est.)   60                  0
worst clock-pin slew (TT, est.)    80.8 ps             47.5 ps
port registers over the mean (TT)  27.7 ps             27.7 ps
setup after the tree (SS)          -73.0 ps, -4.58 ns  -70.5 ps, -3.75 ns
hold after the tree                -2.4 ps, -2.4 ps    -22.8 ps, -46.9 ps
=================================  ==================  ==================

The tree's hold repair stopped once more on ``u_ahb_regs.phase[1]`` (-23.7 ps against
its margin, from its 5,500th pass to its end, 28 buffers in its last pass), as on run j
(-28.6 ps) and unlike run k. So run k's clean hold was not the macro buffers' doing, as
run 034 had left open; this input path (``ahb_haddr[12]`` to ``phase[1]``) binds the
repair whenever the register leaf of the AHB registers comes late against the register
pin that the input delays refer to. The flow reads both corners in one session, where
that reference is chosen; the sign-off, which reads one corner at a time, did not list
this endpoint on run f (run 026). Not traced further here.

Run k2's global route (4 threads; started a first time beside run 033's router and
stopped when the router's memory reached 45 GB of the machine's 47, then run again alone
with ``make final`` of run 033): no overflow after 11 extra iterations, as on run j, with
no non-default rule taken off (run k took it off five clock nets), 26.98% of the supply,
1.712 m of wire, antenna check clean. Run k2 is kept as the start for a rebuilt route.
