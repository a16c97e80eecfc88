ECO stage on the tile (run e), stopped in the router
=====================================================

``make eco FLOW_VARIANT=e NUM_CORES=12 SWP_ECO_SPEF_DIR=build/signoff_full/parasitics
SWP_ECO_END_ITER=20`` (commit 5b4df10) ran the ECO stage on run e's final database, with
the sign-off's SS and FF parasitics of run 018. The stage now buffers bare ports and
runs ``repair_design`` ahead of the timing repair. It read the same worst slacks as the
sign-off, which shows that the parasitics and constraints agree::

   swp eco before:
   worst slack max -75.5
   tns max -5214.0
   worst slack min -29.9

The repairs, on the extracted parasitics (new nets have no wires until they are routed)::

   port buffers: eco_port_buffer_0 on scan_in[16] ... eco_port_buffer_13 on scan_out[9]
   [INFO RSZ-0034] Found 24 slew violations.
   [INFO RSZ-0038] Inserted 26 buffers in 24 nets.
   [INFO RSZ-0094] Found 208 endpoints with setup violations.
   [INFO RSZ-0051] Resized 191 instances: 49 up, 0 up match, 0 down, 142 VT
   [INFO RSZ-0046] Found 520 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 72 hold buffers.
   swp eco: 1492 nets changed

===========================  ==================  =====================================
Figure (SS setup, FF hold)   before (run 018)    after the repairs, before routing
===========================  ==================  =====================================
setup WNS / TNS              -75.5 / -5,214 ps   +0.2 ps / 0 (sizing only)
hold WNS / TNS               -29.9 / -383 ps     +8.7 ps / 0 (margin 10 ps)
port buffers, slew buffers   0, 0                14, 26
===========================  ==================  =====================================

The 14 ports are exactly those that the sign-off's ``electrical`` listed. The
legalization among locked cells moved the new cells by 19.9 um at most.

The router then ran pin access (17 min) and its first pass at the pace of a full pass::

   [ERROR DRT-1231] Pin u_rx_side.u_lookup.u_map.observation\[7\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_rx_side.u_buffer.tag_bank\[1\]\[194\]$_DFFE_PP_/SI does not have access point
       Completing 10% with 0 violations.
       elapsed time = 00:12:11, memory = 31780.91 (MB).

At that pace the first pass alone takes about two hours, and the router's next two
passes rip up every net again, so the stage could not end with a routed database in
the time left. It was stopped at 10%. The database before the router is kept
(``6_eco_placed.odb``). The two DRT-1231 pins are on nets that the ECO did not
change; a later round must clear those nets' wires too.

What this run shows: the parasitics, constraints and repairs of the ECO stage meet
setup and hold on run e's extracted wires, before the router's detours are removed.
What it does not show: timing after the ECO's own routing, and whether the router
can clear run e's 75,106 first-pass violations in a working window. The router's
run time on the tile is the open problem (run 017), and a step-by-step repair
strategy is being worked out.
