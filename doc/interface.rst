================================
Rivanna-SWP ports and registers
================================

This document specifies what is seen at the ports and registers of
``swp_port``, fully enough to verify the tile from them. ``NV`` stands for
``NUM_VLS``, the number of data VLs, which is 4 in this design. ``NQ`` is
``NV`` + 1, the data VLs and VL15, and queue index ``NV`` is VL15.


Conventions
===========

Every input is registered at the tile's edge and no combinational path runs
from an input to an output. All ports except the TAP are timed on the rising
edge of ``clk``. A cycle is named by the edge that ends it, and an input
presented in cycle c is seen at that edge. "Cycle c + n" counts whole cycles
from there.

Byte i of a 64-byte block is ``data[511-8*i -: 8]``, so byte 0, the first on
the wire, is at the most significant end. Slice k is ``data[511-128*k -: 128]``
and slice 0 carries the LRH. A ``bytes`` field gives the valid bytes of an
end-of-packet block, with 0 meaning 64, and is ignored without ``eop``. Lengths
are in 64-byte blocks, from 1 to 66. Data fields are undefined in cycles in
which their ``valid`` is low.


Ports
=====

Clock and reset
---------------

===============  ===  =====  ==================================================
Port             Dir  Width  Meaning
===============  ===  =====  ==================================================
``clk``          in   1      fabric clock, 900 MHz
``rst_n``        in   1      fabric reset, active low, asserted asynchronously
===============  ===  =====  ==================================================

PCS receive, transmit and credits (outer edge)
----------------------------------------------

=======================  ===  ========  =============================================
Port                     Dir  Width     Meaning
=======================  ===  ========  =============================================
``pcs_rx_valid``         in   1         block valid
``pcs_rx_data``          in   512       block
``pcs_rx_sop``           in   1         first block of a packet
``pcs_rx_eop``           in   1         last block of a packet
``pcs_rx_bytes``         in   6         valid bytes of the last block
``pcs_rx_err``           in   1         the PCS saw a symbol error in this block
``pcs_tx_valid``         out  1         block valid
``pcs_tx_data``          out  512       block
``pcs_tx_sop``           out  1         first block of a packet
``pcs_tx_eop``           out  1         last block of a packet
``pcs_tx_bytes``         out  6         valid bytes of the last block
``pcs_tx_bad``           out  1         with ``eop``, end the packet as bad (EBP)
``pcs_tx_pause``         in   1         stop new grants
``pcs_fc_rx_valid``      in   1         a flow-control packet was received
``pcs_fc_rx_vl``         in   4         its VL
``pcs_fc_rx_fctbs``      in   12        the partner's FCTBS
``pcs_fc_rx_fccl``       in   12        the partner's FCCL
``pcs_fc_tx_fctbs``      out  12 x NV   our FCTBS, VL v in bits [12v+11:12v]
``pcs_fc_tx_fccl``       out  12 x NV   our FCCL, same layout
``pcs_link_up``          in   1         the link is active
``pcs_link_retrain``     out  1         the tile asks the PCS to retrain the link
=======================  ===  ========  =============================================

Crossbar (inner edge)
---------------------

=======================  ===  ======  =============================================
Port                     Dir  Width   Meaning
=======================  ===  ======  =============================================
``xbar_init_req``        out  1       the tile asks the crossbar to clear this port's state
``xbar_init_ack``        in   1       the crossbar has cleared it
``xbar_rxreq_valid``     out  1       request push
``xbar_rxreq_vl``        out  4       input VL (0 to NV-1, or 15)
``xbar_rxreq_tag``       out  4       request tag, unique among the VL's ungranted requests
``xbar_rxreq_port``      out  6       output port
``xbar_rxreq_ovl``       out  4       output VL (15 for VL15 packets)
``xbar_rxreq_len``       out  7       length in blocks
``xbar_rxgnt_valid``     in   1       grant
``xbar_rxgnt_vl``        in   4       input VL
``xbar_rxgnt_tag``       in   4       tag of the granted request
``xbar_rxd_valid``       out  1       packet data to the crossbar
``xbar_rxd_data``        out  512     block
``xbar_rxd_sop``         out  1       first block
``xbar_rxd_eop``         out  1       last block
``xbar_rxd_bytes``       out  6       valid bytes of the last block
``xbar_rxd_bad``         out  1       with ``eop``, the packet is bad
``xbar_txreq_valid``     in   1       descriptor push
``xbar_txreq_vl``        in   4       output VL (0 to NV-1, or 15)
``xbar_txreq_src``       in   6       source port
``xbar_txreq_len``       in   7       length in blocks
``xbar_txreq_credit``    out  NQ      one-cycle pulse per freed queue entry, bit NV for VL15
``xbar_txgnt_valid``     out  1       grant
``xbar_txgnt_vl``        out  4       granted VL
``xbar_txgnt_src``       out  6       granted source port
``xbar_txd_valid``       in   1       packet data from the crossbar
``xbar_txd_data``        in   512     block
``xbar_txd_sop``         in   1       first block
``xbar_txd_eop``         in   1       last block
``xbar_txd_bytes``       in   6       valid bytes of the last block
``xbar_txd_bad``         in   1       with ``eop``, the packet is bad
=======================  ===  ======  =============================================

