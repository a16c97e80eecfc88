================================
Rivanna-SWP ports and registers
================================

This document specifies what is seen at the ports and registers of
``swp_port``, fully enough to verify the tile from them. The sizes come from
``rtl/swp_pkg.sv``. ``NV`` stands for ``NUM_VLS`` and ``NQ`` for
``NUM_QUEUES`` (``NV`` + 1, the data VLs and VL15). Queue index ``NV`` is VL15.


Conventions
===========

Every port is registered inside the tile and no combinational path runs from
an input to an output. All ports except the TAP are timed on the rising edge
of ``clk``. An input is "seen" at the edge that samples it, and a cycle is
named by the edge that ends it.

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
``xbar_rxreq_tag``       out  3       request tag, unique among the VL's outstanding requests
``xbar_rxreq_port``      out  6       output port
``xbar_rxreq_ovl``       out  4       output VL (15 for VL15 packets)
``xbar_rxreq_len``       out  7       length in blocks
``xbar_rxgnt_valid``     in   1       grant
``xbar_rxgnt_vl``        in   4       input VL
``xbar_rxgnt_tag``       in   3       tag of the granted request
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


Reset
=====

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. Every control flip-flop has a synchronous reset, so the outputs
below take their reset values at the first rising edge of ``clk`` after
``rst_n`` falls. Let R be the first edge at which ``rst_n`` is sampled high.
The logic is still in reset at edges R and R+1 and works from edge R+2. An
input sampled at R+1 or earlier is ignored, so an AHB transfer whose address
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
  last block. The PCS discards it when the link retrains and the crossbar when
  it clears the port.
* Blocks, flow-control packets, grants, descriptors and data presented during
  reset are ignored, and AHB transfers are ignored with ``ahb_hreadyout`` high.
* Every register and counter returns to its reset value. The forwarding table
  and the map keep their contents, since macros have no reset.
* After reset the tile runs the link and crossbar recovery described under
  "Link and crossbar initialization" before it opens either interface.

A reset of the test clock domain alone (``test_trst_n`` low) puts the TAP in
Test-Logic-Reset with IDCODE selected and drops the BIST start level. A running
March test stops and its macros return to functional use, and the fail flags
read as zero until the next start. Traffic is not affected.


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

The VCRC is CRC-16 with polynomial 0x100B (x^16 + x^12 + x^3 + x + 1),
initial value 0xFFFF, over bytes 0 to 4 x PktLen - 1, most significant bit of
byte 0 first. The VCRC field holds the complement of the result, most
significant byte first. The reference model uses the same definition.

An accepted packet is stored and, once its lookup is done, requested from the
crossbar. Data VL packets use the SL-to-VL map of their output port. VL15
packets skip the map, carry output VL 15 and have no credits.

Errors
------

==================================================  ========================================  =====================
Condition                                           Action                                    Counter
==================================================  ========================================  =====================
LVer not 0                                          dropped whole                             ``header_errors``
VL not in 0 to NV-1 and not 15                      dropped whole                             ``header_errors``
PktLen below 6 words                                dropped whole                             ``header_errors``
more than 66 blocks by PktLen                       dropped whole                             ``header_errors``
data VL packet larger than the VL's free space      dropped whole                             ``credit_overruns``
VL15 packet larger than the VL15 range's free room  dropped whole                             ``credit_overruns``
VCRC mismatch                                       forwarded, ``xbar_rxd_bad`` on its end    ``vcrc_errors``
``pcs_rx_err`` on any block                         forwarded, bad at its end                 none
``eop`` earlier or later than PktLen gives          PktLen blocks forwarded, bad at its end   ``length_errors``
gap inside a packet                                 ended at the gap as a short packet        ``length_errors``
``sop`` while a packet is open                      open packet ended short, new one starts   ``length_errors``
block without a preceding ``sop``                   discarded up to the next ``sop``          none
==================================================  ========================================  =====================

A dropped packet stores nothing and raises no request. A packet that ends
short is padded with zero blocks and one that runs long is truncated, so the
crossbar always receives the length that the request named. PktLen below 6
words is shorter than an LRH, a BTH and the ICRC.

Receive credits
---------------

For each data VL the tile keeps the receive ABR and advertises our FCCL.

