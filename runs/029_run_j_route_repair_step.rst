Run j: the committed flow rebuilt on a new machine, the router's first pass and one repair step
===============================================================================================

The machine was replaced between sessions, and the build folder went with it (run i's
databases and log among them, run 028). Run j is the committed flow of commit c3ecc81
built again from the repository, with nothing on the command line beyond the variant and
the thread count: the bump landings on pdngen's M9 straps (commit 8384010) and the tree's
step for far clock loads (commit 6a8d3f1) are in from the floorplan on, and there is no
cell padding in the legaliser (run i's). Commands::

   make place cts global-route FLOW_VARIANT=j NUM_CORES=10
   make route-steps FLOW_VARIANT=j NUM_CORES=11 SWP_REPAIR_HOURS=2.4

The router ran with 11 threads while ``.ci/run`` ran beside it on a clean clone at 4
(38 min), and alone after that.

Stage times
-----------

Synthesis 8 min, floorplan 1 min, placement 11 min, clock tree 13 min, global route with
pin access and the antenna check 11 min (5.6 GB). The router's first pass took 51 min
and one repair step 73 min. The first pass ran about three times as fast as on the machine of runs 022 to 028
(run f's: 2 h 27 min at 12 threads).

Synthesis and tree
------------------

The synthesised area is run f's (39,341 um2). After the tree's repair, with estimated
wires: setup -73.8 ps, TNS -3.95 ns at SS; hold -28.2 ps, TNS -38.5 ps at FF (run f
-21.2 ps and -3.0 ps; run i -56.9 ps and -24.3 ps). The far-load step placed 17 buffers
for 33 clock pins. The setup loss against run f is on the receive queue's
``walk_offset`` to ``fetch_fields`` paths, as in run i; it was not traced further here.

Global route
------------

No overflow, 27.01% of the supply, 1.714 m of wire (run f 26.96%, 1.713 m)::

   M2              794984        402917           50.68%             0 /  0 /  0
   M3             1507954        666337           44.19%             0 /  0 /  0
   M4             1395200        632351           45.32%             0 /  0 /  0
   M5             2118804        363942           17.18%             0 /  0 /  0
   M6             1563506        331592           21.21%             0 /  0 /  0
   M7             1582169         23368            1.48%             0 /  0 /  0

Detailed routing
----------------

The router's own lines::

   swp route steps: 0 pins without an access point
   swp route steps: 167101 nets without wires
       Completing 30% with 11043 violations.
       Completing 50% with 17114 violations.
       Completing 70% with 24382 violations.
       Completing 100% with 32930 violations.
   [INFO DRT-0199]   Number of violations = 54920.
   [INFO DRT-0267] cpu time = 08:44:27, elapsed time = 00:51:11, memory = 43509.43 (MB), peak = 47342.28 (MB)
   swp route steps: step {7 0 3 8 0 8 0.95 1 1} left 54920 violations in 3072 s
       Completing 30% with 39492 violations.
       Completing 70% with 27010 violations.
       Completing 100% with 7398 violations.
   [INFO DRT-0199]   Number of violations = 8094.
   [INFO DRT-0267] cpu time = 11:33:23, elapsed time = 01:12:38, memory = 41942.24 (MB), peak = 47708.96 (MB)
   swp route steps: step {14  0 8  8 32  16 0.95 0 0} left 8094 violations in 4358 s
   swp route steps: budget reached after 7478 s with 8094 violations
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

After the first repair step::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    264      0    233      0     78      0     45      0
   EOL                  0    170      0     77      0     85      0     20      0      8      0      8
   Metal Spacing       33    184      0    757      0    565      0    377      0    174      0     26
   Recheck              4    294      0    381      0     82      0      3      0      0      0      0
   Short                0    906     38    303     22    314      3    213      3     95      2     17
   eolKeepOut           0   1131      0    283      0    632      0    174      0     60      0     30

==================  ==================  ==================
                    run f (runs 023/24) run j
==================  ==================  ==================
first pass          55,269              54,920
M2 eolKeepOut       14,490              13,950
M2 shorts           2,633               2,613
first repair step   26,894 at 70% of    8,094 at its end
                    its tiles (stopped)
wire                1.378 m             1.378 m
==================  ==================  ==================

Diagnosis. The first pass repeats run f's within 1%, as expected of the same netlist and
floorplan. The first repair step, on tiles twice the first pass's size, cleared 85% of
the first pass's violations; of what is left, 14% is M2 end-of-line keep-out and 11% M2
shorts. The cut-spacing faults on V3 and V4 (497) were not matched against the rails' via
stacks here. At this pace the next steps, which visit only tiles with
violations, fit in a session: the budget of 2.4 h stopped the run before the second step
only because the first step's own time (73 min) no longer fitted in what was left. Every
net is routed and the antenna check is clean; the database with fillers
(``5_route.odb``) and the checkpoint ``5_2_route_repair.odb`` were written.

Resume from the checkpoint (run 030)
------------------------------------

A copy of run j's checkpoint was resumed in variant ``j_resume`` (``flow/route_repair.tcl``
with ``SWP_REPAIR_FROM=5_2_route_repair.odb``, 12 threads, 0.6 h), to see whether the
DRT-1231 of runs 020 and 024 comes back on a fresh build::

   swp route steps: 0 pins without an access point
   swp route steps: 0 nets without wires
   swp route steps: step {7 0 8 8 32 16 0.95 0 0} left 0 violations in 0 s
   [INFO DRT-0195] Start 1st optimization iteration.
   [ERROR DRT-1231] Pin u_rx_side.u_queue.grant_queue_select\[1\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_rx_side.u_queue.g_packet\[384\].value\[0\]$_DFF_P_/D does not have access point
   swp route steps: step {21 0 1 8 0 8 0.95 3 1} stopped: DRT-1231

It stopped ten minutes in, on the same pin as run f's resume (run 024) and on one more,
so the failure repeats from one build to the next and follows the netlist, not the
machine. From the router's source (``FlexDRWorker::initNets_searchRepair_pin2epMap`` and
``initNet_term_helper``): a worker takes a pin in when a via or a wire end of its net
inside the worker's route box lies on the pin's shape, and stops with DRT-1231 when none
of the pin's access points lies in that box; in the first pass's own session the wires
end on the access points that the router chose. The next step is to find, before the
resume, every pin whose net's wires meet its shape away from all of its access points,
and to clear those nets' wires so that they are routed again from their guides, as
``SWP_REPAIR_CLEAR_PINS`` already does for named pins; that check is not written yet.

Next. Route in one session from the global route with a budget of about 5 h
(``SWP_REPAIR_HOURS``), so that the repair steps run to the end, then the ECO stage and
the full sign-off. A resume from the checkpoint stops with DRT-1231 (run 030, above).

Not done here: the later repair steps, GDS and the final report of run j, the ECO stage,
and every sign-off check on run j.
