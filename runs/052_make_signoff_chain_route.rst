Run 052: make signoff's layout chain, the route and the final report of variant base
=======================================================================================

The second session of the chain that run 051 started. The same clean clone (now at commit
bea025b, whose changes after da24bb8 touch only ``README.md``, ``runs/``,
``signoff/pending`` and a ``Makefile`` comment), its ``build`` a link to the build folder
of run 051, an empty HOME, and an 8 GB swap file added outside the repository for the
router::

   make signoff NUM_CORES=11          started 13:03

The chain took the stages of run 051 as they stood (``3_place.odb``, ``4_cts.odb``,
``5_1_grt.odb``) and began at the router's steps from the global route, as the
``Makefile`` says it does after a stop part way through a stage.

Detailed routing
----------------

``make route-steps`` (``flow/route_repair.tcl``, 10 h budget), 168,539 nets without
wires::

   swp route steps: step {7 0 3 8 0 8 0.95 1 1} left 55619 violations in 4264 s
   swp route steps: step {14  0 8  8 32  16 0.95 0 0} left 8825 violations in 5275 s
   swp route steps: step {14 -7 8  8 32  16 0.95 0 0} left 409 violations in 2596 s
   swp route steps: step {7  -3 8  8 32  16 0.95 0 0} left 6 violations in 689 s
   swp route steps: step {7  -5 8 16 32  24 0.95 0 0} left 4 violations in 646 s
   swp route steps: step {7  -1 8 16 32  24 0.95 0 0} left 3 violations in 282 s
   swp route steps: step {7  -4 8 16 32  32 0.95 0 0} left 3 violations in 259 s
   swp route steps: step {7  -2 8 32 32  32 0.95 0 0} left 3 violations in 238 s
   swp route steps: step {7  -6 8 32 32  80 0.95 0 0} left 2 violations in 247 s
   swp route steps: step {7  -3 8  8 32  80 0.95 2 0} left 2 violations in 98 s
   swp route steps: step {7   0 8 32 32  80 0.95 0 0} left 2 violations in 70 s
   swp route steps: step {5  -2 8 64 64 160 0.95 0 0} left 2 violations in 69 s
   swp route steps: step {7  -4 8  8 32 400 0.95 2 0} left 2 violations in 116 s
   swp route steps: step {7  -1 8 64 64 400 0.95 0 0} left 2 violations in 101 s
   swp route steps: 2 routing violations
   [INFO ANT-0002] Found 0 net violations.

- The first pass and the first repair step left the same counts as in run 051 (55,619
  and 8,825), so the router repeats at 11 threads. The first pass took 4,264 s here
  against 3,388 s in run 051; the machine swapped up to 2 GB in this session.
- The session took 4 h 10 min (13:03 to 17:13), peak 47.9 GB. Wire: 1,419,040 um and
  1,888,583 vias (run s2: 1.454 m, 1,897,407).
- The step list ran out with two violations left (``5_route_repair_drc.rpt``), both on
  clock leaf nets of the receive queue:

  - a short on M6 between ``clknet_0_u_rx_side.u_queue.g_slot[8].gated_clk`` and
    ``clknet_0_u_rx_side.u_queue.g_slot[74].gated_clk`` at (223.349, 102.912);
  - M3 spacing between ``VDD`` and ``clknet_0_u_rx_side.u_queue.g_packet[128].gated_clk``
    at (461.397, 70.993).

  ``flow/route_repair.tcl`` writes the route whatever the count once every net has wires,
  so the chain went on. Variant ``base`` therefore has two router violations. The ECO
  route of ``base_eco`` (``flow/eco.tcl``) runs the router's steps again, its first two
  over every tile, and fails its stage, and with it ``make signoff``, if any violation is
  left; whether it clears these two has not been seen.
- Run s2 (run 047) ended at no violation after the seventh step, on a different netlist
  and placement (run 051).

Final report and GDS
--------------------

``do-finish do-gds`` from 17:13 to 17:27: fill, the final report (the flow's own drop
analysis: worst VDD 28.3 mV, VSS 28.0 mV at the slow corner), ``6_final.gds``. The flow's
final report prints no timing here (``SKIP_REPORT_METRICS``).

ECO stage, first part
---------------------

``make eco-repair FLOW_VARIANT=base`` into ``base_eco`` began at 17:28. Its extraction of
the routed ``6_final.odb`` and the timing before any change (``swp eco before``, the
flow's SDC, slow and fast corners)::

   worst slack max -668.1
   tns max -254341.7
   worst slack min -88.9
   tns min -1228.3

against run s2's -170.8 ps, TNS -8.36 ns, hold -61.4 ps on its own routed layout (run
047). Then, from ``6_eco_repair.log``:

- design repair: 147 slew and 5 capacitance violations, 96 buffers, 3 cells resized;
- useful skew (``swp::delay_capture_clocks``): setup -627.5 ps, TNS -195.3 ns;
- setup repair by sizing alone: 1,037 endpoints failing before and after, 341 cells
  resized (131 of them to another threshold voltage), ended with RSZ-0062 at -627.5 ps,
  TNS -188.8 ns, the worst endpoint the clock-gate enable
  ``u_rx_side.u_queue.g_slot[30].u_gate.u_cell/ENA`` (the tree step of run 051 stopped at
  the same kind of endpoint, ``g_slot[42]``);
- hold repair: 771 endpoints, 654 hold buffers, hold +10.0 ps (the margin), TNS 0;
- legalisation placed 1,036 cells, moving them at most 20.2 um; 2,139 nets changed, 2,433 nets to
  route; ``6_eco_placed.odb`` written at 18:00 (32 minutes in all, with the extraction).

The ECO route (``make eco-route FLOW_VARIANT=base``) had reported 1,594 pins without an
access point and gone on to the router's pin access when the chain was stopped
at 18:01 to end the session. The next ``make signoff`` takes ``6_eco_placed.odb`` as it
stands and starts at that route.

Where the chain stands
----------------------

Variant ``base`` has its final GDS (two router violations). ``base_eco`` has its placed
ECO database; its route, ``base_eco_vt`` and the sign-off have not run. The layout that
the chain builds misses setup by about four times run s2's figure after routing, and by -627.5 ps over 1,037 endpoints after the ECO
repair (run s2_eco: -58.9 ps at sign-off over 32, run 049); the causes were not traced
(see run 051). These are the flow's own figures on its own extraction; no sign-off has
judged this layout.

The swap file was taken off again at the end of the session. Nothing was left running.