* ABR counts, modulo 4096, the blocks (by PktLen) of each accepted packet of the
  VL, at the cycle its first block is accepted. Dropped packets are not
  counted.
* A flow-control packet (``pcs_fc_rx_valid``) for a data VL sets that VL's ABR
  to ``pcs_fc_rx_fctbs``. VLs of NV and above are ignored.
* FCCL = (ABR + free) modulo 4096, where free is two blocks per row of the VL's
  range less the blocks it holds, capped at 2048.
* While a range change of the VL is pending, its FCCL does not advance.

The PCS must present each received flow-control packet in stream order, after
the last block of every data packet that preceded it on the wire and no later
than the first block of the data packet that follows it. When
``pcs_fc_rx_valid`` and an accepted ``sop`` of the same VL fall in one cycle,
the flow-control packet is taken as the earlier one, so ABR becomes FCTBS plus
the new packet's blocks.

``pcs_fc_tx_fctbs`` and ``pcs_fc_tx_fccl`` change only at rising edges and may
be sampled by the PCS in any cycle.


PCS transmit
============

Normal operation
----------------

Each granted packet leaves on ``pcs_tx_`` back to back, with ``valid`` held
from ``sop`` to ``eop``. The VL field of the LRH is rewritten to the granted VL
and the VCRC is regenerated over the rewritten bytes. A packet that arrives
with ``xbar_txd_bad`` leaves with ``pcs_tx_bad`` on its last block, and its VCRC
is the regenerated one, because the PCS turns it into an end-bad-packet
delimiter. There may be idle cycles between packets.

Our FCTBS per data VL counts, modulo 4096, the blocks presented on ``pcs_tx_``
of that VL in earlier cycles. It is registered alongside ``pcs_tx_``, so a
flow-control packet that the PCS inserts before the block presented in a cycle
carries exactly the blocks ahead of it.

Transmit credits
----------------

For each data VL the tile keeps the partner's FCCL (set by
``pcs_fc_rx_fccl`` when ``pcs_fc_rx_valid`` names the VL) and a count of
blocks granted. A packet of ``len`` blocks may be granted only if the
available credit, (FCCL - granted) modulo 4096, is at least ``len`` and below
2048. The granted count advances by ``len`` one cycle after the grant, and the
check in that cycle already subtracts it. VL15 has no credit check and wins
over every data VL.

Note that a partner that advertises exactly 2048 blocks, the largest FCCL less
ABR allowed, gets no packet on that VL under this rule. Row R16 of the design
review table changes the test to (available - ``len``) modulo 4096 at most
2048.

A new FCCL is used by the arbiter two cycles after it is presented (input
register, then the credit register). Because the partner's FCCL never falls
while the link is up, a later use only delays grants.

Pacing and pause
----------------

Grants are paced by a token bucket. Its count, in 1/256 of a block, rises by
``PACE`` each cycle up to 256 x 66, and a grant is allowed only while the count
is positive or zero and subtracts 256 x ``len``. With ``PACE`` = 256, the reset
value, the bucket never stops a grant that the other rules allow.

``pcs_tx_pause`` is registered at the pins and then read by the arbiter. If
pause is first seen high at edge k, a grant registered at edge k may still
appear on ``xbar_txgnt_`` in the cycle after k, and no grant is registered at
edge k+1 or later while pause stays high. Blocks already granted still leave.

::

    edge                 k-1     k       k+1     k+2
    pcs_tx_pause   ____/‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾
    pause seen                   ^
    xbar_txgnt_valid ‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾\_____________
                                 last grant

A new grant is made only while the blocks granted but not yet received on
``xbar_txd_`` are at most ``TX_LATENCY_BLOCKS`` (16). After pause the PCS
therefore receives at most 66 + 16 blocks plus those inside the transmit
pipeline, and it must keep room for them.


Link and crossbar initialization
================================

``pcs_link_retrain`` is 1 from reset until ``pcs_link_up`` has been seen 0,
and then 0. ``xbar_init_req`` is 1 from reset until ``xbar_init_ack`` has been
seen 1, and then 0. The crossbar then drops ``xbar_init_ack``.