Configuration and test (left short edge)
----------------------------------------

=======================  ===  =====  ===============================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ===============================================
``ahb_hsel``             in   1      AHB-Lite slave select
``ahb_haddr``            in   32     address, decoded on bits [16:0]
``ahb_htrans``           in   2      transfer type
``ahb_hwrite``           in   1      write
``ahb_hsize``            in   3      size
``ahb_hburst``           in   3      burst type, not used
``ahb_hprot``            in   4      protection, not used
``ahb_hmastlock``        in   1      locked transfer, not used
``ahb_hwdata``           in   32     write data
``ahb_hready``           in   1      the previous transfer has ended
``ahb_hreadyout``        out  1      this slave's ready
``ahb_hresp``            out  1      1 for ERROR
``ahb_hrdata``           out  32     read data
``test_mode``            in   1      scan test mode (macro bypass, reset bypass)
``scan_en``              in   1      scan shift enable, also the clock gates' test enable
``test_mbist``           in   1      memory BIST mode
``scan_in``              in   17     bits 15 to 0 feed the ``clk`` chains, bit 16 the ``tck`` chain
``scan_out``             out  17     chain outputs, same order
``test_tck``             in   1      TAP clock, 50 MHz
``test_trst_n``          in   1      TAP reset, active low
``test_tms``             in   1      TAP mode select
``test_tdi``             in   1      TAP data in
``test_tdo``             out  1      TAP data out
=======================  ===  =====  ===============================================

``ahb_hrdata`` is a two-way multiplexer, with a registered select, of the
register read data and the table and map read data, both held in flip-flops.
Every other output comes straight from a flip-flop.


Reset
=====

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. Every control flip-flop has a synchronous reset, so the outputs
below take their reset values at the first rising edge of ``clk`` after
``rst_n`` falls. Let R be the first edge at which ``rst_n`` is sampled high.
The logic is still in reset at edges R and R+1 and works from edge R+2. An
input seen at R+1 or earlier is ignored, so an AHB transfer whose address
phase ends at R+2 is the first one served. With ``test_mode`` high the
synchronizer is bypassed and the logic follows ``rst_n`` directly.

==========================  ===========
Output                      Reset value
==========================  ===========
``pcs_tx_valid``            0
``pcs_fc_tx_fctbs``         0
``pcs_fc_tx_fccl``          0
``pcs_link_retrain``        1
``xbar_init_req``           1
``xbar_rxreq_valid``        0
``xbar_rxd_valid``          0
``xbar_txreq_credit``       0
``xbar_txgnt_valid``        0
``ahb_hreadyout``           1
``ahb_hresp``               0
``ahb_hrdata``              0
==========================  ===========

A reset of the fabric domain alone, in mid-traffic, has these effects. No port
accepts a transfer while the logic behind it is in reset.

* A packet that was leaving on ``pcs_tx_`` or ``xbar_rxd_`` stops without its
  last block. The PCS discards it when the link retrains, and the crossbar
  completes it as a bad packet when it clears the port.
* Blocks, flow-control packets, grants, descriptors and data presented during
  reset are ignored, and AHB transfers are ignored with ``ahb_hreadyout`` high.
* Every register and counter returns to its reset value. The forwarding table
  and the map keep their contents, since macros have no reset.
* After reset the tile runs the recovery described under "Link and crossbar
  initialization" before it opens either interface.

A reset of the test clock domain alone (``test_trst_n`` low) puts the TAP in
Test-Logic-Reset with IDCODE selected and drops the BIST start level. The TAP's
reset is synchronous, so ``test_tck`` must run while ``test_trst_n`` is low. A
running March test stops, its macros return to functional use, and the fail
flags read as zero until the next start. Traffic is not affected.


PCS receive
===========

Normal operation
----------------

A packet's blocks arrive in consecutive cycles from ``sop`` to ``eop``, and
gaps are allowed only between packets. The LRH sits in bytes 0 to 7 of the
first block.

=======  ==================================================
Bytes    Field
=======  ==================================================
0        VL [7:4], LVer [3:0]
1        SL [7:4], reserved [3:2], LNH [1:0]
2, 3     DLID, byte 2 most significant
4, 5     reserved [15:11], PktLen [10:0]
6, 7     SLID
=======  ==================================================

PktLen counts 4-byte words from the first LRH byte through the ICRC, and the
2-byte VCRC follows. A packet therefore has 4 x PktLen + 2 bytes and
ceil((4 x PktLen + 2) / 64) blocks. For example PktLen = 6 gives 26 bytes in
one block with ``bytes`` = 26, and PktLen = 1039 gives 4158 bytes in 65 blocks.

