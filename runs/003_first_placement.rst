First placement of the whole RTL
================================

The RTL of commit 9da7430 with the receive side and the top as they stood at
06:12 (``NUM_VLS`` = 8) went through ``make synth floorplan place``. Scan flops
were in from the floorplan, the chains were stitched after global placement,
and timing was taken at SS (slow corner with the fast one loaded for hold),
with the clock gates, 5% OCV, 10% on the macros and the 35 ps setup and 8 ps
hold uncertainty. Clocks are ideal at this stage.

============================  ===================================
Step                          Result
============================  ===================================
synthesis                     186,795 cells, 12 min 15 s
floorplan                     core 667.1 x 133.1 um, 52.4% used
global placement              24 min, overflow 0.20 (see below)
setup repair (worst 10%)      12 min 48 s
detailed placement            4 min 41 s, no failure
placed design                 195,885 cells, SLVT 4.5%
floorplan check               CHECK PASS (16 of 16)
============================  ===================================

Timing
------

``make report-place`` on the globally placed database, before the setup
repair, and on ``3_place.odb``::

   before:  worst slack max -622.4   tns max -1824399.1   worst slack min -9.5
   after:   worst slack max -373.6   tns max -1197965.2   worst slack min -9.5

The target for the placed design is -55 ps. The repair took 250 ps off the
worst path but cannot close paths of 26 to 37 logic levels, where the cycle
holds about 12 to 14. The worst groups after repair:

========  ======  ==================================================  =============================================
slack     levels  from                                                to
========  ======  ==================================================  =============================================
-373.6    31      ``u_vl_arbiter.eligible_stay_q[4]``                 ``u_vl_arbiter.grant_len[6]``
-371.8    36      ``u_queue.free_tags[5][1]``                         ``u_queue.walk_address[0..8]``
-355.1    34      ``u_vl_arbiter.entry_match_q[0][16]``               ``u_vl_arbiter.xbar_txgnt_src``, ``tokens_ready_q``, ``queue_count``
-352.9    26      ``u_buffer.c_remaining[5]``                         ``u_buffer.c_end``, ``c_bank``
-352.1    27      ``u_queue.order_read[0]`` (copy ``_326708_``)       ``u_buffer.n_row[0][*]``, ``n_len``
-349.7    31      ``u_queue`` order register (copy ``_326713_``)      ``u_queue.unrequested[*]``, ``free_tags[*]``
-334.0    33      ``u_ingress.crc_bytes[5]``                          ``u_ingress.parse_field[9]``
========  ======  ==================================================  =============================================

Before the repair the same groups led, with the buffer row computation
(``order_read`` to ``u_buffer.n_row``) worst at -622 ps and 29 to 32 levels.
Hold is not repaired before the clock tree. Its worst, -9.5 ps at the fast
corner, is on shift paths between neighbouring scan flops of the counters in
``u_ahb_regs`` (QN to SI with no cell between).

Diagnosis
---------

The misses are in the RTL: the tag allocation in ``swp_rx_queue``
(``free_tags`` to ``walk_address``, ``unrequested``), the row and length
computation of the buffer reader (``n_row``, ``c_end``), and the arbiter's
grant loop are each two to three times too deep for one cycle. Placement adds
little: the worst paths stay inside one unit. The placed setup target needs
these paths split or pipelined first.

Global placement did not converge cleanly. In its last timing-driven round
the placer reported::

   [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.062375, HPWL increase: 29.6142%.
   [WARNING GPL-0999] Revert to iter:  508 overflow: 0.202 HPWL: 1224221537

so the cells were handed to legalization at an overflow of 0.20 instead of
0.10. Detailed placement legalized them without a failure. The timing-driven
pass had raised the target density from 0.56 to 0.59; whether a lower
``PLACE_DENSITY`` or fewer timing-driven rounds avoid the divergence was not
tried, and routing congestion was not measured.

``signoff run signoff/swp_port.toml --early`` passed lock, placement (taps),
exceptions, constrained and sdc on the floorplan database and again on
``3_place.odb`` with the chains stitched (SIGNOFF PARTIAL, 9 min 30 s).
