Run j rebuilt, and a resume of its router checkpoint after the pin-contact check
===============================================================================

The build folder was lost again with the machine, so run j (the committed flow, no
padding; run 029) was built once more from the repository, at commit 77ba5fc. That commit
adds only the pin-contact check (``flow/scripts/pin_contacts.tcl``), which acts on a
resumed route and not on a route from the global route, so the flow up to the router's
first pass is run 029's. Commands::

   make place cts global-route FLOW_VARIANT=j NUM_CORES=10
   make route-steps FLOW_VARIANT=j NUM_CORES=11 SWP_REPAIR_HOURS=2.4

then the resume of its checkpoint in variant ``j_resume2`` (a copy of
``5_2_route_repair.odb`` and ``5_1_grt.sdc``; ``flow/route_repair.tcl`` with
``SWP_REPAIR_FROM=5_2_route_repair.odb``, 11 threads, ``SWP_REPAIR_HOURS=0.75``).

The machine
-----------

Placement, tree and global route shared the machine with ``.ci/run`` on a clean clone
(4 threads, 87 min, passed). The router ran alone. Its first pass took 1 h 51 min
(cpu 18 h 53 min) against run 029's 51 min (cpu 8 h 44 min) on the same netlist, same
thread count and same violations at every tenth: this machine is about twice as slow per
thread as the last one. So the budget of 2.4 h, set for the last machine, no longer left
room for the first repair step (its estimate is the first pass's time), and the run wrote
its checkpoint after the first pass.

Stage times (ORFS logs): synthesis 19 min, floorplan 4 min, placement 30 min, clock tree
31 min, global route 27 min.

Figures
-------

Every figure repeats run 029 exactly:

==========================  ==================  ==================
                            run 029             run 031
==========================  ==================  ==================
tree, setup at SS           -73.8 ps, -3.95 ns  -73.8 ps, -3953.8 ps
tree, hold                  -28.2 ps, -38.5 ps  -28.2 ps, -38.5 ps
global route                27.01%, 1.714 m     27.01%, 1,714,497 um
router's first pass         54,920              54,920
antenna                     0                   0
==========================  ==================  ==================

The two hold misses after the tree
----------------------------------

A hold report on the tree's database (estimated wires, both corners) names only two
endpoints below zero: ``u_ahb_regs.phase[1]`` (-28.2 ps, at SS) and ``u_ahb_regs.phase[3]``
(-11.0 ps, at FF), both from the AHB address inputs. The capture clock of the AHB
registers comes through the tree's register branch (``clk_regs``: 11,230 registers and
the 12 macros), which starts with six delay buffers that the tree builder put at its root
to match the gated branch (``clkbuf_0_clk``: 752 clock gates and 756 free registers); at
FF the AHB leaf's clock arrives at 404.5 ps, against 330.2 ps for the gated leaf whose
arrival the port's input delay took in this report. The same late leaf is the port-skew
miss of run 024 (``u_ahb_regs.word[10]``). Not yet mended.

The pin-contact check
---------------------

The check (``make pin-contacts``; in every resumed route before the router starts) walks
every stored wire and lists the pins of its own net that a via or a wire point touches
away from all of the pin's access points, which is the router's DRT-1231 condition
(record 029, and the router's start-up, which marks a stored via as connected to any pin
of its net that its enclosure touches). On the platform's routed example it finds 0 of
2,816 contacts; its case (``make pin-contacts-case``, an access point moved) fails as it
must, naming 55 pins.

On run j's checkpoint after the first pass::

   swp pin contacts: 1245 master pins with access points
   swp pin contacts: 167101 routed nets, 1371165 wire points on pin shapes, 909 away from the pin's access points
   swp route steps: 790 pins touched away from their access points, wires of 612 nets cleared

Both pins on which run 030's resume stopped are among them, each with a wire ending and a
via on the pin's M2 shape, away from its access points (database units of 1 nm)::

   u_rx_side.u_queue.g_packet\[384\].value\[0\]$_DFF_P_/D net30066 M2 550629 48177 via
   u_rx_side.u_queue.grant_queue_select\[1\]$_DFF_P_/D net34860 M2 191529 103563 via

Of the 790 pins, 608 are scan-enable, 148 data and 32 scan-in pins of the scan flops,
whose pins have M2 shapes, and 2 are macro pins on M4; 905 of the 909 contacts are on M2.

Resume of the checkpoint (run 032)
----------------------------------

Variant ``j_resume2`` resumed run j's checkpoint after the first pass, with the 612 nets
cleared by the check. The router's own lines::

   swp route steps: 0 pins without an access point
   swp route steps: 790 pins touched away from their access points, wires of 612 nets cleared
   swp route steps: 612 nets without wires
   [INFO DRT-0199]   Number of violations = 38966.
   [INFO DRT-0267] cpu time = 10:47:24, elapsed time = 01:08:00, memory = 27662.35 (MB), peak = 35668.06 (MB)
   swp route steps: step {21 0 1 8 0 8 0.95 3 1} left 38966 violations in 4081 s
   swp route steps: budget reached after 4296 s with 38966 violations
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The step on which run 030's resume stopped after ten minutes visited every tile here in
68 minutes with no DRT-1231; it routed the 612 cleared nets again, every net is routed
(the checkpoint and ``5_2_route.odb`` were written), and the antenna check is clean. Its
count, 38,966, is the first recount of the violations after the resume (they are not kept
in the database), mostly M2 end-of-line keep-out (13,515), M2 spacing (4,012) and M2
shorts (2,487); it is not compared here with the first pass's 54,920, which the router
counted in its own session. The budget (0.75 h) then stopped the run before a repair
step, as meant: this run was to show that a resume no longer stops.

The check on the checkpoint that this resume wrote (``make pin-contacts
FLOW_VARIANT=j_resume2``) fails as it should on such a database::

   swp pin contacts: 167101 routed nets, 1368915 wire points on pin shapes, 276 away from the pin's access points
   FAIL pin contacts: 239 pins touched away from their access points (276 contacts)

All 239 pins are among the 790 cleared before the step: routing those nets again, the
router touched a third of the same pins away from their access points once more. So each
resume clears a few hundred nets again, which the check does by itself; why the router
leaves these contacts in its own session (they are scan-enable, data and scan-in pins with
M2 shapes) was not traced.

What it settled. The DRT-1231 of runs 020, 024 and 030 comes from stored wires that touch
a pin of their own net away from its access points; clearing those nets before the
router starts lets a resumed route run. So the repair no longer has to follow the first
pass in one session: it can go on from a checkpoint in the next session, and the ECO
stage, which routes on the routed database with the same step code, clears such nets
too.

Not done here: the repair steps after the resume, the ECO stage, GDS and final report of
run j, and the sign-off on run j. On this machine the first pass alone takes about 2 h
and a repair step over every tile about as long, so the next session resumes from
``j_resume2``'s checkpoint (``make route-repair FLOW_VARIANT=j_resume2
SWP_REPAIR_FROM=5_2_route_repair.odb``) with the rest of its budget for the repair steps.