The VCRC is the variant CRC of the InfiniBand Architecture Specification,
Volume 1 (link layer, "Variant CRC"). It is CRC-16 with polynomial 0x100B
(x^16 + x^12 + x^3 + x + 1) and initial value 0xFFFF over bytes 0 to
4 x PktLen - 1, and each byte enters least significant bit first (the
reflected form, 0xD008 in a right-shifting register). The VCRC field holds the
complement of the result, low byte first. For example the PktLen 6 packet with
bytes 0 to 23 = ``00 02 00 01 00 06 00 02 00 01 02 03`` ... ``0f`` carries
``e5 34`` in bytes 24 and 25.

A packet is accepted at its first block if it passes the header checks and
fits the admit limit of its VL (see "Receive credits"). It is then stored and,
once its lookup is done, requested from the crossbar. A header block presented
in cycle h raises its request in cycle h + 6 when no earlier packet of its VL
is waiting for a tag and no parked packet of another VL takes the request
register in that cycle. Otherwise it waits as well. A packet that has a free
tag and waits only for the request register is requested in cycle h + 9, or
later by one cycle for each other queue with a parked packet that goes first,
so by cycle h + 8 + NQ at the latest. Data VL packets take their output VL from the map row of
their output port. VL15 packets skip the map and carry output VL 15.

Errors
------

==================================================  ============================================================================  =====================
Condition                                           Action                                                                        Counter
==================================================  ============================================================================  =====================
LVer not 0                                          dropped whole                                                                 ``header_errors``
VL not in 0 to NV-1 and not 15                      dropped whole                                                                 ``header_errors``
PktLen below 6 words                                dropped whole                                                                 ``header_errors``
more than 66 blocks by PktLen                       dropped whole                                                                 ``header_errors``
more blocks by PktLen than the VL's admit limit     dropped whole (data VLs and VL15)                                             ``credit_overruns``
VCRC mismatch                                       forwarded, ``xbar_rxd_bad`` on its end                                        ``vcrc_errors``
``pcs_rx_err`` on any block                         forwarded, bad at its end                                                     none
``eop`` before the PktLen block                     padded to PktLen blocks, bad at its end                                       ``length_errors``
no ``eop`` or wrong ``bytes`` at the PktLen block   PktLen blocks forwarded with the ``bytes`` that PktLen gives, bad at its end  ``length_errors``
gap inside a packet                                 ended at the gap as a short packet                                            ``length_errors``
``sop`` while a packet is open                      open packet ended short, new one starts                                       ``length_errors``
block without a preceding ``sop``                   discarded                                                                     none
==================================================  ============================================================================  =====================

A dropped packet stores nothing, raises no request and does not count in ABR.
A packet with a length error is not also counted in ``vcrc_errors``. The
crossbar always receives the length that the request named. A short packet's
missing blocks leave as zero blocks, and the last of them has ``bytes`` = 0
and ``bad`` set. PktLen below 6 words is shorter than an LRH, a BTH and the
ICRC.

Receive credits
---------------

Each queue (data VL or VL15) has an admit limit L, computed every cycle from
its range and its stored blocks:

* Each queue keeps one ring in each bank over the rows of its range. Take the
  free rows of the fuller ring (the smaller of the two free counts), less one
  spare row, less the blocks of packets accepted but not yet written.
* L is that figure, but never more than the free positions of the range (two
  a row) less one, and never below 0.

A range of zero or one row therefore admits nothing, and a 66-block packet
needs a range of at least 67 rows. An empty range of r rows has L = r - 1.
Rows are returned to the rings in arrival order, when the reader starts a
packet of the VL and no older packet of the VL is still waiting for its grant.
A packet that has left behind an older ungranted packet keeps its rows until
that one starts.

For each data VL the tile keeps the receive ABR and advertises our FCCL.

* ABR counts, modulo 4096, the blocks (by PktLen) of each accepted packet of
  the VL, at its accept.
* A flow-control packet (``pcs_fc_rx_valid``) for a data VL sets that VL's ABR
  to ``pcs_fc_rx_fctbs``. VLs of NV and above are ignored.
* FCCL = (ABR + L) modulo 4096, with ABR and L taken from the same cycle.
  ``pcs_fc_tx_fccl`` shows it two cycles later.
* While a range change of the VL is pending, its FCCL holds, except that an
  edge at which ``pcs_link_up`` is seen 0 sets it to 0. The partner holds no
  credit while the link is down.

A partner that sends within our FCCL is never dropped for credit. The PCS
must present each received flow-control packet in stream order, after the
last block of every data packet that preceded it on the wire and no later
than the first block of the data packet that follows it. When
``pcs_fc_rx_valid`` and an accepted ``sop`` of the same VL fall in one cycle,
the flow-control packet is taken as the earlier one, so ABR becomes FCTBS plus
the new packet's blocks.


PCS transmit
============

Normal operation
----------------

