The rtl check on run j's synthesised netlist
============================================

``signoff run signoff/swp_port.toml -j 1 -D variant=j -D final=1_synth --only rtl
--out <scratch folder>`` (signoff 1.6d, commit 77ba5fc, 23 min beside run 033's router),
on run j's ``1_synth.odb``: the netlist straight from synthesis, before scan, placement
and the tree. The question was whether the check's differences come from the layout
steps or from synthesis.

The run's lines::

   OPEN  rtl          3 of 6 items passed, 1383 s
           fail outputs: 4 of 1219 outputs differ from the RTL: xbar_txgnt_vl[3], xbar_txreq_credit[0], xbar_txreq_credit[3], xbar_txreq_credit[4]
           fail registers: 2461 of 34973 registers' next states differ from the RTL: ev_rx_block, ev_rx_packet, u_tx_side.u_vl_arbiter.current_vl_q[0], u_tx_side.u_vl_arbiter.current_vl_q[1], u_tx_side.u_vl_arbiter.grant_table_q and 2456 more
           fail macros: 1210 of 1362 macro inputs differ from the RTL: ...
           note: 220 registers of the RTL have no partner: u_tx_side.u_vl_arbiter.current_vl_q[1][2], ...
           note: 35 registers of the final netlist have no partner: u_ahb_regs.phase[0], ...

So the synthesised netlist already shows what run f's final netlist showed (run 026: 2
outputs, 2,495 registers, 1,210 macro inputs, 207 unpaired): the differences come from
synthesis, not from scan or layout. The check's ``points.txt`` sorts them as 6 register
words that differ (``ev_rx_block``, ``ev_rx_packet``, ``current_vl_q[0]`` and ``[1]``,
``grant_table_q``, ``xbar_txreq_credit``), 2,455 unmatched registers and 1,210 unmatched
macro inputs (which of them rest on unpaired registers was not traced), 226 undecided
registers and the 4 outputs.

The unpaired names are the ones that the check's own reading of the RTL gives a name
other than the netlist's. ``ev_rx_packet[0..4]`` and ``ev_rx_block[0..4]`` are registers
of ``u_rx_side.u_ingress`` whose outputs are nets of the top level of those names; the RTL
side lists them under the top-level names, the netlist under
``u_rx_side.u_ingress.ev_rx_packet[0]$_SDFF_PN0_`` and so on. ``xbar_txreq_credit[0..3]``
is a register of the arbiter that drives the output port of that name and that the RTL
writes with the same value as ``grant_queue_q`` (``xbar_txreq_credit <= grant_onehot``
beside ``grant_queue_q <= grant_onehot``). For ``current_vl_q`` and ``grant_table_q`` both
sides list the same bit names as unpaired, which was not explained.

The gate-level bench passes on the synthesised and final netlists (run 026); this run
does not show whether any of these points is a real difference. Not done: a synthesis
that keeps such registers apart or under the names that the check reads.
