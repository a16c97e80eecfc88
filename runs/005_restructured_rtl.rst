Placement after the receive-side and arbiter restructuring
==========================================================

Commit 431413c carries the arbiter's restructured grant loop, the receive
side's running admit rooms, registered grant-queue head and one-hot tag
allocation, and ``NUM_VLS`` = 4. It went through the CI target on a clean
clone (``make ci``: synthesis, floorplan, placement, ``signoff --early`` and
the floorplan check) and then ``make report-place``.

============================  =======================================
Step                          Result
============================  =======================================
synthesis                     154,205 cells, 10 min 7 s
``signoff --only size``       141,471 logic cells, 34,526 registers; PASS (144,000 at most)
floorplan                     core 636.0 x 126.9 um (5.0:1), 52.0%
global placement              20 min, overflow 0.19 (GPL-0324 again)
setup repair (worst 10%)      19 min 52 s
detailed placement            3 min 25 s, largest move 22.1 um
placed design                 154,394 cells, 53%, SLVT 6.7%
``signoff --early``           lock, placement (taps) and the SDC checks pass
============================  =======================================

Setup at SS (scan flops, clock gates, 5% OCV, 10% on the macros, 35 ps
uncertainty, ideal clocks), from ``make report-place``::

   worst slack max -135.0   tns max -14961.1   worst slack min -12.8   tns min -198.8

against the first placement (``003_first_placement.rst``)::

   worst slack max -373.6   tns max -1197965.2

======  ======  ==========================================  ======================================
slack   levels  from                                        to
======  ======  ==========================================  ======================================
-135.0  15      ``u_ahb_regs.word[0]``                      ``ahb_hrdata[9]``
-124.8  24      ``u_rx_side.u_queue.walk_address[0]``       ``u_queue.walk_fields_address[0]``
-121.3  21      ``u_queue.walk_fields_address[1]``          ``u_queue.candidate[6]``
-116.6  24      ``u_queue.walk_address[0]``                 ``u_queue.walk_address[0]``
======  ======  ==========================================  ======================================

The repair's own log shows the limit: it started at -423.6 ps on the
arbiter's ``entry_match_q`` and ended at -136.2 ps with ``ahb_hrdata`` as its
worst endpoint for the last thousand iterations, since no resizing shortens a
path that ends at a port 550 ps before the edge.

Diagnosis and next step
-----------------------

Two RTL structures are left. The AHB read data leave through a multiplexer of
every register, selected in the data phase, and have 561 ps less uncertainty
inside the tile; a registered ``ahb_hrdata`` needs one wait state on register
reads, which changes the interface specification. The receive queue's walk
reads the 512-entry packet array and computes its next address in one cycle
(21 to 26 levels); the read tree needs a pipeline stage, with the walk taking
every second cycle or two walks interleaved. Neither is made yet. Hold is not
repaired before the clock tree; its -12.8 ps at the fast corner is on
neighbouring scan flops.

Global placement diverged in the last timing-driven round for the third time
with the same settings, and handed over at an overflow of 0.19; routing
congestion was not measured.
