Placement of the new synthesis: the arbiter's grant register
============================================================

Variant p (the synthesis of commit 8bb205a, run 040) was placed with the committed flow
(``make place FLOW_VARIANT=p NUM_CORES=12``), and variant r (run j's synthesis, the step
before ba74a45) beside it as the control (``make place FLOW_VARIANT=r NUM_CORES=3``).
Figures from ``3_4_place_resized`` (the placement repair, SS, estimated wires) and
``3_5_place_dp``::

   variant  WNS before repair   endpoints   WNS after repair   HPWL after legalising
   r        -206.5 ps           211         +0.4 ps            946,123 um
   p        -387.9 ps           234         -189.1 ps          975,226 um
   p2       -101.3 ps            64         +5.2 ps            967,089 um

Variant r repeats run j's placement figures (-206.5 and +0.4 ps), so the flow and this
machine are not the cause. p's repair stopped improving after about 200 of its 1,150
iterations (-227.4 ps from there on) and ended at -189.1 ps on the arbiter's
``u_tx_side.u_vl_arbiter.entry_match_q[1][12]``. Its clock-tree step
(``make cts FLOW_VARIANT=p``) started from -227.6 ps with 667 failing endpoints, all the
worst ones on that register; it was stopped at the repair's iteration 630 (-240.2 ps).

Diagnosis
---------

The worst path of p's placement (a scratch STA session on ``3_place.odb``, placement
parasitics, cell locations printed)::

   eligible_stay_q[1]  x 105   ->  AND2 at x 262   ->  OA22/AO21/AND5/OA211/AO221 at x 91
   ->  buffers to x 304  ->  NAND2 _149179_ at x 404 (other input: grant_queue[2] at x 398)
   ->  buffers back through x 300, 192, 101, 43  ->  entry_match_q[1][12]/D at x 31
   data at 1239.8 ps

The NAND2 is the arbiter's ``eligible = (grant_queue_q & eligible_pop_q) |
(~grant_queue_q & eligible_stay_q)`` (``rtl/swp_vl_arbiter.sv``), which the core reads
in the same cycle. Flop positions per register (odb, ``3_place.odb``)::

   register                  run r (control)       variant p
   entry_match_q (64)        x 35 to 108           x 31 to 104
   tokens_q, current_vl_q    x 77 to 108           x 81 to 103
   g_queue (560)             x 316 to 396          x 407 to 439
   grant_queue (5)           merged into xbar_txreq_credit, x 76 to 199
   grant_queue (5)           -                     x 391 to 408
   xbar_txreq_credit (5)     x 76 to 199 (4)       x 395 to 413

So the core lies beside the AHB registers that configure it (768 bits of tables and
weights), its queues toward the transmit zone. In run j's netlist ``grant_queue_q`` was
merged into the pin copy ``xbar_txreq_credit`` and that one register sat between the
two; kept apart by run 040's synthesis, ``grant_queue_q`` followed its queue-side loads,
and the grant loop ran from the core to the register and back, some 700 um of wire.

Fix
---

``flow/pre_global_place.tcl`` (PRE_GLOBAL_PLACE_TCL) fixes the five
``grant_queue`` flops, one row apart, at 80 um right of the lookup band's left edge and
28 um below the core's top (x 112.1 um, beside the core), for global placement only;
``flow/global_place.tcl`` sets them PLACED again after it, so that legalisation and the
repairs move them as any other cell. The hook stops with an error when no flop matches
(seen once: the first version matched the names without the backslash that the
database keeps before their brackets).

Variant p2 (commit c28e221's flow, ``make place FLOW_VARIANT=p2 NUM_CORES=12``): the
placer moved the whole arbiter to the core, g_queue to x 81 to 137 um, need_pop_q to x 91
to 124, grant_queue at x 111 to 113; only the pin copy ``xbar_txreq_credit`` spreads
(x 120 to 413) toward its pins. Placement WNS -101.3 ps before the repair (64
endpoints, worst ``u_rx_side.u_queue.walk_offset[7][4]``) and +5.2 ps after it
(``u_tx_side.u_vl_arbiter.xbar_txgnt_src[1]``); HPWL 967,089 um; SLVT 3.5% of cells.
Global placement took 8 min 53 s, the repair 1 min 47 s (p: 12 min 59 s).