Each granted packet leaves on ``pcs_tx_`` back to back, with ``valid`` held
from ``sop`` to ``eop``. A block seen on ``xbar_txd_`` in cycle k leaves on
``pcs_tx_`` in cycle k + 4. The VL field of the LRH is rewritten to the granted
VL and the VCRC is regenerated over the rewritten bytes and written into the
last two valid bytes of the last block. A packet that arrives with
``xbar_txd_bad`` leaves with ``pcs_tx_bad`` on its last block, and its VCRC
is the regenerated one, because the PCS turns it into an end-bad-packet
delimiter. In a bad packet whose ``bytes`` is not 2 modulo 4, such as a padded
short packet with ``bytes`` = 0, the VCRC covers the bytes before byte
4 x floor(((``bytes`` - 2) mod 64) / 4) of the last block and is written there.
This also covers a last block with one valid byte. There may be idle cycles
between packets.

Our FCTBS per data VL counts, modulo 4096, the blocks presented on ``pcs_tx_``
of that VL in earlier cycles, bad packets included. It is registered alongside
``pcs_tx_``, so a flow-control packet that the PCS inserts before the block
presented in a cycle carries exactly the blocks ahead of it.

Transmit credits
----------------

For each data VL the tile keeps the partner's FCCL (set by ``pcs_fc_rx_fccl``
when ``pcs_fc_rx_valid`` names the VL) and a count of blocks granted. A packet
of ``len`` blocks may be granted only if

    (FCCL - granted - ``len``) modulo 4096 <= 2048,

the transmit test of the link-level flow control rules in the InfiniBand
Architecture Specification, Volume 1. The granted count advances by ``len``
one cycle after the grant, and the check in that cycle already includes the
grant. A new FCCL seen in cycle c can first allow a grant on ``xbar_txgnt_``
in cycle c + 5.
Because the partner's FCCL never falls while the link is up, the later use
only delays grants. VL15 has no credit check.

Arbitration
-----------

A descriptor seen on ``xbar_txreq_`` in cycle P can be granted on
``xbar_txgnt_`` in cycle P + 4. At most one grant is made per cycle. A queue
can be granted when it holds a descriptor, its VL has credit, and the tile is
open, not paused, within its pacing and within the bound on outstanding blocks.
VL15 goes first. Otherwise the high- and low-priority tables choose:

* After reset each table stands before entry 0, and it moves only when it
  grants. When it moves to an entry it takes that entry's VL and weight, and
  it stays while that VL is eligible and weight is left, even if the entry is
  rewritten meanwhile. A rewrite of the current entry applies at the next
  move. A table moves to the next entry with weight above 0 and an eligible
  VL, wrapping round. Entries naming a VL of NV or above are skipped. A weight
  counts 64-byte blocks.
* The high table may grant while the blocks it has sent since the low table's
  last grant are below 64 x ``HP_LIMIT``. ``HP_LIMIT`` = 255 means no limit,
  and 0 allows one packet. When the limit is reached and the low table has
  nothing eligible, the high table goes on and its count restarts.
* A write to the tables, ``HP_LIMIT`` or ``PACE`` that lands in cycle W
  governs the grants on ``xbar_txgnt_`` from cycle W + 3. A ``PACE`` write is
  added to the token count from cycle W + 1.

Pacing and pause
----------------

Grants are paced by a token count in 1/256 of a block. The count starts at 256
after reset. Each cycle it rises by the rate, ``PACE`` with any value above
256 taken as 256, up to a ceiling of 256. A grant of L blocks takes 256 x L
off, and a grant is allowed only while the count is 0 or more. At the reset
rate of 256 a grant of L blocks is therefore followed by the next no sooner
than L cycles later, which is one block per cycle. ``PACE`` = 0 stops grants
once the count is spent.

``pcs_tx_pause`` is registered at the pins. If pause is high in cycles p to q,
a grant may still appear on ``xbar_txgnt_`` in cycle p + 1, and none appears
in cycles p + 2 to q + 2. Blocks already granted still leave.

::

    cycle              p-1    p      p+1    p+2
    pcs_tx_pause      _/‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾
    xbar_txgnt_valid  ‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾\_______
                                    last grant

A grant appears in cycle g only while the blocks granted before cycle g, less
the blocks seen on ``xbar_txd_`` before cycle g - 2, are at most 16. After
pause the PCS therefore receives at most 84 blocks (one 66-block packet, the
16 outstanding blocks and two in the transmit pipeline), and it must keep room
for them.


Link and crossbar initialization
================================

``pcs_link_retrain`` is 1 from reset until ``pcs_link_up`` has been seen 0,
and then 0. ``xbar_init_req`` is 1 from reset until ``xbar_init_ack`` has been
seen 1, and then 0. The crossbar then drops ``xbar_init_ack``, which completes
a four-phase handshake. ``pcs_link_retrain`` falls at the edge after the one
that sees ``pcs_link_up`` low, and ``xbar_init_req`` at the edge after the one
that sees ``xbar_init_ack`` high.

