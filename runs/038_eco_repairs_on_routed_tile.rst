ECO stage's repairs on run j's resumed route
============================================

``make eco-repair FLOW_VARIANT=j_resume2 NUM_CORES=4`` (commit c0dc754: the ECO stage of
``flow/eco.tcl`` split into a repair session and a route session) on run j_resume2's final
database (run 033: every net routed, 7,752 router violations), into variant
``j_resume2_eco``. The repair session ran beside the full sign-off of the same database
(run 037) and took about 15 minutes after the stage's own extraction. The route session
(``make eco-route``) needs most of the machine's memory (the router reached 35 GB in its
step over every tile and 43.5 GB in a repair step in run 033) and was not run in this
session, so the repaired database ``6_eco_placed.odb`` (1,738 nets without wires, each
with its global-route guides in the database) waits for it.

The stage's lines, on its own extraction of the routed database (both corners read the
same parasitics; the new cells' nets have no wires until they are routed)::

   swp eco before:
   worst slack max -69.9
   tns max -6674.9
   worst slack min -72.8
   tns min -2117.7
   port buffers: 0 added
   swp: 11 macro clock buffers added, 2 buffers left without loads removed, 0 macro pins already on their own buffer
   swp clock leaf drivers: 38 buffers moved
   [INFO RSZ-0034] Found 51 slew violations.
   [INFO RSZ-0038] Inserted 38 buffers in 51 nets.
   [INFO RSZ-0094] Found 156 endpoints with setup violations.
   [INFO RSZ-0051] Resized 93 instances: 18 up, 0 up match, 0 down, 75 VT
   [INFO RSZ-0046] Found 735 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   max displacement           20.4 u
   swp eco: 1730 nets changed
   swp eco: 1738 nets to route

The macro clock step (run 034) and the leaf-buffer step (run 036) ran inside the stage for
the first time, on the routed tree: the same 11 macro buffers as on run j's tree, and 38
leaf buffers moved by 20 to 63 um (the six ``g_newest`` groups of run 036 among them).

====================================  ======================  ==============================
Figure (SS setup, FF hold)            routed (run 033)        after the repairs, unrouted
====================================  ======================  ==============================
setup WNS / TNS                       -69.9 ps / -6.67 ns     +0.1 ps / 0 (sizing only)
hold WNS / TNS                        -72.8 ps / -2.12 ns     -29.4 ps / -33.5 ps
slew repair                           --                      38 buffers on 51 nets
====================================  ======================  ==============================

Setup was met by sizing alone; the worst endpoint before it was
``u_ahb_regs.select_high`` (-69.9 ps, from the AHB address inputs). The hold repair
ended on ``u_ahb_regs.select_table`` (-29.4 ps), the register next to ``select_high``:
both decode the same AHB address phase, so a delay on the short path would land on the
long one that sizing had only just brought to zero. That is the AHB corner of the
port-skew item: the AHB registers hang on the tree's late register branch (run 031), so
the inputs' hold window at a 0 ps minimum input delay needs delay that their setup window
does not have. The hold misses in the receive queue's scan links (the worst before the
repair, ``g_slot[59].value[23]/SI``) were repaired.

What this run shows: on the routed tile, with the stage's own extraction, the ECO's
sizing meets setup, and hold is left with the AHB decode registers only. What it does not
show: timing after the ECO's own routing, the router's violation count after it, or the
sign-off on it; those wait for the route session.
