Run p2: detailed routing, first pass and one repair step
========================================================

Run p2's global route (run 042) was routed in one session with the committed flow
(commit c28e221 for the flow; records and README after it)::

   make route-steps FLOW_VARIANT=p2 NUM_CORES=11 SWP_REPAIR_HOURS=2.4

The router's own lines (``flow/scripts/route_steps.tcl``)::

   swp route steps: 0 pins without an access point
   swp route steps: 167225 nets without wires
   swp route steps: step {7 0 3 8 0 8 0.95 1 1} left 57582 violations in 3466 s
   swp route steps: step {14  0 8  8 32  16 0.95 0 0} left 9169 violations in 5188 s
   swp route steps: budget reached after 8698 s with 9169 violations
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   [INFO DPL-0001] Placed 239769 filler instances.

So: first pass 57,582 violations in 58 min (run j 54,920 in 51 min), one repair step
to 9,169 in 86 min (run j 8,094 in 73 min), every net routed (``5_2_route.odb``
written, which the script does only when ``design_is_routed`` holds), antenna clean,
filler cells placed (utilization 55% with them counted as the flow reports it). Peak
memory 47.3 GB in the repair step, with 2 GB of swap in use.

The checkpoint ``5_2_route_repair.odb`` is where the next repair steps resume
(``make route-repair FLOW_VARIANT=p2 SWP_REPAIR_FROM=5_2_route_repair.odb``). The
budget stopped the session before the second step, since the first step's own time no
longer fitted in what was left.

Not done in this session: the violations were not classified by layer or rule, the
timing on this route was not read, the ECO stage and the full sign-off have not run on
it. The final report and GDS (``make final FLOW_VARIANT=p2``) and the ``rtl`` check on
the routed netlist were started at the end of the session; their outcome is in the
README where they ended in time, and otherwise not known.

End of the session: ``make final FLOW_VARIANT=p2 NUM_CORES=10`` wrote ``6_final.odb``,
``6_final.gds``, the SPEF and the hand-off netlist (rc 0; the stock metric reports are
skipped, SKIP_REPORT_METRICS, so it printed no slack). ``make routed-image
FLOW_VARIANT=p2`` wrote ``runs/swp_port_routed.png``. The ``rtl`` check on the routed
netlist (``signoff run signoff/swp_port.toml -j 3 -D variant=p2 -D final=5_route
--only rtl --out /var/cache/signoff_rtl_p2_route``, 727 s)::

   FAIL  rtl          7 of 8 items passed, 727 s
           fail pending/*: nothing fails under the pending row swp_port:rtl:*: remove the row
           note: compared only with scan_en = 0
           note: not a full proof: 11 of 107671 compare points rest on 20000 random cycles

Outputs, registers and macro inputs pass on the routed netlist (fill cells, added after
it, carry no logic), so the ``rtl`` pending row is removed.
