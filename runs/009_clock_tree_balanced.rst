Clock tree with balanced gates, and global routing on the abstract copy
=======================================================================

Run ``c`` took run b's netlist (RTL of commit 0337b08) through the floorplan
again, now with the table macros' abstract copy of
``flow/scripts/macro_views.py``, and on through the clock tree with the gate
balance of ``flow/scripts/clock_balance.tcl`` (commit 0a85660). Its
placement equals run b's (``make report-place``: WNS -7.4 ps, TNS -108.8 ps).

============================  ==============================================
Step                          Result
============================  ==============================================
clock tree                    80 s, BUFx12 LVT
gate balance                  783 BUFx4 in front of early gates
setup repair (worst 20%)      14 min, 442 failing endpoints, 88 worked on
hold repair                   21 min, 25,472 failing endpoints, 23,225 buffers
after the tree                187,568 cells, SLVT 3.9%
============================  ==============================================

Clock arrival at the clk registers at SS, from the balance step::

   clock balance before: free flops 10500, 617.7 to 707.1 ps, mean 644.4; gated branches 752, means 559.5 to 674.6 ps
   clock balance after:  free flops 10500, 617.7 to 707.1 ps, mean 644.4; gated branches 752, means 626.5 to 674.6 ps

After the tree, from the stage's own report::

   worst slack max -19.5   tns max -207.6   worst slack min -99.7   tns min -67831.5

against run 007 on the earlier RTL::

   worst slack max -102.6  tns max -8330.4  worst slack min -76.9   tns min -53878.9

Setup is now within 20 ps. Hold is not: 4,747 endpoints still miss (3,855
scan inputs, 892 data inputs). The worst one is a scan input port into
``u_mbist.mbist``, whose leaf sits 109 ps after the leaf that the port
budget refers to, on a parent buffer with 22 loads and 46.6 fF. The register
tree itself spreads by about 100 ps, more than the gated branches now do, and
the tree builder's six delay buffers at its root add 180 ps of insertion to
every free flop. Removing the tree builder's delay buffers on a copy of run
007's tree made the free flops early instead (skew 251 ps), so the next step
is the tree's own sink clustering and leaf loads, not its delay buffers.

Global routing
--------------

Pin access now completes on the abstract copy::

   [INFO DRT-0084]   Complete 109720 groups.
   [INFO DRT-0166] Complete pin access.
   Took 2074 seconds: pin_access

with no DRT-0073, so every table pin has an access point. The global router
found 6,529 clock nets and left overflow after its first pass; it was in its
extra iterations to remove it (iteration 9 of 30) when these records were
committed, so the final overflow, the congestion map, detailed routing, GDS
and the sign-off run belong to the next run. Pin access alone took 35
minutes at 8 threads, which the next runs must budget for.