On ``xbar_init_req`` the crossbar must do the following before it raises
``xbar_init_ack``:

* discard this port's requests and the data in flight to it,
* put back, in request order, other ports' requests whose descriptors or
  grants this port lost,
* complete every grant that another output gave to a request of this port,
  padding the packet to its length and marking it bad,
* set its descriptor credits for this port to 8 per queue.

It must not push a descriptor or send a grant to this port while
``xbar_init_req`` or ``xbar_init_ack`` is high. The tile ignores
``xbar_rxgnt_`` and ``xbar_txreq_`` in that time and holds its requests. A
push or grant seen at edge b of the diagram below, where ``xbar_init_ack`` is
first seen low, is taken.

The tile is open (``link_open``, ``STATUS`` bit 16) when ``pcs_link_retrain``
is 0, ``pcs_link_up`` is 1, the handshake is complete, ``test_mbist`` is 0 and
``test_mbist`` has not been 1 since the last ``rst_n``, with ``test_mbist``
taken through its synchronizer as described under "TAP and memory BIST". While
it is not open:

* No transmit grant is made, though a packet already granted completes.
* A packet whose first block arrives is dropped whole, and one that is being
  received when the tile closes is ended short.
* Packets already stored are still requested, granted and sent.
* The partner's FCCL, the transmit credits and our FCTBS are held at zero, and
  the receive ABR is held at zero, so our FCCL equals the admit limit (or
  follows the rule for a pending range change under "Receive credits").
  Flow-control packets are ignored, and the partner's credits arrive with its
  first flow-control packet after the tile opens.

A link that drops and returns without a tile reset closes and opens the tile
the same way, without a crossbar handshake.

::

    edge            R+2    ...    a      a+1    b      b+1
    xbar_init_req   ‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾\_________________
    xbar_init_ack   ____________/‾‾‾‾‾‾‾‾‾‾‾‾‾‾\__________
    link_open       ____________________________/‾‾‾‾‾‾‾‾‾
                    (pcs_link_up high, retrain done)

Here ``xbar_init_ack`` is seen high at edge a and low at edge b.


Crossbar receive side
=====================

Requests
--------

The tile pushes one request per accepted packet, in arrival order within an
input VL, once its lookup is done. A packet is requested at once if its VL has
a free tag and no older packet waiting; otherwise it waits, and waiting
packets of a VL are requested in arrival order as tags free up. Each input VL
has 16 tags. A tag is free again when the tile starts to read its granted
packet, about four cycles before the first block leaves.

Grants
------

A grant names an input VL and a tag. At most one grant arrives per cycle, and
grants may come in any order across VLs and across the tags of one VL. The
crossbar must not grant a tag that has no ungranted request, and must not have
more than 32 granted packets whose first block has not yet appeared on
``xbar_rxd_``.

Granted packets leave in grant order, each back to back. The first block of a
packet granted in cycle g leaves in cycle g + 6, or in the cycle after the
previous packet's last block if that is later.

::

    cycle              g     g+1   g+2   g+3   g+4   g+5   g+6
    xbar_rxgnt_valid  _/‾‾‾\__________________________________
    xbar_rxd_sop      _____________________________________/‾‾
    xbar_rxd_valid    _____________________________________/‾‾

The crossbar can therefore grant the next packet before the current one ends.


Crossbar transmit side
======================

The tile holds a descriptor queue of 8 entries per queue, ``NQ`` queues in
all. After initialization the crossbar holds 8 credits per queue and pushes a
descriptor only with a credit. Each grant pops its queue, and the queue's bit
of ``xbar_txreq_credit`` pulses in the same cycle as the grant on
``xbar_txgnt_``. A push into a full queue, or while ``xbar_init_req`` or
``xbar_init_ack`` is high, is dropped, and a push for a VL from NV to 14 is a
crossbar error with an undefined outcome.

A grant names a VL and a source port. The crossbar delivers granted packets in
grant order, each back to back with ``valid`` held from ``sop`` to ``eop``. It
may leave gaps between packets and has no fixed latency. Blocks that arrive
while no granted packet is outstanding are dropped.


AHB-Lite slave
==============

The slave follows the AMBA 3 AHB-Lite Protocol Specification, with a 32-bit
data bus and little-endian byte lanes. ``hsize`` of 0, 1 or 2 is served at an
aligned address. A larger ``hsize``, a misaligned halfword or word, or an
address that maps to no register gets ERROR, in the usual two cycles
(``hresp`` high with ``hreadyout`` low, then both high). The address is decoded
on ``haddr[16:0]``, so the map repeats above it. Writes to ``ID`` and
``STATUS`` are ignored with OKAY. ``hburst``, ``hprot`` and ``hmastlock`` are
not used.

Wait states are the data-phase cycles with ``hreadyout`` low.

==========================================  ==================================
Access                                      Wait states
==========================================  ==================================
register write, ``ID`` and ``STATUS`` too   0
register read                               1
table or map access                         until the macro access completes
==========================================  ==================================

