Synthesis: keep on the flops without the early flatten
======================================================

Run 039 left the synthesis change of commit ba74a45 (flatten, bit split and unread-bit
clean-up, then ``keep`` on every flop, in ``flow/canonicalize.tcl``) with a clock-tree
setup of -206.6 ps at the receive queue's clock-gate enables, traced to deeper enable
logic in the netlist. This machine was new, so every variant below was synthesised
again from the committed RTL (unchanged since fbc4028) with the flow of commit bcfcdb2,
each with ``make synth FLOW_VARIANT=<v> NUM_CORES=4
SYNTH_CANONICALIZE_TCL=<trial script>`` (variant m with the committed script).

=======  ===============================================================================
variant  canonicalize step after ``memory_collect; memory_map``
=======  ===============================================================================
m        commit ba74a45: ``flatten``, ``opt_clean``, ``splitcells`` on flops until their
         count is stable, ``keep`` on every flop
n        as m without ``keep``
p        ``keep`` on every flop, nothing else
q        ``keep`` only on the word registers whose bits m has and n lacks (76 cells,
         selected by their ``$driver$NAME`` cells)
r        nothing (the step of run j, before ba74a45)
=======  ===============================================================================

Each synthesised netlist (``1_synth.odb``, ideal clocks, SS) was read by two scratch
scripts in OpenROAD (not in the repository): the worst path through
``u_rx_side.u_queue.g_slot[47].u_gate.u_cell/ENA`` (the endpoint of run 039), and the
setup slack at all 751 clock-gate enables::

   variant  flops   cell area   slot 47 ENA path       worst ENA slack   ENA slack < 500 / 550 / 600 ps
   m        35,064  39,518.8    559.7 ps, 13 cells     462.3 ps          8 / 25 / 70
   n        34,872  39,328.9    529.8 ps, 13 cells     456.9 ps          15 / 42 / 77
   p        35,086  39,490.3    415.9 ps,  9 cells     501.7 ps          0 / 19 / 82
   q        34,943  39,413.3    492.7 ps, 12 cells     480.2 ps          7 / 26 / 54
   r        34,877  39,341.2    425.8 ps, 10 cells     476.5 ps          8 / 42 / 85

Variant r reproduces run j's synthesis exactly (34,877 flops, 39,341.2 um2, 425.8 ps on
the slot 47 path, the figures of run 039). Variant n shows that the deep enable logic
of m comes with the flatten and bit split, not with ``keep``: without ``keep`` the
slot 47 path is still 529.8 ps. The bit split turns every word register into single
bits before Yosys's word-level passes, and the logic that ABC then receives differs; no
single pass was isolated. ``keep`` itself blocks only the register merge: on a small
case (two registers with the same enable, reset and next state) ``opt_dff`` still
folded enable and reset into both flops with ``keep`` set, and ``opt_merge`` removed
none of them.

Variant q shows why a narrow list does not serve: the merge pairs a collar's
``u_collar.addr`` with its wrapper's ``collar_addr``, and a ``keep`` on one of the two
let the other be merged into it, so q still lost 148 of p's flops (the collars'
``addr``, ``active``, ``read``, ``write``, the arbiter's ``grant_queue`` and
``xbar_txreq_credit``, and others).

Variant p is taken (commit 8bb205a): ``keep`` on every flop right after the arrays are
mapped, nothing else. It has 22 more flops than m, unread bits that cross a module
edge. ``make synth FLOW_VARIANT=base`` with the committed script gave a netlist
byte-identical to p's (``cmp`` of ``1_2_yosys.v``). The canonicalize step takes 1 min
33 s and 5.6 GB here (m: 12 min and 13.8 GB on the machine of run 039).

The sign-off's rtl check on p's synthesised netlist (``signoff run
signoff/swp_port.toml -j 2 -D variant=p -D final=1_synth --only rtl --out
/var/cache/signoff_rtl_p``, 677 s)::

   FAIL  rtl          7 of 8 items passed, 677 s
           fail pending/*: nothing fails under the pending row swp_port:rtl:*: remove the row
           note: not a full proof: 17 of 107704 compare points rest on 20000 random cycles
                 (u_rx_side.u_vcrc.out_crc[10], u_rx_side.u_vcrc.out_crc[8], ...)

Outputs, registers and macro inputs pass; only the pending row, which stands until a
final netlist passes, fails. The 17 points on random cycles are the check's own note,
not a proof.

Not shown here: whether p's tree meets the timing that run j's did. The enable figures
above are on ideal clocks and no wires, and one path of one gate was the only measure
of run 039; p's placement and tree follow in the next record.
