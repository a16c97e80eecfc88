Run s2_eco_vt_eco: the ECO stage again on s2_eco_vt, on sign-off's parasitics
===========================================================================

Sign-off's routing check and timing audits on run 049's s2_eco_vt, the causes of its setup,
clock-slew and data-slew misses, and a second ECO round from it (variant s2_eco_vt_eco) with
the stage of commit 3f81b4d.

Sign-off on s2_eco_vt, the checks left unfinished in run 049
------------------------------------------------------------

``signoff run signoff/swp_port.toml -j 4 -D variant=s2_eco_vt --only routing`` (commit
9056393)::

   FAIL  routing      6 of 7 items passed, 1232 s
           fail pending/*: nothing fails under the pending row swp_port:routing:*: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   figures: wire_length_um=1.4533e+06

The check ran its strips at two tile sizes (17 and 21.3); their markers (344 and 100, as on
s2_eco in run 049) shared no location, and the check passes every item of its own. The
routing row of ``signoff/pending`` is removed.

``signoff run signoff/swp_port.toml -j 6 -D variant=s2_eco_vt --only
clocks,sdc,constrained,exceptions,goals``::

   PASS  exceptions   3 of 3
   PASS  constrained  26 of 26
   PASS  sdc          30 of 30
   OPEN  clocks       21 of 24: slew/func, shift and mbist at TT: 103.34 ps (at most 60),
                      u_rx_side.u_queue.g_slot[23].value[4]/CLK, 10 of 34416 pins over
   ERROR goals        0 of 5: the bench figures come from the bench check, which this
                      --only run left out (goals passes in a full run: run 037)

Causes read on s2_eco_vt
------------------------

With sign-off's SS and FF parasitics (``parasitics/SS.spef``, ``FF.spef`` of run 049's full
sign-off) loaded in a flow session (scratch scripts outside the repository):

- Setup -8.4 ps at the ``xbar_rxgnt_tag`` inputs: sign-off counts the input budget from
  ``u_rx_side.u_queue.g_packet[267].value[34]``/CLK, the register at the mean arrival on its
  own SS timing (648.6 ps); the flow's SDC still named ``start_fifo[6][15]``, the register
  that the tree step chose on estimated wires. Read with that SDC the flow showed 0.0 ps;
  with the project's SDC sourced again on these parasitics, -6.8 ps. The path itself carries
  an ``HB4xp67`` hold cell at the port (170 ps at SS).
- Clock-pin slew: the leaf net ``clknet_2_0__leaf_u_rx_side.u_queue.g_slot[23].gated_clk``
  (a BUFx12 at 39 ps driving 8 sinks within 27 x 21 um) has 142 um of wire, among it a 25 um
  M3 run at x 160.3 um down to y 47 um, 20 um below every sink, and 4.3 kohm in all; its far
  sinks read 109 ps at SS. Five more clock nets had a pin over 60 ps at SS or FF on these
  parasitics (6 nets, 18 pins).
- Data slew: the worst pin, ``_165955_/B1``, hangs on ``place23825`` (BUFx2) driving 39.8 fF
  at 263 ps; the wire takes it to 470 ps. The ECO's ``repair_design`` had read its own
  extraction, on which the stage found 56 slew misses against sign-off's 98.
- Hold: 7 endpoints under 10 ps at FF, 8 under 0 at FF or SS.

ECO repairs (commit 3f81b4d)
----------------------------

``make eco-repair FLOW_VARIANT=s2_eco_vt NUM_CORES=4
SWP_ECO_SPEF_DIR=build/signoff_full_s2ecovt/parasitics SWP_ECO_SDC=1
SWP_ECO_CLOCK_SLEW_PS=60 SWP_ECO_SLEW_MARGIN=10 SWP_ECO_HOLD_PAD=1
SETUP_SLACK_MARGIN=10`` (about 10 minutes; the parasitics folder is run 049's full sign-off
on s2_eco_vt, written under that name)::

   swp eco before:                        setup 0.0 ps; hold -13.5 ps
   swp eco with the constraints read again: setup -6.8 ps, TNS -12.9 ps; hold -13.5 ps
   6 clock nets to route again (worst 109.1 ps at SS)
   repair_design (10% slew margin):       46 slew violations, 8 resized, 24 buffers in 38 nets
   swp eco after useful skew:             0 buffers; hold -31.9 ps (the new buffers in front
                                          of SRAM data inputs: wd_in[34] worst)
   repair_timing -setup:                  32 resized (2 up, 30 VT)
   repair_timing -hold:                   30 hold buffers; RSZ-0064 at in_bytes_q[3] (-2.7 ps)
   swp eco after hold repair:             setup +2.0 ps; hold -2.7 ps
   swp hold pad:                          in_bad_q/D HB2xp67 (9.1 to 15.1 ps),
                                          in_bytes_q[3]/D HB3xp67 (-2.7 to 12.4 ps)
   swp eco after the delay cells:         setup +2.0 ps; hold +10.0 ps
   227 nets to route (220 changed, 6 clock nets)

The first version of ``flow/scripts/hold_pad.tcl`` read setup at a pin from the first path
that ``find_timing_paths`` returned, one for each path group in no order of slack; on a trial
(scratch session on s2_eco_vt, before the hold repair) it padded ``u_ahb_regs.select_high`` with
a BUFx2 while reading 296 ps of setup there, and setup fell to -18.6 ps on the path from
``ahb_haddr[5]``. It now takes the least slack of the groups; on the same trial it left that
pin and ``select_low`` alone (setup 7.8 and 8.7 ps) and setup stayed at -6.8 ps.
``flow/scripts/useful_skew.tcl`` reads the first path in the same way; it added no buffer in
this run, and it is not changed here.

ECO route
---------

``make eco-route FLOW_VARIANT=s2_eco_vt NUM_CORES=10 SWP_ECO_ROUTE_HOURS=2.5
SWP_REPAIR_STEP_ESTIMATE=900``, beside the audits above for its first 30 minutes::

   swp route steps: 124 pins without an access point (new hold and delay cells)
   swp route steps: 420 pins touched away from their access points, wires of 295 nets cleared
   swp route steps: 522 nets without wires
   swp route steps: step {21 0 1 8 0 8 0.95 3 1} left 4127 violations in 2116 s
   swp route steps: step {14  0 8  8 32  16 0.95 0 0} left 130 violations in 2886 s
   swp route steps: budget reached after 5448 s with 130 violations

Peak 42.1 GB (41.5 GB in the second session). The session wrote its database with 130 violations (59 shorts, 27 rechecks, 18
Lef58EolKeepOut, 17 Metal Spacing, 6 cut spacing, 3 end-of-line), mostly at x over 500 um.
A second session (``SWP_ECO_ROUTE_FROM=6_eco_route1.odb``, 12 threads, 2.0 h) found every pin
accessible, cleared the wires of 86 nets and again ran two steps in its budget::

   swp route steps: step {21 0 1 8 0 8 0.95 3 1} left 2973 violations in 2568 s
   swp route steps: step {14  0 8  8 32  16 0.95 0 0} left 130 violations in 2760 s
   swp route steps: budget reached after 5440 s with 130 violations

Each session's first two steps visit every tile (43 and 46 minutes here), so a budget that
admits only those two cannot gain; run 049's single session reached 0 in its fourth step. A
third session (``make eco-route FLOW_VARIANT=s2_eco_vt NUM_CORES=13
SWP_ECO_ROUTE_FROM=6_eco_route2.odb SWP_ECO_ROUTE_HOURS=3.5 SWP_REPAIR_STEP_ESTIMATE=900``,
alone on the machine, peak 43.0 GB) reached 0::

   swp route steps: 86 nets without wires
   swp route steps: step {21 0 1 8 0 8 0.95 3 1} left 2514 violations in 2387 s
   swp route steps: step {14  0 8  8 32  16 0.95 0 0} left 149 violations in 2323 s
   swp route steps: step {14 -7 8  8 32  16 0.95 0 0} left 15 violations in 907 s
   swp route steps: step {7  -3 8  8 32  16 0.95 0 0} left 0 violations in 13 s
   swp eco: 0 routing violations
   swp eco after: setup -5.2 ps, TNS -9.8 ps; hold +3.6 ps

(the stage's own extraction, with the start SDC, whose port budgets still count from the tree
step's register). Its ``6_1_fill.odb`` is routed with no router violation. The final report
and GDS that the target runs after it had not finished when the session ended, and no
sign-off has run on s2_eco_vt_eco.

The flow's view after the second session (its own extraction, the project's SDC read again,
scratch session): setup -5.2 ps (three AHB counter registers, ``g_queue_counters[3]`` and
``g_error_counters[4]`` and ``[6]``), hold +8.8 ps, one pin over 0.32 ns of slew
(``_265044_/C``, 322 ps). The rerouted leaf net of ``g_slot[23]`` took the same path as
before (the 25 um M3 run at x 160.3 um down to y 46.9 um) and its far sinks still read
111 ps at SS: the detour comes from the global route through the packet array, not from the
earlier detailed route, so rerouting does not mend it. Splitting its sinks between two
drivers, or guiding it, is the next step.

What this run shows: sign-off's routing check passes on s2_eco_vt; the ECO stage on
sign-off's parasitics closes setup (+2.0 ps) and hold (+10.0 ps) before its route with 56 new
cells, and the third route session routes it with no router violation. What it does not: any
sign-off on s2_eco_vt_eco (its final report and GDS had not finished), setup in the flow's
routed view (-5.2 ps at three AHB counter registers, which the VT ECO is for), and the
clock-pin slew. Next: ``make do-6_report do-gds`` for s2_eco_vt_eco, ``make eco-vt`` with
sign-off's parasitics of it, then the full sign-off.

The VT ECO's new settings (``SWP_VT_SPEF_DIR``, ``SWP_VT_SDC``, ``SWP_VT_SETUP_TARGET`` in
``flow/eco_vt.tcl``, commit 3f81b4d) were written for the routed s2_eco_vt_eco and have not run.
