Run j: a resumed repair step from the checkpoint
================================================

Variant ``j_resume2`` (run 032's checkpoint after one step over every tile, run j's
netlist, tree and global route of commit 77ba5fc) resumed with the route-repair target
of commit a15b8db, 11 threads::

   make route-repair FLOW_VARIANT=j_resume2 SWP_REPAIR_FROM=5_2_route_repair.odb SWP_REPAIR_HOURS=4.95 NUM_CORES=11

A first start with a budget of 3.25 h was stopped after 20 minutes, inside its first step,
since that budget left room for one repair step only; the run was started again with
4.95 h so that a second step could follow if the first was quick. The clock trees of runs
034 and 036 and the rtl check of run 035 ran beside it at 4 threads.

The router's own lines
----------------------

::

   swp pin contacts: 167101 routed nets, 1368915 wire points on pin shapes, 276 away from the pin's access points
   swp route steps: 239 pins touched away from their access points, wires of 221 nets cleared
   swp route steps: step {21 0 1 8 0 8 0.95 3 1} left 37784 violations in 3840 s
       Completing 20% with 37784 violations.   (elapsed 00:21:59)
       Completing 60% with 21716 violations.   (elapsed 01:33:04)
       Completing 100% with 7363 violations.   (elapsed 02:35:07)
   [INFO DRT-0199]   Number of violations = 7752.
   [INFO DRT-0267] cpu time = 24:46:02, elapsed time = 02:35:12, memory = 39680.64 (MB), peak = 45802.99 (MB)
   swp route steps: step {14  0 8  8 32  16 0.95 0 0} left 7752 violations in 9313 s
   swp route steps: budget reached after 13351 s with 7752 violations
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The pin-contact check cleared 221 nets (239 pins: the ones that run 032's step had
touched away from their access points), and the step over every tile rerouted them
without DRT-1231 and recounted 37,784 violations (run 032's recount: 38,966). The repair
step took them to 7,752 in 2 h 35 min: run 029's first repair step, from the first pass
on the faster machine, reached 8,094 in 73 min. The second step did not fit in the
budget (its estimate is the first step's time). Every net is routed, the antenna check is
clean, and the checkpoint, ``5_2_route.odb`` and the filled ``5_route.odb`` were written.
Peak memory 45.8 GB of the machine's 47: a global route at 4 threads beside it was
stopped to keep the router from running out.

What is left
------------

By type and layer (router's table): M2 end-of-line keep-out 1,056, M2 shorts 882, M3
spacing 725, M4 end-of-line keep-out 701, M4 spacing 592, M5 spacing 397, M4 shorts 320,
M3 shorts 278, via cut spacing on V3 and V4 271 and 277. By x in 40 um bins the report
has two hot spots, 120 to 160 um (1,598) and 520 to 560 um (1,160), against 94 to 476 in
most other bins; they are the same bins that ran hot after the first pass (run 024's
map; run 032's recount 3,855 and 3,705 there).

GDS and timing of this route
----------------------------

``make final FLOW_VARIANT=j_resume2`` (filler cells, the flow's final report with its
own extraction, 16 min; GDS merge) wrote ``6_final.odb``, ``6_final.v``, the SPEF and the
GDS, from which ``make routed-image`` drew ``runs/swp_port_routed.png``. The GDS carries
the 7,752 router violations.

Timing on the flow's extraction (``6_final.spef``), read in one session with both corners
(a scratch script: the design, the SPEF, ``report_worst_slack``, ``report_tns`` and the
worst endpoint of each group); the sign-off, which reads one corner a session, did not
run on this route::

   worst slack max -69.9
   tns max -6674.9
   worst slack min -72.8
   tns min -2117.7
   setup, SS:  u_ahb_regs.select_high$_SDFFE_PN0P_/D   -69.9 (VIOLATED)
   hold, FF:   u_rx_side.u_queue.g_slot[59].value[23]$_DFF_P_/SI   -72.8 (VIOLATED)
   hold, SS:   u_rx_side.u_queue.g_slot[76].value[0]$_DFF_P_/D   -46.4 (VIOLATED)

Against the tree's estimate (-73.8 ps, hold -28.2 ps) setup is about the same and hold is
worse on scan links and queue data, as on run f's first pass (-80.5 ps at FF, run 026).
These are for the ECO stage, which repairs on extracted wires.

Not done here: the next repair steps, the ECO stage and the sign-off on this route.
