First detailed route of the tile (run e)
========================================

Run ``e`` (current RTL, unchanged since commit fbc4028; flow of commit
d3ff2ce, run 015's clock-tree database) went through global routing and the
router's first detailed pass, alone on the machine, into a routed database.

Global routing (``do-5_1_grt``, 8 threads): 39 min, peak 5.3 GB, of which
26 min are the router's pin access. No overflow on any layer; 23.2% of the
track supply used, 1.68 m of wire. Antenna check after global routing: 0 net
and 0 pin violations (the platform has no diode cell, GRT-0246). The
congestion map (``make congestion-map``, ``runs/swp_port_congestion.png``)
peaks at 65.6% of a 2.85 um tile's tracks.

From the stage's log::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1631636        670209           41.08%             0 /  0 /  0
   M3             2271636        805305           35.45%             0 /  0 /  0
   M4             1749976        554455           31.68%             0 /  0 /  0
   M5             1878378        160221            8.53%             0 /  0 /  0
   M6             1373177        187678           13.67%             0 /  0 /  0
   M7             1380359          8548            0.62%             0 /  0 /  0
   Total         10285162       2386416           23.20%             0 /  0 /  0

Detailed routing (``do-5_2_route``, 12 threads, started with
``DETAILED_ROUTE_END_ITERATION=8``): pin access again (about 20 min), then the
first pass in 2 h 46 min, peak 47.9 GB resident, which is the whole of the
machine's memory; the swap file was never used. The pass reached 50% after
52 min; the later half, with the tile's dense right-hand logic, was slower.
The router's strategy rips up and reroutes every net in its second and third
passes as in the first (``RipUpMode::ALL`` in the router's strategy table), so
each would have taken about as long again. The later passes of this run were
therefore skipped: a debugger breakpoint on the router's search-and-repair
entry returned at once from each later call (eight calls), after which the
router ended as usual, wrote its wires to the database and the stage wrote
``5_2_route.odb``. That is the state that ``DETAILED_ROUTE_END_ITERATION=0``
gives (the router stops after its first pass), and the flow now sets that
value (``flow/config.mk``); the repair passes continue from the saved
database in a step of their own (``make route-repair``,
``flow/route_repair.tcl``), where the router takes the existing wires as its
start and its first three passes only route what has no wire.

After the first pass, from the stage's log::

   Completing 100% with 52735 violations.
   [INFO DRT-0199]   Number of violations = 75106.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    871      0    581      0     48      0     26      0
   EOL                  0   3859      0    783      0    394      0     45      0     21      0      0
   Metal Spacing       95   1815      0   4999      0   1836      0    492      0    157      0     14
   Recheck             74  11712      0   8193      0   2087      0    270      0     33      0      2
   Short                0   7089    345   2112     60   1145     46    208     15    103      3      1
   eolKeepOut           0  20718      0   2632      0   1938      0    189      0     93      0      0
   Total wire length = 1376342 um.
   Total number of vias = 1993920.
   [INFO ANT-0002] Found 0 net violations.

Diagnosis. Two thirds of the violations lie on M2 and M3 (end-of-line
keep-out, shorts and spacing on M2), where pin access crowds the lower
layers: M2 carries 41% of its tracks at global routing and M5 to M7 under 14%.
The violations are the first pass's, before any repair pass. The tile is
routed, with every net wired, but not clean; the sign-off's routing, DRC and
LVS checks are expected to fail on it until the repair passes have run.

Next. ``make route-repair`` from this database, alone on the machine (its
memory follows the violations that it works on); a global-route layer
adjustment that moves demand from M2 and M3 up to M4 to M6 for the next
full route.