A register read takes the word's value in its first data-phase cycle, with
``hreadyout`` low, and drives it on ``hrdata`` in the second, with
``hreadyout`` high. The next transfer's address phase ends with that second
cycle, so back-to-back register reads complete every other cycle. A register
write lands in the cycle after its data phase, with the byte lanes that
``hsize`` and the address select. A read whose first data-phase cycle is that
cycle takes the written bytes, so a read returns the written value from the
next transfer on.

::

    edge            a     a+1   a+2   a+3
    haddr           W     R     N     N      (write to W, read of W, next transfer N)
    hwdata                D
    hreadyout       ‾‾‾‾‾‾‾‾‾‾‾‾\_____/‾‾‾‾‾
    hrdata                            D

Table and map accesses wait with ``hreadyout`` low, as described under
"Forwarding table and map". While ``test_mbist`` is 1 they get ERROR, from
the edge given under "TAP and memory BIST".


Register map
============

================  ==================  ======  ================================================================
Address           Name                Access  Bits and reset
================  ==================  ======  ================================================================
0x00000           ID                  RO      [31:16] 0x5350, [11:8] NV, [7:0] version 1
0x00004           DEFAULT_PORT        RW      [5:0] default output port, reset 0
0x00008           PACE                RW      [8:0] pacing rate in 1/256 block per cycle, reset 256
0x0000C           HP_LIMIT            RW      [7:0] high-priority limit, reset 255
0x00010           STATUS              RO      [NQ-1:0] range change pending per queue (VL15 in bit NV), [16] ``link_open``, [17] ``xbar_init_req``
0x00014           ECC_FLIP_DATA       RW      [31:0] XOR mask on the data bits of the next table write, cleared by it
0x00018           ECC_FLIP_CHECK      RW      [6:0] XOR mask on the check bits of the next table write, cleared by it
0x00040 + 4q      REGION[q]           RW      [7:0] first row, [15:8] last row, q = 0 to NV-1, reset 0x0000F700 for VL0 and 0x00000001 (first 1, last 0) for the others
0x0007C           REGION[VL15]        RW      same layout, reset 0x0000FFF8
0x00080 + 4i      ARB_HIGH[i]         RW      i = 0 to 31, [3:0] VL, [15:8] weight in blocks, reset 0
0x00100 + 4i      ARB_LOW[i]          RW      same layout, reset VL = i modulo NV, weight 4
0x00200 + 16q     COUNT[q]            RW      q = 0 to NV-1 and VL15 at q = 15, four 32-bit counters
0x00300           ERRORS              RW      seven 32-bit counters
0x00800 + 8r      MAP[r] low          RW      r = 0 to 63 output port, SL s in [4s+3:4s] for SL 0 to 7
0x00804 + 8r      MAP[r] high         RW      SL 8 to 15, SL s in [4(s-8)+3:4(s-8)]
0x10000 to 13FFF  TABLE               RW      one byte per LID, output port in [5:0]
================  ==================  ======  ================================================================

Unused bits read as zero and ignore writes. Addresses between the listed ones,
including ``REGION`` and ``COUNT`` words of queues NV to 14, get ERROR.

Region registers
----------------

A range holds the rows from first to last in both banks. A range whose first
row is greater than its last is empty. Ranges of different queues must not
overlap, and the tile does not check this.

=========  ==============  =========
Queue      Reset rows      Admit limit
=========  ==============  =========
VL0        0 to 247        247 blocks
VL1 to 3   empty           0
VL15       248 to 255      7 blocks
=========  ==============  =========

A write that changes a range makes the change pending. It applies in the first
cycle in which the queue holds no stored or arriving block and (FCCL - ABR)
modulo 4096 is at most the new range's admit limit when empty (its row count
less one, or 0 for an empty range). For VL15, which has no FCCL, only the
first condition applies. A packet is arriving from the edge that registers its
header from ``pcs_rx_`` until its last block is stored, whether or not it is
accepted. A header on the pins in the cycle in which these conditions are met,
or later, is admitted against the new range, so a packet within FCCL is never
dropped by a range change. The ring pointers restart at the new first row, and
FCCL moves on from then.

A shrink therefore waits until the partner has spent the credit it holds, or
until the link goes down. With the link down the pending VL's FCCL is 0 (see
"Receive credits") and the closed tile holds ABR at 0, so the change applies
once the queue is empty. The first FCCL that the PCS can send after the link
returns is then that of the new range, or 0 while the queue still holds
blocks. A tile that is closed with the link up may already have advertised its
FCCL, so closing alone does not end the wait.

A second write while a change is pending replaces the pending range, and a
write of the range in force cancels a pending change. The queue's ``STATUS``
bit is high from the fourth cycle after the write's data phase until the
change applies, and for at least one cycle. ``STATUS`` reads issued back to
back behind the write take their values in the first, third and fifth cycles
after its data phase, so the third read is the first that can see the bit.
While ``rst_n`` is low the ranges in force follow the registers.