On ``xbar_init_req`` the crossbar must discard every request of this port,
every descriptor queued for it, every grant and all data in flight to or from
it. It must set its descriptor credits for this port to ``TX_QUEUE_DEPTH`` per
queue before it raises ``xbar_init_ack``, and it must not push a descriptor,
grant a request or send data while ``xbar_init_req`` or ``xbar_init_ack`` is
high. The tile ignores ``xbar_rxgnt_``, ``xbar_txreq_`` and ``xbar_txd_`` in
that time.

The tile is open (``link_open``, ``STATUS`` bit 16) when ``pcs_link_retrain``
is 0, ``pcs_link_up`` is 1, the handshake is complete and ``test_mbist`` is 0.
While it is not open:

* No transmit grant is made, though a packet already granted completes.
* A packet whose first block arrives is dropped whole, and one that is being
  received when the tile closes is ended short.
* The partner's credits read as none, and our FCTBS, the granted counts and
  the receive ABR are held at zero, as link initialization requires.
* Flow-control packets are ignored, so the partner's credits arrive with its
  first flow-control packet after the tile opens.

Note that the tile reopens as soon as ``test_mbist`` falls. Row R21 of the
design review table keeps it closed after a BIST run until the next
``rst_n``.

A link that drops and returns without a tile reset goes through the same
closing and opening, but the crossbar is not cleared and packets already
stored are still forwarded.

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
input VL, as soon as the packet's lookup is done. At most ``RX_TAGS`` (8)
requests of one input VL are outstanding. The tag is a free slot index of that
VL and becomes free after the packet's last block has left on ``xbar_rxd_``. A
packet whose VL has no free tag waits, and later packets of that VL wait
behind it.

Grants
------

A grant names an input VL and a tag. At most one grant arrives per cycle, and
grants may come in any order across VLs and across the tags of one VL. A grant
for a tag that is not outstanding, or one seen while the tile is not open, is
ignored. Granted packets leave in grant order, each back to back. The first
block of a granted packet leaves exactly D cycles after the grant is seen, or
in the cycle after the previous packet's last block if that is later. D is 5
in the planned read pipeline.

::

    edge               g     g+1   g+2   g+3   g+4   g+5   g+6
    xbar_rxgnt_valid  _/‾‾‾\____________________________________
    xbar_rxd_sop      _______________________________/‾‾‾‾‾\____
    xbar_rxd_valid    _______________________________/‾‾‾‾‾‾‾‾‾‾

The crossbar can therefore grant the next packet before the current one ends,
and the tile holds every granted packet until its turn. Ring space is freed in
arrival order within each VL.

Note that one input VL of one-block packets reaches only RX_TAGS divided by
the request-to-release loop, which the specification derives. Row R15 of the
design review table raises ``RX_TAGS`` to 16.


Crossbar transmit side
======================

The tile holds a descriptor queue of ``TX_QUEUE_DEPTH`` (8) entries per queue,
``NQ`` queues in all. After initialization the crossbar holds 8 credits per
queue and pushes a descriptor only with a credit. Each grant pops its queue
and produces one pulse on the queue's bit of ``xbar_txreq_credit`` in the
cycle after the grant. A descriptor pushed without a credit, or for a VL from
NV to 14, is a crossbar error and its outcome is undefined.

A grant names a VL and a source port. The crossbar delivers granted packets in
grant order, each back to back with ``valid`` held from ``sop`` to ``eop``. It
may leave gaps between packets and has no fixed latency. The tile guarantees
that blocks granted but not yet received never exceed ``TX_LATENCY_BLOCKS``
when it makes a new grant.


AHB-Lite slave
==============

The slave follows the AMBA 3 AHB-Lite Protocol Specification, with a 32-bit
data bus and little-endian byte lanes. ``hsize`` of 0, 1 or 2 is served, and a
larger ``hsize`` gets an ERROR response. An address that maps to no register
also gets ERROR, in the usual two cycles (``hresp`` high with ``hreadyout``
low, then both high). Writes to read-only registers are ignored with an OKAY
response. ``hburst``, ``hprot`` and ``hmastlock`` are not used.

Register accesses take zero wait states. A read returns the register as it
stands in its data phase. A write takes effect after its data phase, with the
byte lanes that ``hsize`` and the address select. A read that follows a write
to the same register, in the next transfer or later, returns the written
value.

::

    edge            a     a+1   a+2
    haddr           W     R           (write to W, then read of W)
    hwdata                D
    hrdata                      D
    hreadyout       ‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾‾

