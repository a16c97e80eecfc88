Run f to global route: the frozen RTL with run e's fixes
=========================================================

Run f takes the frozen RTL through the flow with every fix that run e asked for:
registers mapped from arrays as the design is read (``flow/canonicalize.tcl``), port
buffers and slew repair after the scan restitch, the dense M8 and M9 grid with a grid
of its own over the map macro, and less global-route capacity on M2 to M7
(``flow/pre_global_route.tcl``). The outline is fixed at run e's die, since the
synthesis change alone would have moved the 52% outline to 640.87 x 131.37 um.

The build folder of the earlier sessions did not survive a change of machine, so run
e's databases and GDS are gone and run f was built again from the committed files
(commit c0ebb3b; ``make place cts global-route FLOW_VARIANT=f NUM_CORES=8``). A first
try of run f in the session before had given the same synthesis, tree and global-route
figures before it was cut off.

Figures
-------

==============================  ===========================  ==========================
                                run e (runs 015, 017)        run f
==============================  ===========================  ==========================
synthesised cells / area        153,944 / 39,308 um2         154,471 / 39,341 um2
                                (run d's netlist)
core, utilization at floorplan  636.55 x 126.90 um, 52.5%    same outline, 52.5%
SLVT share after the tree       4.7% (final database)        4.8% (8,071 of 167,243)
setup / hold after the tree     -22.5 / -7.3 ps              -21.2 / -3.0 ps
                                                             (TNS -353 / -6.3 ps)
scan ports buffered             none                         25 port buffers, 31 slew
                                                             buffers on 14 nets
global route overflow           none                         none
track supply used               23.2%                        26.96%
M2 / M3 / M4 demand             670k / 805k / 554k           404k / 668k / 632k
M5 / M6 / M7 demand             160k / 188k / 9k             360k / 331k / 22k
wire length                     1.68 m                       1.71 m
==============================  ===========================  ==========================

The global route's own lines::

   M2              794984        403770           50.79%             0 /  0 /  0
   M3             1507954        667909           44.29%             0 /  0 /  0
   M4             1395200        631784           45.28%             0 /  0 /  0
   M5             2118804        360057           16.99%             0 /  0 /  0
   M6             1563506        330805           21.16%             0 /  0 /  0
   M7             1582169         22267            1.41%             0 /  0 /  0
   Total          8962617       2416592           26.96%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1713408 um
   [INFO GRT-0303] Global routing runtime = 00:09:22

The M2 demand falls by 40% and M3 by 17% against run e, and the wires move to M4 to
M6, as the probe on run e's tree showed (run 020). The congestion map
(``runs/swp_port_congestion.png``, ``make congestion-map``) reads at most 66.9% of a
tile's tracks in 2.85 um tiles, at the map macro's logic on the left and below the
middle column of buffer macros.

Stage times at 8 threads: synthesis 15 min (6.1 GB), floorplan 4 min, placement 26
min, clock tree 28 min, global route with pin access and the antenna check 32 min
(5.8 GB).

Sign-off checks before routing
------------------------------

The sign-off's timing checks that had no verdict on run e were tried on run f's tree
(``signoff run ... -D variant=f -D final=4_cts --only
clocks,sdc,constrained,exceptions,goals,record,levels,faults``)::

   ERROR clocks       0 of 1 items passed, 14 s
           error run: extraction found no routed net; see .../parasitics/SS.log
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run

So ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` need a routed database and
still have no verdict. ``levels`` and ``faults`` have nothing to judge. With the bench
in the same run (``--only bench,goals,record --record``), ``goals`` passes 5 of 5 and
the bench's seven figures were written to ``runs/signoff.csv`` for the ``record``
check of later runs.

Not checked here: timing at global route (the flow skips its repair there), and
everything from detailed routing on.