The reset limit of VL15 is 7 blocks, which takes the largest management
packet (a 256-byte MAD with a GRH is 6 blocks).

Counters
--------

=========  ===================  ==========================================
Offset     COUNT[q]             Event
=========  ===================  ==========================================
+0x0       rx packets           a packet of input queue q is accepted
+0x4       rx blocks            a block of such a packet is stored
+0x8       tx packets           a packet of queue q leaves on ``pcs_tx_``, counted at its last block
+0xC       tx blocks            each of its blocks
=========  ===================  ==========================================

==========  ========================  ==================================================
Offset      ERRORS                    Event
==========  ========================  ==================================================
+0x00       ``vcrc_errors``           VCRC mismatch in a packet without a length error
+0x04       ``ecc_corrected``         single-bit error, by a lookup (for any DLID, the word at DLID[13:2]), a table read or the read of a byte or halfword table write
+0x08       ``ecc_uncorrected``       double-bit error, found the same ways
+0x0C       ``length_errors``         as under "Errors"
+0x10       ``credit_overruns``       packet dropped for want of space
+0x14       ``default_port_lookups``  DLID at or above 16,384 sent to the default port
+0x18       ``header_errors``         packet dropped by a header check
==========  ========================  ==================================================

The lookup of every header, dropped packets included, counts ``ecc_*`` and
``default_port_lookups``. While the tile is closed an arriving packet counts
nowhere, and one that the closing ends short counts in ``length_errors``.

Counters are 32 bits and wrap, and each counts at most one event per cycle. A
read returns the count of the events before its address-phase cycle, which is
the count in its first data-phase cycle. A full-word write loads the written
value, and the events from its address-phase cycle on are added on top. A byte
or halfword write replaces its lanes of the count, which includes an event of
its address-phase cycle, and an event in its data-phase cycle is added on top.
A write right behind a read has its address phase in the read's second
data-phase cycle. A read followed at once by a write of the same counter
therefore loses at most two events, those of the read's address-phase cycle
and of its wait state.

Forwarding table and map
------------------------

The table holds one byte per LID for LIDs 0 to 16,383, four to a 32-bit word
with LID modulo 4 as the byte lane. The lookup sends the packet to bits [5:0]
of the entry. Bits [7:6] are stored and read back but not used. A DLID of
16,384 or above goes to ``DEFAULT_PORT``. A lookup that meets a double-bit
error sends the packet to ``DEFAULT_PORT`` and counts ``ecc_uncorrected``. A
single-bit error is corrected and counted.

Each word is stored as 39 bits, {check[6:0], data[31:0]}, in a Hsiao (39,32)
SEC-DED code. Data bit i has the i-th 7-bit value with exactly three ones, in
increasing order, as its column (bit 0 has 0000111, bit 1 0001011, bit 2
0001101), and check bit j has the unit column with bit j set. Check bit j is
the XOR of the data bits whose column has bit j set.

A word write encodes the check bits. A byte or halfword write reads the word,
corrects it, merges the bytes and writes it back. ``ECC_FLIP_DATA`` and
``ECC_FLIP_CHECK`` are XORed into the next 39-bit word written, by either kind
of write, and both clear at every table write. A table read returns the
corrected word.

The map holds, for each output port, the output VL of each SL, four bits per
SL. A map entry of NV or above is used as written, so software must keep the
entries below NV.


Where requests meet
===================

A table access needs both table macros in a cycle without a lookup, and a map
read needs the map's read port in a cycle without a lookup. Each has a
two-entry header queue in front of it, so an access can take its cycle while
the header of that cycle waits.

==========================================================  ================================================================
Case                                                        Outcome
==========================================================  ================================================================
AHB table access while headers arrive every cycle           the access takes the macros in the next cycle, and decisions run one cycle late until the PCS leaves an idle cycle
two table accesses in a row under back-to-back headers      both complete, and decisions run two cycles late
a third access with the header queue full                   waits with ``hreadyout`` low for an idle PCS cycle and takes the macros in it, so the two headers still queued are decided three cycles late
table byte or halfword write                                counts as two accesses above (read, then write)
lookup of a word that an AHB write changes                  a lookup whose table read is in a later cycle than the write sees the new entry, an earlier one the old
AHB map write and a lookup's map read of the same row       the write uses the write port at once, and the read in that cycle returns the old row
AHB map read under back-to-back headers                     as for table accesses, with the map's own header queue; a header's delays in the two queues add up
AHB read or write of a counter while it counts              as under "Counters"
AHB write then read of one register, back to back           the read returns the written value
AHB read then write of one register, back to back           the read returns the value before the write
REGION write then ``STATUS`` reads                          as under "Region registers"
``pcs_fc_rx`` FCCL in the cycle of a grant's deduction      both apply, and an FCCL seen in cycle c can first allow a grant in c + 5
``pcs_fc_rx`` FCTBS in the cycle of an accepted ``sop``     ABR becomes FCTBS plus the new packet's blocks
region write while the VL has traffic                       pending until the queue is empty and the credit fits
region write while ``pcs_link_up`` is 0                     applies once the queue is empty, FCCL 0 until then
grants for several input VLs                                one per cycle, in any order, packets leave in grant order
grants for several tags of one VL                           any order, packets leave in grant order, rows return in arrival order
``pcs_tx_pause`` in the cycle of a decision                 that grant stands and its packet leaves, later grants stop
descriptor push in the cycle of a grant on the same queue   both apply, and the pushed entry is granted no sooner than four cycles later
a reset of ``clk`` alone                                    as under "Reset"
a reset of ``tck`` alone                                    as under "Reset"
==========================================================  ================================================================


