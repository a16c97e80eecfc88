First clock tree and the first attempt at global routing
========================================================

Run ``a`` took the RTL of run 006 (commit a71a966, the same netlist and
placement, placed WNS -140.3 ps) on through the clock tree with the new
stage scripts of commit f11c922: the memories' clock pins leave the clock net
before CTS and join the nearest ungated leaf after it, the constraints are read
again with the tree built, setup is repaired on the worst 20% of endpoints and
hold at the fast corner with a 10 ps margin. Global routing then stopped at pin
access.

============================  ==============================================
Step                          Result
============================  ==============================================
clock tree                    101 s, BUFx12 LVT, 77 delay buffers
macro clock pins              12 pins hung on leaves 4 to 17 um away
setup repair (worst 20%)      49 min, 3,776 failing endpoints, 755 worked on
hold repair                   14 min, 24,115 failing endpoints, 18,767 buffers
after the tree                188,432 cells, SLVT 6.4%
global routing                DRT-0073 at pin access, 41 s in
============================  ==============================================

After the tree, from the stage's own report::

   worst slack max -102.6   tns max -8330.4   worst slack min -76.9   tns min -53878.9

The first repair pass started at -390 ps on ``test_mode`` into the TAP, a
static mode pin that the flow constraints timed as a fabric input and that
therefore counted as a clk-to-tck crossing once the budgets followed the tree.
Those paths are now false paths in ``flow.sdc`` only (the mode files hold the
pin by case analysis).

Clock skew between gated and free branches
-------------------------------------------

The tree builder puts the clock gates on the macro tree and the free flops on a
register tree of their own, and balances the gates' clock pins, not the flops
behind them, against the register tree. At the slow corner a flop behind the
observation gate of a buffer macro is clocked at 495 ps and a free flop of the
receive queue at 635 ps, and ``report_clock_skew`` reads 266 ps at SS and
184 ps at FF (a copy of the tree built on the same placement). That skew is
where the remaining hold misses come from::

   u_sram.observation[70] (495 ps) -> u_queue.head_select[2]/SI (635 ps)   hold -76.9 ps at SS

The repair left 3,758 hold endpoints (2,960 scan inputs, 798 data inputs).
``-balance_levels`` changed nothing. Removing the tree builder's delay
buffers was tried on a copy and is not yet judged.

Pin access of the turned table macros
-------------------------------------

The router stopped with::

   [ERROR DRT-0073] No access point for u_rx_side.u_lookup.g_table\[1\].u_sram.u_macro/rd_out[0] (fakeram7_2048x39).
   [ERROR DRT-0073] No access point for u_rx_side.u_lookup.g_table\[0\].u_sram.u_macro/rd_out[0] (fakeram7_2048x39).

The table macros stand turned (MXR90 and R270) because they are taller than
the core, so their M4 pins lie along a horizontal edge and can only be reached
by a V4 via. In the kit's abstract an M4 supply stripe ends 24 nm from
``rd_out[0]``, and no via enclosure clears it. Shifting the macros by one or
two M5 tracks, and removing the macro's obstructions in a scratch copy, left
the error as it was. ``flow/scripts/macro_views.py`` now makes a run-time copy
of the abstract in which the stripe ends near left-edge pins stand 72 nm
further back (48 of 434 rectangles); the flow reads that copy.

Not done in this run: detailed routing, GDS and the full sign-off.
