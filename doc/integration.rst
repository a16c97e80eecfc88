=================
Integration notes
=================

Rivanna-SWP is one switch-port tile, placed 64 times along the die edge
between the SerDes and the central crossbar. It is a single hardened block
with the PCS interface on its outer long edge, the crossbar interface on its
inner long edge, and configuration and test on its left short edge. These
notes say what the tile expects of the chip around it and what the tile
delivers. The ports and their rules are in the interface specification, and
the sizes are derived in the specification.

The tile has been placed, clocked and routed, and no hand-off view
has been built yet.


Outline and pins
================

The die is 640.6 um by 131.3 um at ``NUM_VLS`` = 4, and the core inside it
636.6 um by 126.9 um, with a margin of about 2 um on every side. Tiles abut
along their short edges, so the AHB and test pins of one tile face the
transmit zone of its neighbour, and the chip routes them from the inner side.

Pins use M5 and M7 on the long edges and M4 and M6 on the short edge. M8 and
M9 carry only power. The order follows the data from left to right, and only
the transmit zone grows with the core.

================  ================  ===================================================
Edge              x (um)            Pins
================  ================  ===================================================
outer (bottom)    30 to 200         ``pcs_fc_``, ``pcs_link_up``, ``pcs_link_retrain``
outer (bottom)    205 to 400        ``pcs_rx_`` control beside slice 0, then ``pcs_rx_data`` slice 0 to slice 3, 128 bits each under its slice pair
outer (bottom)    404 to the end    ``pcs_tx_`` and ``pcs_tx_pause``
inner (top)       30 to 200         ``xbar_init_``, ``xbar_rxreq_``, ``xbar_rxgnt_``
inner (top)       205 to 400        ``xbar_rxd_`` control beside slice 0, then ``xbar_rxd_data`` slice 0 to slice 3 above each pair, with ``clk`` and ``rst_n``
inner (top)       404 to the end    ``xbar_txreq_``, ``xbar_txgnt_``, ``xbar_txd_``
left              full depth        ``ahb_`` in the upper part, ``test_`` and ``scan_`` in the lower part
================  ================  ===================================================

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
asynchronous to ``clk``. The TAP reset acts on ``test_tck`` edges, so the
clock must run while ``test_trst_n`` is low. In scan shift both clock pins
carry the 100 MHz shift clock.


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
* After ``pcs_tx_pause`` the PCS keeps room for 84 blocks.
* A PCS slower than the tile's 460.8 Gb/s sets the pacing rate. For a
  400 Gb/s link ``PACE`` is 222 (256 x 400 / 460.8, rounded down).


What the tile expects of the crossbar
=====================================

* Requests carry a tag, and the crossbar may grant the requests of one input
  VL in any order, one grant per cycle. It keeps no more than 32 granted
  packets of this tile waiting for their first block.
* It pushes descriptors only against the per-queue credits that the tile
  returns, and delivers granted packets in grant order, each back to back.
* On ``xbar_init_req`` it clears this port's requests and the data in flight
  to it, puts back other ports' requests that this port lost, completes the
  grants that other outputs gave to this port's requests as padded bad
  packets, restores 8 descriptor credits per queue, and only then raises
  ``xbar_init_ack``. It drops the acknowledgement after ``xbar_init_req``
  falls.
* The tile's counts assume one register stage inside the crossbar in each
  direction. The request loop is then 9 cycles against 16 tags, the
  descriptor credit loop 6 cycles against 8 entries, and the grant-to-data
  round trip 10 cycles against the 14 that the outstanding-block bound
  allows at full rate. A crossbar with deeper pipelines eats into these
  margins.


What software must do
=====================

* Load the forwarding table and the map before traffic, and again after every
  memory BIST run, which must be followed by ``rst_n``.
* Set the ranges for the VLs in use after ``rst_n``, while the link is still
  down for the retrain that follows it. Each change then applies on the empty
  queue, and the partner's first credits are those of the new ranges. At reset
  VL0 holds nearly the whole buffer and the other data VLs have none. A shrink
  written while the link is up waits until the partner has spent its credit or
  the link goes down. A VL that carries 66-block packets needs at least 67
  rows.
* Keep VL15's range at least one row longer than its largest packet. The reset
  range of eight rows admits 7 blocks.
* Keep every map entry below ``NUM_VLS``.


Power
=====

The tile has one supply pair, VDD and VSS. The chip's bumps on a 50 um grid,
alternating VDD and VSS in the two rows over the tile, feed the tile's M9 mesh
directly. The tile's static drop, from the bump footprints on M9 to the cells,
is held to 2.4% of the supply at the peak-workload power, which is the
requirement of 3% at 1.25 times that power. The package and the chip's own
grid above M9 need their own share of the chip's drop budget, because the
drops add. The estimated peak-workload power is 69 mW per tile, and the
sign-off power run replaces it.


Memory abstracts
================

The two forwarding-table macros stand turned by 90 degrees, because at
166.6 um they are taller than the core. The kit's abstract of
``fakeram7_2048x39`` covers M1 to M4 with its obstruction up to the pin edge
and runs an M4 supply stripe to within 24 nm of ``rd_out[0]``, and with the
macro turned the router finds no access point for that pin. The flow therefore
reads a copy of the abstract, made at run time by
``flow/scripts/macro_views.py``, in which the obstruction stands 0.1 um back
from the pin edge and the supply stripes beside pins start 0.5 um in. The
memory that replaces this model must keep the same strip along its pin edge
free on M1 to M4, or the table macros must be placed again.


Test
====

The tile has 16 scan chains on ``clk`` and one on ``tck``, with ``scan_in``
and ``scan_out`` per chain. ``test_mode`` bypasses the macros and the reset
synchronizer, ``scan_en`` enables shifting and the clock gates' test enable,
and ``test_mbist`` hands the macros to the BIST engine. The TAP has a 4-bit
instruction register and IDCODE 0x15350001, so the 64 tiles can share one
daisy chain through ``test_tdi`` and ``test_tdo``.

``test_mbist`` is asynchronous to ``clk`` and may change while the tile runs.
It passes a two-stage synchronizer, so its effect starts two or three ``clk``
edges after it changes. The tile's constraints bound the path from the pin to
the synchronizer to one ``clk`` period, and the chip's route to the pin needs
no timing of its own.


Hand-off views
==============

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
