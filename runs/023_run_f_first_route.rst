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

Next. Resume the repair steps from the checkpoint in a session of their own
(``make route-repair FLOW_VARIANT=f SWP_REPAIR_FROM=5_2_route_repair.odb``), alone
on the machine. Taking the nets over from the database is where DRT-1231 stopped run
e (run 020), and ``SWP_REPAIR_CLEAR_PINS`` names any pin that it reports.

Not done here: repair passes, the ECO stage, and the full sign-off on run f.