Table and map accesses wait with ``hreadyout`` low, as described under
"Forwarding table and map". While ``test_mbist`` is 1 they get ERROR.


Register map
============

Addresses are byte addresses decoded on ``haddr[16:0]``.

================  ==================  ======  ================================================================
Address           Name                Access  Bits and reset
================  ==================  ======  ================================================================
0x00000           ID                  RO      [31:16] 0x5350, [11:8] NV, [7:0] version 1
0x00004           DEFAULT_PORT        RW      [5:0] default output port, reset 0
0x00008           PACE                RW      [8:0] pacing rate in 1/256 block per cycle, reset 256
0x0000C           HP_LIMIT            RW      [7:0] high-priority limit, reset 255
0x00010           STATUS              RO      [NQ-1:0] range change pending per queue, [16] ``link_open``, [17] ``xbar_init_req``
0x00014           ECC_FLIP_DATA       RW      [31:0] XOR mask on the data bits of the next table write, cleared by it
0x00018           ECC_FLIP_CHECK      RW      [6:0] XOR mask on the check bits of the next table write, cleared by it
0x00040 + 4q      REGION[q]           RW      [7:0] first row, [15:8] last row, q = 0 to NV-1
0x0007C           REGION[VL15]        RW      same layout
0x00080 + 4i      ARB_HIGH[i]         RW      i = 0 to 31, [3:0] VL, [15:8] weight in blocks, reset 0
0x00100 + 4i      ARB_LOW[i]          RW      same layout, reset VL = i modulo NV, weight 4
0x00200 + 16q     COUNT[q]            RW      q = 0 to NV-1 and VL15 at q = 15, four 32-bit counters
0x00300           ERRORS              RW      seven 32-bit counters
0x00800 + 8r      MAP[r] low          RW      r = 0 to 63 output port, SL s in [4s+3:4s] for SL 0 to 7
0x00804 + 8r      MAP[r] high         RW      SL 8 to 15, SL s in [4(s-8)+3:4(s-8)]
0x10000 to 13FFF  TABLE               RW      one byte per LID, output port in [5:0]
================  ==================  ======  ================================================================

Unused bits read as zero and ignore writes. Addresses between the listed ones
get ERROR.

Region registers
----------------

A range holds the rows from first to last in both banks. With
R = floor(256 / NQ), queue q resets to rows q x R to q x R + R - 1, which at
NV = 8 is 28 rows (56 blocks). A range whose first row is greater than its last
is empty, and its VL gets no credit. Ranges of different queues must not
overlap, and the tile does not check this.

A write makes a change pending and sets the queue's ``STATUS`` bit from the
next cycle. The change applies in the first cycle in which both of the VL's
rings are empty and the VL's outstanding credit (FCCL less ABR, modulo 4096)
is at most twice the new row count. The bit clears in that cycle. A second
write while a change is pending replaces the pending range. A write of the
current range completes at the next empty-rings cycle like any other.

Note that a data VL needs at least 33 rows to accept a 66-block packet. The
reset ranges at NV = 8 are smaller, so software sets the ranges before such
packets are sent. Row R17 of the design review table covers this.

Counters
--------

=========  ===================  ==========================================
Offset     COUNT[q]             Event
=========  ===================  ==========================================
+0x0       rx packets           an accepted packet of input queue q
+0x4       rx blocks            each block of an accepted packet as it arrives
+0x8       tx packets           a packet of queue q leaves on ``pcs_tx_``
+0xC       tx blocks            each of its blocks
=========  ===================  ==========================================

==========  ========================  ==================================================
Offset      ERRORS                    Event
==========  ========================  ==================================================
+0x00       ``vcrc_errors``           VCRC mismatch
+0x04       ``ecc_corrected``         single-bit error corrected, by a lookup or an AHB read
+0x08       ``ecc_uncorrected``       double-bit error, by a lookup or an AHB read
+0x0C       ``length_errors``         length mismatch, gap or missing ``eop``
+0x10       ``credit_overruns``       packet dropped for want of space
+0x14       ``default_port_lookups``  DLID at or above 16,384 sent to the default port
+0x18       ``header_errors``         packet dropped by a header check
==========  ========================  ==================================================

