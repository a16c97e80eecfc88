Run s2: run s1's global route routed to no violation, and the ECO repairs with useful skew
==========================================================================================

Variant s2 is run s1's database up to global routing (run 045: the mended RTL, the
committed flow of commit aaa8104), copied file for file from ``results/.../s1`` (every
``1_*`` to ``4_*`` file, ``5_1_grt.odb`` and ``.sdc``, ``bumps.csv``, ``scan_chains.tsv``,
``route.guide``), and routed in one session by the committed router steps (commit
0280546)::

   make route-steps FLOW_VARIANT=s2 NUM_CORES=11 SWP_REPAIR_HOURS=4.6 SWP_REPAIR_STEP_ESTIMATE=5400

``SWP_REPAIR_STEP_ESTIMATE`` stands in for the first repair step's time, so that the budget
admits it after the first pass (run 046's session stopped there). The router's own lines::

   swp route steps: 168565 nets without wires
   swp route steps: step {7 0 3 8 0 8 0.95 1 1} left 54753 violations in 3689 s
   swp route steps: step {14  0 8  8 32  16 0.95 0 0} left 8336 violations in 5641 s
   swp route steps: step {14 -7 8  8 32  16 0.95 0 0} left 374 violations in 2095 s
   swp route steps: step {7  -3 8  8 32  16 0.95 0 0} left 6 violations in 692 s
   swp route steps: step {7  -5 8 16 32  24 0.95 0 0} left 3 violations in 77 s
   swp route steps: step {7  -1 8 16 32  24 0.95 0 0} left 7 violations in 1110 s
   swp route steps: step {7  -4 8 16 32  32 0.95 0 0} left 0 violations in 47 s
   swp route steps: 0 routing violations
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 240610 filler instances.

The first pass left the same 54,753 violations as run s1's (run 046), so the router
repeats at 11 threads. The session took 3 h 44 min (10:21 to 14:05), peak 47.8 GB with
4 GB of swap; 1.454 m of wire and 1,897,407 vias. After the first repair step 8,336
were left, 958 of them shorts on M2 and 729 metal spacing on M3. ``make final
FLOW_VARIANT=s2 NUM_CORES=12`` then wrote ``6_final.odb``, the SPEF, the netlist and the
GDS (10 min); ``make routed-image FLOW_VARIANT=s2`` drew ``runs/swp_port_routed.png``.

Sign-off on the final database (commit 568a94a)
-----------------------------------------------

``signoff run signoff/swp_port.toml -j 4 -D variant=s2 --only lvs,routing,antenna``::

   N/A   antenna      the kit has no antenna rules
   FAIL  lvs          7 of 8 items passed, 257 s
           fail pending/shorts: nothing fails under the pending row swp_port:lvs:shorts: remove the row
   FAIL  routing      6 of 7 items passed, 1371 s
           fail pending/*: nothing fails under the pending row swp_port:routing:*: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

So every LVS and routing item passes on run s2 (the only fails were the stale pending
rows, now removed): no short, no open, the technology LEF's rules hold. LVS traces metal
and vias to the cells' pins (the kit has no LVS deck) and takes the macros as their LEF
pins. ``drc`` has not run on run s2.

``signoff run signoff/swp_port.toml -j 8 -D variant=s2 --only slack,clocks,electrical``
(slack and electrical after 1,250 s)::

   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 562 pins over; worst _235661_/B 0.5876 ns (at most 0.32)
           (TT 398, FF 432; the same in shift and mbist)
   OPEN  slack        52 of 63 items passed
           fail setup/func/SS: -0.17076 ns, u_rx_side.u_ingress.crc_bytes[4] to
                u_rx_side.u_ingress.parse_field[5]; 194 of 70874 endpoints miss, by 5.394 ns in all
           fail hold/func/FF: -0.059321 ns, u_rx_side.u_queue.g_slot[55].value[18] to
                u_rx_side.u_queue.g_slot[59].value[18]/SI; 445 of 70872 endpoints miss
           fail hold/func/TT: -0.058375 ns, 134 endpoints; hold/func/SS: -0.055206 ns, 27
           fail hold/shift/FF: -0.059321 ns, 523 endpoints; hold/shift/SS: -0.056147 ns at
                pcs_rx_bytes[4] to u_rx_side.u_ingress.crc_bytes[4]/D

Setup, hold and data slew read as on run s1's first pass (-170.2 ps, -63.4 ps, 593 pins),
so the repair steps' rerouting did not move them: the misses come from the clock
arrivals and the placement, not from the first pass's detours. The ``clocks`` item
waited on the single-threaded timing audits: those of ``func`` and ``shift`` ended
after about 39 minutes, and the ``mbist`` audit that follows them was stopped 17
minutes in to end the session, so ``clocks`` did not report on run s2 and the
clock-slew row keeps run s1's figure.

CI: ``.ci/run`` passed on a clean clone of commit 2e6a351 (empty HOME, 4 threads,
48 min, beside the audits).

``make report-routed FLOW_VARIANT=s2`` (the flow's extraction, both corners)::

   worst slack max -170.8   tns max -8361.1   worst slack min -61.4   tns min -8068.8
   -170.8  23  u_rx_side.u_ingress.crc_bytes[4]   u_rx_side.u_ingress.parse_field[5]
   -160.5  23  u_rx_side.u_ingress.crc_bytes[4]   u_rx_side.u_ingress.parse_field[6]
   -117.0  15  u_tx_side.u_tx_egress.u_vcrc.slice_sum_q[37]   u_tx_side.u_tx_egress.u_vcrc.out_crc[12]

Where the worst setup comes from
--------------------------------

On run s1's tree database (estimated wires, SS), ``crc_bytes[0]`` to ``[5]`` stand at x
306 to 318 um, y 3 to 6 um, on leaves 788 to 791, and the 16 ``parse_field`` registers at
x 470 to 542 um on nine other leaves. ``crc_bytes`` is a port register (the input
register of ``pcs_rx_bytes``), clocked near the mean register arrival that the port
budgets refer to (659.9 ps), while ``parse_field[10]`` is clocked at 579.8 ps. Every path
from ``parse_field`` has at least 745 ps of setup slack, and hold into it is at least
66 ps. That difference, 80 ps on the tree and 138 ps after routing (run 046), is what
the path misses by.

Useful skew (commit 568a94a)
----------------------------

``flow/scripts/useful_skew.tcl`` puts a ``BUFx4`` in front of the clock pins of failing
setup endpoints that are not port registers, with at least 100 ps of setup slack from
them after one buffer (counted as 35 ps) and 20 ps of hold into them after it (counted as
30 ps), one buffer per leaf net, up to three in a chain. On run s1's tree (estimated,
SS) it took ``parse_field[10]`` from -26.0 to +0.1 ps and TNS from -282.5 to -203.2 ps
with 10 buffers, the worst hold staying at -18.0 ps (309 s). The tree step
(``flow/post_cts.tcl``) and the ECO stage (``flow/eco.tcl``) now run it; run s2's tree was
built before it.

``make eco-repair FLOW_VARIANT=s2 NUM_CORES=3`` (the ECO stage's repairs on its own
extraction of ``6_final.odb``, into variant s2_eco, 27 min beside the sign-off)::

   swp eco before:              setup -170.8  TNS -8361.1  hold -61.4
   repair_design:               39 buffers on 56 slew nets, 6 resized
   swp eco after useful skew:   setup -116.1  TNS -3087.4  hold -61.4   (62 buffers, three rounds)
   repair_timing -setup:        111 cells resized, -51.6 ps, 4 endpoints left (RSZ-0062 at parse_field[10])
   repair_timing -hold:         -7.6 ps (RSZ-0064 at u_tx_side.u_tx_egress.in_bytes_q[3])
   swp eco: 2577 nets to route

Against run s1's ECO repairs without useful skew (-97.5 ps, run 046), the same sizing now
ends at -51.6 ps. The new nets are timed without wires until the route session. That
session (``make eco-route FLOW_VARIANT=s2``: one step over every tile, about an hour,
then repair steps) has not run; after it, the full sign-off with ``drc``.
