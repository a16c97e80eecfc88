Placement within the setup target
=================================

Run ``b`` placed the RTL of commit 0337b08: register reads on AHB take one
wait state and ``ahb_hrdata`` leaves from flip-flops, the counter write's +1
comes from the captured data, the receive queue reads its parked array in a
cycle of its own with after-next pointers, and ``mbist_busy`` is a register.
The flow settings are those of run ``a`` (``make synth place report-place``,
8 threads).

============================  =============================================
Step                          Result
============================  =============================================
synthesis                     153,966 cells, 9 min 8 s
floorplan                     core 636.6 x 126.9 um (5.0:1)
global placement              14 min 29 s, ended at iteration 505 with no divergence
setup repair (worst 10%)      83 s, 164 failing endpoints, -148.2 ps -> +4.9 ps
detailed placement            3 min 39 s, largest move 22.0 um
placed design                 152,150 cells, 53%, SLVT 3.6%
============================  =============================================

From ``make report-place`` (SS for setup, FF for hold, scan flops, clock gates,
5% OCV, 10% on the macros, 35 ps uncertainty, ideal clocks)::

   worst slack max -7.4   tns max -108.8   worst slack min -9.8   tns min -92.7

against run 006 on the previous RTL::

   worst slack max -140.3   tns max -40673.9   worst slack min -10.2   tns min -224.2

All 22 failing endpoints are scan enables of the parked array's flops, 12
levels from ``scan_en``. The flow constraints time ``scan_en`` as a fabric
input at 1111 ps so that its tree gets repaired; in the sign-off modes it is
held by case analysis (func, mbist) or shifts at 10 ns. Without it, the worst
paths are:

=======  ==================================================  ==================================================
slack    from                                                to
=======  ==================================================  ==================================================
+6.8     ``u_vl_arbiter.grant_queue[0]``                     ``xbar_txreq_credit[0]``
+11.8    ``u_queue.walk_offset[0][12]``                      ``u_queue.fetch_fields[25]``
+15.2    ``u_queue.walk_valid``                              ``u_queue.walk_offset[1][18]``
+18.3    ``ahb_haddr[13]``                                   ``u_ahb_regs.select_errors``
=======  ==================================================  ==================================================

``ahb_hrdata`` and ``ahb_hwdata`` no longer appear among the worst paths, and
the receive walk, which stood at -134 ps, now has positive slack. The
placement is within the -55 ps target, so the RTL's long paths are closed.
Hold is repaired only after the clock tree.