Counters are 32 bits and wrap, and each counts at most one event per cycle. A write loads
the written bytes, and an event in the write's data-phase cycle is added on
top of the written value. A read returns the value before any event of its
data-phase cycle. A counter therefore never loses an event to an AHB
access.

Arbitration tables
------------------

Each entry names a VL and a weight in 64-byte blocks. An entry with weight 0
or with a VL that has nothing eligible is skipped. ``HP_LIMIT`` is the limit
of high priority of the VL arbitration rules in the InfiniBand Architecture
Specification, Volume 1. It counts in units of 4096 bytes (64 blocks) that the
high table may send while the low table has an eligible packet, 0 allows one
packet, and 255 means no limit. A write takes effect for the decision after its
data phase.

Forwarding table and map
------------------------

The table holds one byte per LID for LIDs 0 to 16,383, four to a 32-bit word
with LID modulo 4 as the byte lane. The lookup sends the packet to bits [5:0]
of the entry. Bits [7:6] are stored and read back but not used. A DLID of
16,384 or above goes to ``DEFAULT_PORT``. A lookup that meets a double-bit
error sends the packet to ``DEFAULT_PORT`` and counts ``ecc_uncorrected``. A
single-bit error is corrected and counted.

A word write encodes the SEC-DED check bits. A byte or halfword write reads the
word, corrects it, merges the bytes and writes it back. ``ECC_FLIP_DATA`` and
``ECC_FLIP_CHECK`` are XORed into the next 39-bit word written, by either kind
of write, and then clear. A table read returns the corrected word.

The map holds, for each output port, the output VL of each SL, four bits per
SL. A map entry of NV or above is used as written, so software must keep the
entries below NV.

Where requests meet
===================

==========================================================  ================================================================
Case                                                        Outcome
==========================================================  ================================================================
AHB table access while headers arrive every cycle           the access takes the macros in the next cycle without a lookup, and the header of that cycle waits in the two-entry header queue
two table accesses in a row under back-to-back headers      both complete, each in one macro cycle, and decisions run two cycles late until the PCS leaves idle cycles
a third access with the header queue full                   waits with ``hreadyout`` low until an idle PCS cycle drains the queue
table byte write (read, modify, write)                      takes two macro cycles, so it counts as two accesses above
lookup of a word that an AHB write changes                  a lookup whose table read is in a later cycle than the write sees the new entry, and an earlier one sees the old
AHB map write and a lookup's map read of the same row       the write uses the write port at once, and the read in that cycle returns the old row
AHB map read                                                waits for a cycle in which the lookup does not use the read port
AHB read or write of a counter while it counts              as under "Counters", no event is lost
AHB write then read of one register in back-to-back cycles  the read returns the written value
``pcs_fc_rx`` FCCL in the cycle of a grant's deduction      both apply, the new FCCL from two cycles after it is presented and the deduction as stated
``pcs_fc_rx`` FCTBS in the cycle of an accepted ``sop``     ABR becomes FCTBS plus the new packet's blocks
region write while the VL has traffic                       pending until both rings are empty and the credit fits
grants for several input VLs                                one per cycle, in any order, packets leave in grant order
grants for several tags of one VL                           any order, packets leave in grant order, ring space is freed in arrival order
``pcs_tx_pause`` while a grant is being registered          that grant stands and its packet leaves, later grants stop
descriptor push in the cycle of a grant on the same queue   both apply, and the pushed entry may be granted from the next cycle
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

The TAP follows IEEE 1149.1 with a 4-bit instruction register.

===========  ====  ==========  ==================================================
Instruction  Code  DR length   Use
===========  ====  ==========  ==================================================
IDCODE       0001  32          0x15350001, selected after reset
MBIST_CTRL   1000  1           BIST start level, taken at Update-DR
MBIST_STAT   1001  13          bit 0 done, bit 1 busy, bits 12 to 2 fail for macros 10 to 0
BYPASS       1111  1           also taken by every other code
===========  ====  ==========  ==================================================

Macros are numbered with the buffer first (bank x 4 + slice, 0 to 7), then the
table macros (8 and 9) and the map (10). A run starts when the start level
rises while ``test_mbist`` is 1. It runs March C- on all macros at once, and
done rises at its end with each macro's fail flag stable. Clearing the start
level returns the engine to idle. The fail bits read as zero while done is
low. The macros belong to the BIST engine only
while a run is active.
