Run k: macro clock pins on buffers of their own, judged after the tree
======================================================================

Run k is run j's placement (a copy of ``3_place.odb`` and the files before it, commit
77ba5fc) taken through the clock tree and global routing with the flow of commit b6c6c25,
whose only change is how the macros' clock pins join the register tree
(``flow/scripts/clock_pins.tcl``). Commands, 4 threads, beside run 033's router at 11::

   make cts FLOW_VARIANT=k NUM_CORES=4
   make global-route FLOW_VARIANT=k NUM_CORES=4

The cause
---------

Run 031 traced the port-skew miss of run f (``u_ahb_regs.word[10]``, 59.4 ps over the
port registers' mean against 55.55 ps, run 024) to a late register leaf. A probe of run
j's tree (estimated wires, SS, the slow corner's latest arrival at each clock pin;
registers on a path from a functional input port or to an output, 6,245 of them, clock
gates aside) finds that leaf to be ``clknet_leaf_208_clk_regs``, the only one with port
registers more than 35 ps from their mean (641.0 ps): ``ev_ecc_corrected`` 683.7 ps,
``word[10]`` 682.1 ps, ``error_event[1]`` 681.5 ps, and the other ``u_ahb_regs.apply_*``
registers on it at 674 ps, against 665 ps on the sibling leaves of the same parent
(``clknet_6_20__leaf_clk_regs``). Its other loads are the table macro's two clock pins
(``u_map.u_macro/wclk`` and ``rclk``), which ``swp::attach_macro_clock_pins`` had hung on
the nearest register leaf after the tree.

The same probe read the macros' clocks on run j from 657.2 to 736.1 ps: the two table
macros ``g_table[0]`` and ``g_table[1]`` at 730.9 and 736.1 ps, about 75 ps after the
registers, since the far-load step (``clock_far_loads.tcl``) measures to a load's outline
centre and gave each of these large macros a buffer half way to it (``clkfar_5``,
``clkfar_16``).

The change
----------

Each macro's clock pins now get a buffer of their own (``clkmacro_N``, the leaf driver's
cell, BUFx12), driven by the parent net of the nearest ungated register leaf and placed at
the pins for the legaliser to settle; the leaf itself no longer carries the macro. Twelve
pins, eleven buffers (the table macro's two pins share one)::

   swp: clkmacro_10 on clknet_6_20__leaf_clk_regs (parent of clknet_leaf_208_clk_regs) drives 2 clock pins of u_rx_side.u_lookup.u_map.u_macro

Figures after the tree
----------------------

Estimated wires, from the flow's own report at the end of the tree step and the probe on
each database:

===================================  ===================  ===================
                                     run j (031)          run k
===================================  ===================  ===================
port registers, latest clock (SS)    683.7 ps             674.6 ps
port registers, mean (SS)            641.0 ps             641.1 ps
latest over mean                     42.7 ps              33.5 ps
macro clocks (SS)                    657.2 to 736.1 ps    655.9 to 678.2 ps
setup, worst and TNS                 -73.8 ps, -3.95 ns   -73.0 ps, -4.58 ns
hold, worst and TNS                  -28.2 ps, -38.5 ps   -2.4 ps, -2.4 ps
hold repair, last worst (margin)     -28.568 ps           +10.001 ps
area growth in hold repair           +1.3%                +1.2%
===================================  ===================  ===================

The latest port registers are now ``u_tx_side.u_tx_credit.limit_q[3]`` and
``u_rx_side.u_buffer.xbar_rxd_data[344]`` (674.6 ps, leaf 326), which were second in run
j too. Run j's hold repair stayed on ``u_ahb_regs.phase[1]`` (-28.568 ps against its
margin) from its 1,580th pass to its end, so it ended with that miss and
``phase[3]``; run k's repair ran to its margin (last line +10.001 ps), and legalisation
left one endpoint at -2.4 ps. Why ``phase[1]`` no longer binds was not traced: its leaf
(204) is not the one that changed, and the input delays refer to a register pin that
``at_mean_arrival`` picks from the whole tree. (Run 036's tree, with one more change,
stopped on ``phase[1]`` again: the clean hold of run k was not the buffers' doing.) Setup TNS is 0.6 ns worse; not traced either. These are
estimates on the tree; the limit is judged on a routed run by the sign-off.

Clock-pin slew, same probe conditions (slow corner, estimated; the sign-off's limit is
60 ps at TT): run j 86 of 35,629 clock pins over 60 ps, run k 74; the worst is the same
in both, 84.6 ps at ``u_rx_side.u_queue.g_newest[1].value[6]`` on the last gated leaf
of ``g_newest[1]`` (12 loads, 19.9 fF, 21.7 ps of wire to that pin). The change does
not touch it.

Global route
------------

Pin access 28 min and global routing 24 min at 4 threads (56 min for the stage, 5.6 GB).
The router did not clear its overflow in 30 extra iterations (run j cleared it in 11);
it then took the non-default rule off five clock nets and cleared it in three more::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_rx_side.u_queue.g_slot\[5\].gated_clk
   (and g_slot[3], [52], [49], [48])

   M2              794984        401816           50.54%             0 /  0 /  0
   M3             1507954        667078           44.24%             0 /  0 /  0
   M4             1395200        630246           45.17%             0 /  0 /  0
   M5             2118804        356457           16.82%             0 /  0 /  0
   M6             1563506        332989           21.30%             0 /  0 /  0
   M7             1582169         20964            1.33%             0 /  0 /  0
   Total          8962617       2409550           26.88%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1709772 um

No overflow, 26.88% of the supply and 1.710 m of wire (run j 27.01%, 1.714 m); antenna
check clean. The five nets are roots of gated clocks in the receive queue, not near the
macros, so the place of the overflow that the extra iterations fought was not the new
buffers' (the congestion map of the failed iterations was not drawn). Run j's placement
needed eleven extra iterations already, so its routing margin in the queue is thin either
way. Those five nets now route at the default spacing.

Not done here: the router. Run k's global route is kept as a start for a later session.
