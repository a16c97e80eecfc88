rtl check: registers merged by synthesis
========================================

The sign-off's ``rtl`` check has failed on every netlist so far: on the synthesised
netlist of run j (run 035) and on run j_resume2's final one (run 037) it reports 4
outputs (``xbar_txgnt_vl[3]``, ``xbar_txreq_credit[1]``, ``[3]``, ``[4]``), about 2,500
register next states and 1,210 macro inputs as different, and 217 to 220 RTL registers
without a partner.

The cause
---------

The check pairs a netlist register with an RTL register by its instance name without the
cell suffix (``$_SDFF_PN0_`` and the like). Every unpaired name of the report exists in
the netlist under exactly that name, for example::

   \u_tx_side.u_vl_arbiter.current_vl_q[1][2]$_SDFFCE_PN0P_
   \u_rx_side.u_ingress.ev_rx_block[0]$_SDFF_PN0_

so naming is not the cause. The check names an RTL register after the first of its
nets, which is the port when the register drives one (``xbar_txreq_credit[3]`` for
``u_tx_side.u_vl_arbiter.xbar_txreq_credit[3]``).

Synthesis merges registers that have the same next state, clock and reset (Yosys
``opt_merge``), and keeps one name:

- the arbiter (``rtl/swp_vl_arbiter.sv``) registers ``grant_queue_q <= grant_onehot``
  and its pin copy ``xbar_txreq_credit <= grant_onehot``; the netlist has no
  ``grant_queue_q``. Bits 2 and 3 of ``xbar_txgnt_vl`` and ``xbar_txreq_credit[4]``
  are all driven from one register, since VL15 codes as 4'd15;
- the ingress (``rtl/swp_rx_ingress.sv``): ``previous_queue`` and ``previous_len``
  repeat ``decide_queue`` and ``decide_len``, and ``parse_tail`` repeats four bits of
  ``parse_data``;
- the BIST mode flag ``mbist``, registered in the AHB slave, the link control and the
  BIST controller; only ``u_mbist.mbist`` is left;
- registers of the BIST collars in the memory wrappers.

An RTL register without a partner is left free in the check's induction, so every
register that it feeds is reported different too (through ``eligible`` in the arbiter
and ``link_open``), and the outputs behind them are reported "unmatched". The check's
own verdict for all four outputs is "unmatched", which it uses for a difference that runs
only through unpaired registers, and no output is reported "differs". This was worked out
on single modules synthesised in a scratch folder, which reproduced exactly the unpaired
registers of the report (13 in the arbiter, 15 in the ingress, 29 in the lookup's
collars).

The change
----------

``flow/canonicalize.tcl`` (commit ba74a45) flattens the design after the arrays are
mapped to flops, removes the register bits that nothing reads (``splitcells`` on the
flops and ``opt_clean``, until their count stops changing), and sets ``keep`` on every
flop, which ``opt_merge`` does not merge. A bare ``keep`` without the clean-up held 22
unread lookup registers in a trial, which is why the clean-up comes first.

Variant m: synthesis of the committed RTL with the change (``make synth FLOW_VARIANT=m
NUM_CORES=3``), and the check alone on its netlist (``signoff run signoff/swp_port.toml
-j 2 -D variant=m -D final=1_synth --only rtl --out /var/cache/signoff_rtl_m``)::

   FAIL  rtl          7 of 8 items passed, 1927 s
           fail pending/*: nothing fails under the pending row swp_port:rtl:*: remove the row
           note: not a full proof: 21 of 107671 compare points rest on 20000 random cycles
                 (tbl_rdata[4], u_rx_side.crc_out[12], u_rx_side.u_vcrc.slice_sum_q[45] and 18 more)

so outputs, registers and macro inputs all pass; the one failing item is the pending row,
which stands until a final netlist passes too.

====================================  ======================  ======================
synthesised netlist                   run j (before)          variant m (after)
====================================  ======================  ======================
cells                                 141,711                 142,490
flops                                 34,877                  35,064
cell area (Yosys, um2)                39,341.2                39,518.8
canonicalize step                     3 min 45 s, 5.5 GB      12 min, 13.8 GB
``rtl`` outputs, registers, macros    4, 2,461, 1,210 differ  pass
====================================  ======================  ======================

The 187 added flops are the RTL's own second copies (the pin copy of the arbiter's
grant, for one). Variant m's floorplan and placement then ran with the committed flow
(``make place FLOW_VARIANT=m NUM_CORES=4``): legalised HPWL 1,005,691 um (run j 993,208,
+1.3%), and after the placement repair the worst setup slack is -15.1 ps at 4 endpoints in
the transmit CRC (``u_tx_side.u_tx_egress.crc[9]``; run j +0.4 ps), within the 5% of the
period that the route needs to start from. Its tree step (``make cts FLOW_VARIANT=m
NUM_CORES=4``) then ended much worse than run j's::

   swp_port run m:  worst slack max -206.6   tns max -19909.5   worst slack min 1.2
   swp_port run j:  worst slack max -73.8    tns max -3953.8    worst slack min -28.2

The worst endpoints are the clock-gate enables of the receive queue's packet slots
(``g_slot[47].u_gate.u_cell/ENA`` and others, about -180 to -223 ps on estimated wires). On
the worst path the launching register ``u_rx_side.u_queue.head_select[4]`` is clocked at
733 ps and the slot's gate at 495 ps, as the gate sits above its gated subtree, and the
path runs through three long-wire buffer pairs (one of them 153 ps), so the queue's head
selection was placed far from the slots that it enables. On run j the tree step's worst
was ``walk_offset`` (-73.8 ps), and the same gate's worst path had +34.7 ps.

The same path on both trees (a scratch STA session on each ``4_cts.odb``, estimated
wires, SS; ``report_checks -from head_select[4] -through g_slot[47].u_gate.u_cell/ENA``)::

   run j:      12 cells from head_select[4] to the gate enable, data at 1232 ps,  slack +220.3 ps
   variant m:  20 cells (a slew buffer, AND5, OAI21, OA21, AO31, OA21, OR3, NOR2, OA211,
               AND4, OA211 and three long-wire buffer pairs), data at 1650 ps, slack -206.6 ps

So synthesis built the slot enable logic deeper in variant m, and its placement then
stretched it over three long wires: the regression follows the netlist, not the tree.
Which part of the change does this (the ``keep`` on every flop, which may hold back
rewrites of the logic around registers, or the early ``flatten``) was not found. A
narrower change, ``keep`` only on the registers that the merge removes, is the next
trial; until a layout of the change meets the tree's timing, the change costs setup at the
queue's clock gates. Not done here: the flow and the sign-off on a layout of variant m (its
placement was started in this session), so the final netlist's ``rtl`` verdict, and the
change's effect on timing and utilisation, are still to come. The 21 compare points that
rest on random cycles are the check's note, not a pass by proof.
