Run i: padding in the legaliser, far clock loads, global route and the router's first pass
==========================================================================================

Run i is run 027's variant i taken on through the flow, every stage with
``CELL_PAD_IN_SITES_DETAIL_PLACEMENT=1`` on the command line (the placement, tree and
global-route stages all legalise with it):

- ``make cts FLOW_VARIANT=i NUM_CORES=8``, with the tree step of commit 6a8d3f1: the new
  step for far clock loads (``flow/scripts/clock_far_loads.tcl``). Its first start
  stopped at the first ``insert_buffer`` with ``EST-0104 inconsistent parasitics
  state``; the step now estimates the parasitics first, and the second start ran
  through (31 min).
- ``make global-route FLOW_VARIANT=i NUM_CORES=12`` (15 min).
- ``make route-steps FLOW_VARIANT=i NUM_CORES=12 SWP_REPAIR_HOURS=2.6``, with commit
  8384010 checked out (its routing scripts are those of 2dbb031).

The tree
--------

==============================  ===================  ===================
after the tree (estimated)      run f (run 022)      run i
==============================  ===================  ===================
setup WNS / TNS at SS           -21.2 ps / -0.35 ns  -56.9 ps / -4.66 ns
hold WNS / TNS at FF            -3.0 ps / -6.3 ps    -24.3 ps / -25.3 ps
far-load buffers                none                 17, for 30 clock pins
register clock slew, worst      139.7 ps             85.1 ps
clock pins over 60 ps (SS)      117                  98
==============================  ===================  ===================

The clock-slew figures are the tree's clock pins at SS with estimated wires (a scratch
count, not the sign-off's TT figure on extracted wires). The far-load step placed its
buffers half way to registers over 70 um from their driver, among them the twenty
receive-queue registers of run 024's miss (``swp clock far loads: net33136 drives 3 of
its loads over 70 um away; clkfar_12 at (357.7, 108.0)``). Setup after the tree's
repair is 36 ps worse than run f's, on the receive queue's ``walk_offset`` to
``fetch_fields`` paths, the worst path of runs e and f after routing; hold repair ended at
-25.2 ps with ``RSZ-0064 Unable to repair all hold checks within margin``. Neither was
traced further.

Global route
------------

No overflow, 27.28% of the supply (run f 26.96%), 1.737 m of wire (run f 1.713 m), M2
at 51.4% of its reduced capacity (run f 50.8%).

Layer capacities, judged at global route (scratch runs of ``global_route`` on run i's
tree, with the timing of ``estimate_parasitics -global_routing`` at SS and FF):

=======================  =========================  ===============================
                         committed (M2 0.6, M3 0.5,  stronger (M2 0.7, M3 0.65,
                         M4 0.35, M5 to M7 0.15)     M4 0.55, M5 to M7 0.1)
=======================  =========================  ===============================
overflow                 none                        none
demand M2 / M3 / M4      408k / 680k / 634k          313k / 502k / 519k
demand M5 / M6 / M7      366k / 336k / 22k           568k / 547k / 66k
wire                     1.737 m                     1.783 m
setup WNS / TNS          -162.6 ps / -27.9 ns        -164.6 ps / -20.1 ns
hold WNS                 -55.1 ps                    -135.5 ps
=======================  =========================  ===============================

The stronger adjustments move a quarter of the M2 and M3 demand up for 2.6% more wire;
the hold figure is far worse with them and was not traced. Neither went to the router.

The router's first pass
-----------------------

The session was cut off while the first pass ran: the machine was shut down, and the
build folder, the log and the databases of run i went with it. The last progress lines
read from the router's log before that, against run f's (run 024) at the same points::

   run i   Completing 30% with 10683 violations.
           Completing 50% with 16658 violations.
           Completing 70% with 23846 violations.   (1:24:36 into the pass)
           Completing 80% with 26440 violations.   (1:47:41)
   run f   30% 11150, 50% 17256, 70% 24845 (1:07:38), 80% 27827 (1:31)

So padding in the legaliser took 3 to 5% off the violations at equal progress, at a slower
pace on that machine. The pass did not end, so run i has no final count, no repair step
and no timing after routing. With the tree 36 ps worse in setup than run f's and the
router's gain this small, run i was not built again; the next run (029) takes the
committed flow, without the padding.

Not done here: the end of the first pass, repair steps, and any sign-off check on run i.
