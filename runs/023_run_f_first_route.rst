Run f detailed routing: the router's first pass with the new layer capacities
=============================================================================

Run f was routed from its global route in one session (``make route-steps
FLOW_VARIANT=f NUM_CORES=12 SWP_REPAIR_HOURS=3.4``, commit ed5f3b6), the first
time the step-wise route ran on the tile. The router's first pass took 2 h 27 min
and 47.7 GB at its peak, with 4 GB in swap while a bench ran beside it. Its time
left no room for a repair step inside the budget, so the session wrote the
checkpoint ``5_2_route_repair.odb``, then filler cells and ``5_route.odb``::

   [INFO DRT-0199]   Number of violations = 55269.
   [INFO DRT-0267] cpu time = 27:23:32, elapsed time = 02:27:30, memory = 43226.88 (MB), peak = 47740.20 (MB)
   swp route steps: step {7 0 3 8 0 8 0.95 1 1} left 55269 violations in 8852 s
   swp route steps: budget reached after 8957 s with 55269 violations

No DRT-1231 was raised, since no net was taken over as routed. Every net has wires
and the antenna check finds no violation.

==================  ==================  ==================
first pass          run e (run 017)     run f
==================  ==================  ==================
time, 12 threads    2 h 46 min          2 h 27 min
violations          75,106              55,269
M2 end-of-line      20,718 + 3,859      14,490 + 1,939
keep-out + EOL
M2 shorts           7,089               2,633
M3 spacing          4,999               2,902
recheck M2 / M3     11,712 / 8,193      10,989 / 7,487
wire                1.376 m             1.378 m
vias                1.99 M              1.88 M
==================  ==================  ==================

The router's own table::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    751      0    713      0    110      0     49      0
   EOL                  0   1939      0    288      0    332      0     51      0     30      0      7
   Metal Spacing      103    989      0   2902      0   1422      0    812      0    278      0     26
   Recheck             53  10989      0   7487      0   2307      0    486      0     95      0      8
   Short                0   2633    104    875     49    832    100    560     36    238      8     19
   eolKeepOut           0  14490      0   1031      0   1674      0    264      0    108      0     21

Diagnosis. The lower global-route capacity took the first pass's violations down by a
quarter, and M2 shorts by almost two thirds, with the same wire length. M2 still
holds 60% of what is left, most of it end-of-line keep-out beside the cells' M1 pins
and tiles that the first pass did not finish checking (``Recheck``). Those are what
the router's repair passes clear, and none has run on the tile yet: at the first
pass's pace a full stock repair pass would take about two hours, so the repair steps
visit only tiles with violations.

Timing on the first pass
------------------------

The sign-off's timing checks were started on run f's ``5_route.odb`` (``signoff run
... -D variant=f -D final=5_route --only clocks,sdc,constrained,exceptions -j 12``).
Its extraction and the nine timing runs (three modes at SS, TT and FF, two at a time,
about 16 minutes each) ended within 45 minutes; the constraint audits at SS that
followed had not ended when the session stopped, so the four checks still have no
verdict. The worst slacks in the timing runs' own path reports:

=========  ===============  ===============
mode       setup, SS        hold, FF / SS
=========  ===============  ===============
func       -116.9 ps        -80.5 / -46.0 ps
mbist      -116.9 ps        -80.5 / -46.0 ps
shift      +2,244 ps        -80.5 / -46.0 ps
=========  ===============  ===============

The worst setup path is run e's (``walk_offset[1][0]`` through four buffers with
fanouts of 26 to 100 to ``fetch_fields[25]`` in the receive queue), 41 ps worse than
there. The worst hold path is a scan link between two packet slots
(``g_slot[75].value[15]`` QN to ``g_slot[73].value[15]`` SI through one hold buffer),
where the capture clock comes 152 ps after the launch clock. Two stages on the
capture side are slow: 67 ps at ``clkbuf_leaf_18_clk`` and 92 ps at the slot's
gated-clock leaf buffer (each the wire into it and the cell), against 15 to 30 ps
elsewhere, which points at clock wires detoured by the first pass. Both are first-pass
figures, before the router's repair passes and the ECO stage.

Resuming from the checkpoint
----------------------------

A trial resume from a copy of the checkpoint (variant ``f_resume``,
``flow/route_repair.tcl`` with ``SWP_REPAIR_FROM`` set, 8 threads) raised, in its
first batch of tiles, the error that stopped run e's repair::

   swp route steps: step {7 0 8 8 32 16 0.95 0 0} left 0 violations in 0 s
   [INFO DRT-0195] Start 1st optimization iteration.
   [ERROR DRT-1231] Pin u_rx_side.u_queue.grant_queue_select\[1\]$_DFF_P_/D does not have access point

The net was not changed, and the check found no pin without a stored access point
before the router started. So a repair that takes the routed nets over from a
database still fails on this tile. The trial was stopped before its step ended.

Next. The repair steps follow the first pass in the same session (``make
route-steps`` with a budget that leaves room for them after a first pass of about
2.5 hours), alone on the machine.

Not done here: repair passes, the ECO stage, the verdicts of the four timing checks, and the rest of the full sign-off on run f.
