=================
Integration notes
=================

Rivanna-SWP is one switch-port tile, placed 64 times along the die edge
between the SerDes and the central crossbar. It is a single hardened block
with the PCS interface on its outer long edge, the crossbar interface on its
inner long edge, and configuration and test on its left short edge. These
notes say what the tile expects of the chip around it and what the tile
delivers. The ports and their rules are specified in ``doc/interface.rst`` and
the sizes are derived in ``doc/spec.rst``.

Nothing has been through the flow yet, so the outline and the views below are
planned, and the figures marked as estimates in the specification still
apply.


Outline and pins
================

The core is planned at 530.0 um by 106.1 um with a 2 um margin to the die on
every side (estimate until the first synthesis, fixed at RTL freeze). Tiles
abut along their short edges, so the AHB and test pins of one tile face the
transmit zone of its neighbour, and the chip routes them from the inner side.

Pins use M5 and M7 on the long edges and M4 and M6 on the short edge. M8 and
M9 carry only power. The order follows the data from left to right.

================  ==========  ===================================================
Edge              x (um)      Pins
================  ==========  ===================================================
outer (bottom)    30 to 210   ``pcs_fc_``, ``pcs_link_up``, ``pcs_link_retrain``
outer (bottom)    210 to 410  ``pcs_rx_`` control beside slice 0, then ``pcs_rx_data`` slice 0 to slice 3, 128 bits each under its slice pair
outer (bottom)    410 to 530  ``pcs_tx_`` and ``pcs_tx_pause``
inner (top)       30 to 210   ``xbar_init_``, ``xbar_rxreq_``, ``xbar_rxgnt_``
inner (top)       210 to 410  ``xbar_rxd_`` control beside slice 0, then ``xbar_rxd_data`` slice 0 to slice 3 above each pair, with ``clk`` and ``rst_n`` at the middle of the edge
inner (top)       410 to 530  ``xbar_txreq_``, ``xbar_txgnt_``, ``xbar_txd_``
left              full depth  ``ahb_`` in the upper part, ``test_`` and ``scan_`` in the lower part
================  ==========  ===================================================

Within a slice the bits keep their order, so a 128-bit slice meets the PCS or
the crossbar as one straight group. The exact positions are in the LEF
abstract, which is the reference once it exists.


Clocks and resets
=================

``clk`` is the 900 MHz fabric clock. The port budgets (400 ps at the PCS pins,
600 ps at the crossbar pins and 550 ps at the AHB pins, outside the tile) are
counted from the mean clock arrival at the tile's port registers. The chip's
clock tree must therefore balance to that point, and the timing abstract
carries the tile's insertion delay for it. The PCS and the crossbar must keep
to the same budgets on their side of the pins.

``rst_n`` may be asserted asynchronously and is released inside the tile
through a synchronizer. It must be low for at least two ``clk`` cycles. A tile
reset in mid-traffic is recovered by the tile itself through the link retrain
and the crossbar handshake, and needs nothing else from the chip.

``test_tck`` (50 MHz) and ``test_trst_n`` belong to the TAP and are
asynchronous to ``clk``. In scan shift both clock pins carry the 100 MHz shift
clock.


What the tile expects of the PCS
================================

* Received blocks of one packet arrive in consecutive cycles. The PCS cannot
  be stalled, and the tile has no ready on either direction.
* Each received flow-control packet is presented on ``pcs_fc_rx_`` in stream
  order with the data packets around it.
* The PCS reads our FCTBS and FCCL per VL from ``pcs_fc_tx_`` when it builds a
  flow-control packet. Our FCTBS counts the blocks presented before the cycle
  in which the PCS inserts the packet.
* On ``pcs_link_retrain`` the PCS takes the link down and trains it again,
  dropping ``pcs_link_up`` while it does so.
* After ``pcs_tx_pause`` is seen, the PCS keeps room for one 66-block packet,
  16 blocks granted but not yet received, and the blocks inside the transmit
  pipeline.
* A PCS slower than the tile's 460.8 Gb/s sets the pacing rate. For a
  400 Gb/s link ``PACE`` is 222 (256 x 400 / 460.8, rounded down).


What the tile expects of the crossbar
=====================================

* Requests carry a tag, and the crossbar may grant the requests of one input
  VL in any order, one grant per cycle. The tile sends each granted packet a
  fixed delay after the grant or right after the previous one, back to back.
* The crossbar pushes descriptors only against the per-queue credits that the
  tile returns, and delivers granted packets in grant order, each back to back.
* On ``xbar_init_req`` the crossbar clears every request, descriptor, grant and
  packet in flight for this port, sets the port's descriptor credits to 8 per
  queue, raises ``xbar_init_ack`` and then waits for ``xbar_init_req`` to fall
  before it drops the acknowledgement.
* The tile's queue and tag counts are sized for one register stage inside the
  crossbar in each direction. The receive request loop has two cycles to spare
  with 16 tags, the descriptor credit loop three, and the grant-to-data bound
  five. A crossbar with deeper pipelines needs these counts raised.


Power
=====

The tile has one supply pair, VDD and VSS. The chip's bumps on a 50 um grid,
alternating VDD and VSS in the two rows over the tile, feed the tile's M9 mesh
directly. The tile's static drop, from the bump footprints on M9 to the cells,
is held to 2.4% of the supply at the peak-workload power, which is the
specification's 3% at 1.25 times that power. The package and the chip's own
grid above M9 need their own share of the chip's drop budget, because the
drops add. The estimated peak-workload power is 69 mW per tile, and the
sign-off power run replaces it.


Test
====

The tile has 16 scan chains on ``clk`` and one on ``tck``, with ``scan_in``
and ``scan_out`` per chain. ``test_mode`` bypasses the macros and the reset
synchronizer, ``scan_en`` enables shifting and the clock gates' test enable,
and ``test_mbist`` hands the macros to the BIST engine. The TAP has a 4-bit
instruction register and IDCODE 0x15350001, so the 64 tiles can share one
daisy chain through ``test_tdi`` and ``test_tdo``. A BIST run must be
followed by ``rst_n`` and a reload of the forwarding table and the map.


Hand-off views
==============

The Makefile builds every view from a clean checkout with the installed tools.
None exists yet, because the flow has not run.

============  ==================================================  ===================
View          Contents                                            Made by
============  ==================================================  ===================
GDS           final layout with the macros' abstracts merged      final flow stage
LEF           abstract with pins, obstructions and power pins     abstract writer
Liberty       timing abstract at SS, TT and FF                    timing model writer
netlist       final Verilog netlist with scan                     final flow stage
SPEF          extracted parasitics of the routed tile             extraction
SDC           constraints for ``func``, ``shift`` and ``mbist``   committed source
IR map        static voltage per node at the peak workload        sign-off IR run
============  ==================================================  ===================

The SDC files are part of the source and are handed over as written. The IR
map comes from the sign-off run's per-node voltages on VDD and VSS. The macro
timing in the Liberty abstract rests on typical-only SRAM views and carries
their 10% derate, so it is an estimate.