Test access
===========

Scan
----

With ``scan_en`` high the chains shift on their own clocks. ``scan_in`` bit j
enters chain j and leaves on ``scan_out`` bit j. The ``clk`` domain has 16
chains and the ``tck`` domain one. Chain lengths are set when the chains are
stitched after placement and are listed with the netlist. With ``test_mode``
high each macro's read data is replaced by its observation register, and the
reset synchronizers pass ``rst_n`` through.

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0001. ``test_tdo`` changes on the falling edge of ``test_tck`` and is low
outside the Shift-IR and Shift-DR states. There is no boundary scan. After
``test_trst_n`` rises the TAP stays in Test-Logic-Reset for two rising edges of
``test_tck``, so TMS must be held high on them. From the third edge it follows
IEEE 1149.1.

===========  =====  ==========  ==================================================
Instruction  Code   DR length   Use
===========  =====  ==========  ==================================================
IDCODE       0001   32          0x15350001, selected after reset
MBIST_CTRL   1000   1           BIST start level; Capture-DR loads it, Update-DR sets it
MBIST_STAT   1001   13          bit 0 done, bit 1 busy, bits 12 to 2 fail for macros 10 to 0
BYPASS       other  1           every other code, 0000 and 1111 included
===========  =====  ==========  ==================================================

Macros are numbered with the buffer first (bank x 4 + slice, 0 to 7), then the
table macros (8 and 9) and the map (10). A run starts when the start level is
high while ``test_mbist`` is 1. It runs March C- on all macros at once over
word addresses 0 to 2047, 10 operations an address, each macro taking only the
addresses below its depth. A run takes about 20,500 ``clk`` cycles (23 us)
from the start level's rise. Done then rises with each macro's fail flag
stable, and both hold until the start level falls, which returns the engine to
idle. The fail bits read as zero while done is low, and Test-Logic-Reset
clears the start level. The macros belong to the BIST engine only while a run
is active. Each fail flag compares the data read from its macro, taken ahead of
the scan bypass.

The engine's state reaches the TAP through a synchronizer on ``test_tck``, so
Capture-DR shows it as it was two or three ``test_tck`` edges earlier. Each
capture shows one of the engine's three states:

=====  =====  ==========================================================
done   busy   State
=====  =====  ==========================================================
0      0      idle: no run, or a run stopped by the start level, ``test_mbist`` or ``rst_n``
0      1      busy: a run under way
1      0      done: the run has ended, and the fail bits hold its result
=====  =====  ==========================================================

Done and busy are never captured together. A run reads idle, then busy, then
done, without going back, and a stop moves it straight to idle. The fail flags
keep their values after a stop or an ``rst_n`` until the next run ends, so a
capture that still shows done after a stop shows that run's fail bits.

``rst_n`` puts the engine in idle whatever its state was, so after the resets
MBIST_STAT reads 0 in all 13 bits, from power-up on. The engine's state is
counted in a code that a run or a stop changes one bit at a time; the step of
a reset can change two or three bits at once. A capture taken while ``rst_n``
is low, or in the three ``test_tck`` edges after the engine's reset edge, can
therefore show idle, busy or done, and its fail bits are those of the last run
that ended (unknown in a four-state simulation if no run has ended since
power-up). From the fourth ``test_tck`` edge after that ``clk`` edge on, every
capture shows idle until a run starts.

``test_mbist`` is asynchronous to ``clk``. It passes one two-stage
synchronizer on ``clk``, and the tile's open state, the AHB window decode and
the BIST engine all act on its output, so they change on the same edge. When
the pin changes in cycle c and the first stage takes it at edge c, the new
level acts from edge c+2. A change close to edge c can be taken one edge
later, and then acts from edge c+3. For a rise in cycle c:

* a table or map access whose address phase is seen at edge c+1 is served,
  and one seen at edge c+2 or later gets ERROR,
* the tile closes at edge c+2, so ``pcs_fc_tx_fctbs`` is zero from edge c+3,
* a run can start at edge c+2 if the start level is high.

For a fall in cycle c, accesses seen at edge c+2 or later are served again and
a run stops at edge c+2. The synchronizer is in reset with the logic, so a pin
that is 1 through a reset acts from edge R+4 (R as under "Reset").
