======================================
Rivanna-SWP switch port specification
======================================

Rivanna-SWP is one port tile of a 64-port InfiniBand fat-tree switch chip. It
sits between a 400 Gb/s SerDes and PCS on its outer long edge and the central
crossbar on its inner long edge. The receive side takes 64-byte blocks from the
PCS, checks the VCRC, stores each packet in a cut-through buffer, looks up the
output port and output VL, and asks the crossbar to move the packet. The
transmit side takes packets from the crossbar, rewrites the VL field, regenerates
the VCRC and sends them to the PCS under a VL arbiter that respects the link
partner's credits. Configuration and counters sit behind an AHB-Lite slave.

The tile is built in ASAP7 with OpenROAD-flow-scripts, runs at 900 MHz and is
one hardened level with no partitions inside it. Its ports and registers are
specified in ``doc/interface.rst``, which is the reference for verification.
This document explains how the tile works and derives its sizes and margins.

Figures marked *estimate* rest on the plan, on the typical-only SRAM views or on
hand arithmetic. Nothing has been synthesized or placed yet, so every area,
power and drop figure below is an estimate until the first synthesis and the
first power and IR runs replace it.


Names, clocks and modes
=======================

================  ==========================================================
Item              Name
================  ==========================================================
Top module        ``swp_port``
Fabric clock      ``clk``, 900 MHz (1111 ps)
Test clock        ``tck`` on port ``test_tck``, 50 MHz, asynchronous to ``clk``
Resets            ``rst_n`` (fabric domain), ``test_trst_n`` (test clock domain)
Sizing parameter  ``NUM_VLS``, data VLs, 8 planned, 4 to 8 allowed
================  ==========================================================

=======  ========  =======  ==================================================
Mode     clk       tck      Held by case analysis
=======  ========  =======  ==================================================
func     1.111 ns  20 ns    ``test_mode`` = 0, ``scan_en`` = 0, ``test_mbist`` = 0
shift    10 ns     10 ns    ``test_mode`` = 1, ``scan_en`` = 1
mbist    1.111 ns  20 ns    ``test_mode`` = 0, ``scan_en`` = 0, ``test_mbist`` = 1
=======  ========  =======  ==================================================

In ``shift`` both clock ports carry the 100 MHz shift clock and each domain
shifts its own chains. In ``mbist`` the memories run their March test at
900 MHz from the BIST engine.


Units
=====

=====================  ======================================================
Unit                   Job
=====================  ======================================================
``swp_rx_ingress``     input registers, framing, LRH parse, header, length and credit overrun checks
``swp_vcrc``           CRC-16 partial sums per 128-bit slice and their combination
``swp_lookup``         forwarding table read with SEC-DED, default port, SL-to-VL map read
``swp_rx_buffer``      bank and row placement, per-VL rings, write and read scheduling
``swp_rx_queue``       per-position bank tags and descriptors, request tags, grant order, read sequencing, receive credits
``swp_tx_egress``      crossbar data in, VL rewrite, VCRC regeneration, bad-packet marking, PCS data out
``swp_vl_arbiter``     descriptor queues, high and low priority tables, credit check, pacing, one grant per cycle
``swp_tx_credit``      partner FCCL, granted blocks and our FCTBS per VL
``swp_link_ctrl``      link retrain request and crossbar initialization handshake
``swp_ahb_regs``       AHB-Lite slave, registers, counters, table and map access
``swp_tap``            IEEE 1149.1 TAP on ``tck``
``swp_mbist``          March C- engine on ``clk``
wrappers               ``swp_sram_256x128``, ``swp_sram_2048x39``, ``swp_rf_64x64``, ``swp_clock_gate``, ``swp_sync``, ``swp_reset_sync``
=====================  ======================================================

``swp_rx_side`` holds the receive units and ``swp_tx_side`` the transmit units.
Every macro sits behind a wrapper that holds its BIST collar, the scan
observation register on its inputs and the scan bypass of its outputs.


Receive path
============

Framing and checks
------------------

A packet arrives as consecutive blocks from ``pcs_rx_sop`` to ``pcs_rx_eop``.
Slice 0 of the first block carries the LRH, which gives the VL, SL, LNH, DLID
and PktLen. The packet length in blocks is computed from PktLen and compared
with the blocks that actually arrive. Header errors drop the packet whole
before anything is stored. A packet whose blocks exceed the free space of its
VL is a credit overrun and is dropped whole as well. VCRC errors, PCS symbol
errors and length mismatches cannot be caught before the packet has started
to leave, because the buffer is cut-through, so such a packet is forwarded and
marked bad on its last block. The exact checks and counters are listed in
``doc/interface.rst``.

The VCRC is computed as four 128-bit partial sums, one beside each slice,
which the next stage folds into the running CRC (``VCRC_LATENCY`` = 2 stages).
In a short last block the words past the covered bytes are dropped, and the
block sum and the running CRC are then corrected with matrices chosen by the
covered word count, so no byte shifter sits in the data path.

Lookup latency
--------------

The architecture allows 8 cycles from a header block at the receive pins to its
crossbar request, without contention. The lookup uses six. Edges are the rising
edges of ``clk``, counted from the edge that captures the header block (E1).

====  ======================================================================
Edge  Work
====  ======================================================================
E1    input register, with the DLID bits driving the table address pins through the header queue multiplexer
E2    both table macros capture the word address DLID[12:2]
E3    table data registered beside the macro pins
E4    SEC-DED correction, byte select by DLID[1:0], macro select by DLID[13], default port, output port registered
E5    map macro captures the output port as its read address
E6    SL selects the output VL nibble, and the request is registered onto ``xbar_rxreq_``
====  ======================================================================

The two spare cycles are kept for timing repair. Both table macros are read on
every lookup, so the macro select stays off the address path. This matches the
peak workload, in which both are accessed every cycle.

A two-entry header queue sits in front of E1. An AHB table or map access takes
the macro in a cycle without a lookup. Under back-to-back one-block packets the
header of that cycle waits in the queue, so decisions run one cycle late until
the PCS leaves an idle cycle. Because a 400 Gb/s link fills at most 400 of the
460.8 Gb/s that the tile can take, such idle cycles come on average once in
eight cycles.

Buffer
------

The buffer holds 512 blocks in two banks of 256 rows. Each bank is four
``fakeram_256x128`` macros wide, one per 128-bit slice. Each VL owns a range of
rows, set by ``REGION[q]``, which it uses as one ring in each bank. Credits
count the whole range at two blocks a row.

Each block is written into the bank that the reader does not use in that cycle,
at the tail of its VL's ring in that bank, so a write never waits and a read
never waits on a write. With the reader idle, the writer takes the VL's emptier
ring. When the ring that a write must use is full, the write takes the other
bank and the read yields for that cycle. A two-block FIFO behind the read
registers keeps the packet back to back through such a cycle and refills by
reading both banks in a cycle without a write.

For every position of a VL's range the tile stores the block's bank tag and,
at a packet's first block, its descriptor. The credits admit 512 one-block
packets, so the array has 512 entries whatever ``NUM_VLS`` is.

=============================  =====  ========  ==========
Array                          Count  Bits      Flip-flops
=============================  =====  ========  ==========
bank tag per position          512    1         512
descriptor per position        512    17        8,704
total                                           9,216
=============================  =====  ========  ==========

A descriptor holds the output port (6 bits), the output VL (4 bits) and the
length in blocks (7 bits).

Range changes
-------------

A write to ``REGION[q]`` is held pending until both rings of the VL are empty
and the VL's outstanding credit (our FCCL less the receive ABR) fits the new
range. In that cycle the new range and fresh ring pointers are loaded. While
the change is pending the VL's FCCL does not advance and ``STATUS`` shows a
pending bit. A VL in steady traffic may therefore wait a long time for a gap.
A shrink can also wait for the partner to use credits that were already
advertised, because credits cannot be withdrawn except by a link retrain.

A VL that carries 4096-byte MTU packets (66 blocks) needs a range of at least
33 rows. At ``NUM_VLS`` = 8 the buffer cannot give this to every data VL at
once (8 x 33 rows exceed the 256 rows), so software gives the large ranges to
the VLs in use. A VL also needs a range that covers the credit round trip of
the link in blocks to run at line rate, so the ranges are a trade between the
VLs that the link carries.

Requests, grants and the receive loop
-------------------------------------

The tile pushes a request for each packet as soon as its lookup is done, in
arrival order within an input VL. Each request carries a tag, a free slot index
of that VL, so that the crossbar can grant the requests of one VL in any order.
This is needed because two outputs may choose the packets of one input VL in
the opposite order from their arrival. Each packet is read through its own
pointers and ring space is freed in arrival order. Granted packets leave in
grant order, each back to back. A packet's first block leaves D cycles after
its grant is captured, or right after the previous packet's last block if that
is later.

D follows from the read pipeline. The grant is captured at G, the packet's
pointer is selected and the read address registered at G+1, the macros capture
it at G+2, the read data are registered at G+3, pass the two-block FIFO at G+4
and the output register drives ``xbar_rxd_`` at G+5. The planned D is
therefore 5, and the receive queue's RTL states the final value.

The number of outstanding requests per input VL (``RX_TAGS``) must cover the
loop from a request to the release of its tag, or short packets cannot reach
one request per cycle. The count below assumes one register stage inside the
crossbar in each direction and a 600 ps budget at each crossbar pin, so every
crossing of the inner edge costs one edge.

=====  ==============================================================
Cycle  Event for a one-block packet on one input VL
=====  ==============================================================
0      request registered on ``xbar_rxreq_``
1, 2   crossbar captures the request and launches the descriptor
3, 4   output tile captures the descriptor and grants it
5, 6   crossbar captures the grant and launches the source grant
7      source captures the grant on ``xbar_rxgnt_``
12     first and last block leave on ``xbar_rxd_`` (7 + D)
13     tag released
14     replacement request registered
=====  ==============================================================

If a tag were released when its grant is captured, the loop would be 8 cycles
and ``RX_TAGS`` = 8 would give exactly one request per cycle with no margin. The
interface releases a tag only after the packet's last block has left, which
makes the loop 14 cycles for one-block packets. With the package's
``RX_TAGS`` = 8 one input VL of one-block packets then reaches 8/14 of a block
per cycle (about 263 Gb/s). The design review table (row R15) carries the
change of ``RX_TAGS`` to 16, which covers the loop with two cycles to spare.


Transmit path
=============

Descriptor queues
-----------------

The crossbar pushes a descriptor (source port, length) for each packet waiting
for this port into a queue per VL inside the tile. VL15 has its own queue, so
there are ``NUM_VLS`` + 1 queues of ``TX_QUEUE_DEPTH`` = 8 entries. The crossbar
pushes only with a credit, and each grant returns one credit the cycle after it
pops its queue. The VL arbiter reads only these local queues, so it never waits
on the crossbar's three-cycle round trip.

The depth follows from the credit loop, counted with the same crossbar stages
as above.

=====  ==============================================================
Cycle  Event
=====  ==============================================================
0      grant registered, entry popped
1      credit pulse registered on ``xbar_txreq_credit``
2, 3   crossbar captures the credit and launches the next descriptor
4      tile captures the descriptor into the freed entry
5      the arbiter can grant it
=====  ==============================================================

Five entries keep one VL of one-block packets granted every cycle. The eight
entries leave three cycles for further crossbar stages.

VL arbiter and credits
----------------------

The arbiter decides in one cycle from local state. For each data VL it keeps
the partner's FCCL and a count of blocks granted. The credit available is FCCL
less granted blocks, modulo 4096, by the link-level flow control rules of the
InfiniBand Architecture Specification, Volume 1. A grant's deduction lands one
cycle later, so in the grant cycle the check for the VL granted in the previous
cycle first subtracts that grant's length. The queue heads are exact because a
grant pops its queue in the same cycle. The table step (skip empty and
ineligible entries, weights in 64-byte blocks, the high-priority limit) closes
in the same cycle. VL15 has no credit check and wins over the data VLs, as the
InfiniBand Architecture Specification requires for management traffic.

The tile keeps two counts per data VL. The granted-blocks count advances at
grant and serves only the credit check. Our FCTBS advances as blocks are
presented on ``pcs_tx_`` and is the value the PCS places in a flow-control
packet. Advancing FCTBS at grant would let the partner count blocks that have
not yet been sent as received, so it would advertise credit twice and be
overrun.

Grant-to-data latency and pause
-------------------------------

The PCS transmit side has no ready. Grants are paced by a token bucket whose
rate is the ``PACE`` register, and ``pcs_tx_pause`` stops new grants from the
next cycle. The crossbar may leave gaps between granted packets, for example
when a source is busy sending to other ports, so grants could run far ahead of
the data. A grant is therefore allowed only while the blocks granted but not
yet received on ``xbar_txd_`` are at most ``TX_LATENCY_BLOCKS`` = 16.

The latency from a grant to its first block, counted with the planned D and
one crossbar stage each way, is as follows.

=====  ==============================================================
Cycle  Event
=====  ==============================================================
0      grant registered on ``xbar_txgnt_``
1, 2   crossbar captures it and launches the source grant
3      source captures the grant
8      source's first block leaves (3 + D)
9, 10  crossbar captures the block and launches it
11     tile captures the block on ``xbar_txd_``
=====  ==============================================================

A limit of 16 blocks covers this 11-cycle latency, so a new packet can be
granted early enough to follow the current one back to back. After pause the
PCS receives at most one largest packet (66 blocks) plus
``TX_LATENCY_BLOCKS`` plus the blocks inside the egress pipeline, and it must
keep room for that many.


Reset and link recovery
=======================

A reset of the fabric domain in mid-traffic leaves state outside the tile that
no longer matches, at the link partner and at the crossbar. The tile therefore
restarts both interfaces before it opens them.

After ``rst_n`` the tile raises ``pcs_link_retrain`` until the PCS reports the
link down. Link initialization then sets our FCTBS and receive ABR to zero on
both sides and clears the partner's credits. The tile also raises
``xbar_init_req`` until the crossbar answers with ``xbar_init_ack``. The crossbar
then discards every request, descriptor, grant and packet in flight to or from
this port and sets its descriptor credits for the port to ``TX_QUEUE_DEPTH``
per queue. Until the link is up again and the handshake has completed, the tile
makes no transmit grant, accepts no new receive packet and takes nothing from
the crossbar. The internal signal ``link_open`` marks the end of recovery and
is visible in ``STATUS``.

A reset of the test clock domain alone resets the TAP and drops the BIST start
level, which stops a running March test. It has no effect on traffic.

Memory BIST overwrites the buffer, the forwarding table and the map. After a
BIST run the tile must be reset with ``rst_n`` and the table and map must be
loaded again before functional use.


Floorplan
=========

Outline
-------

The outline is sized so that cells and macros fill 52% of the core. The macro
area comes from the kit's LEF views.

=====================  =====  ================  ========  ==========
Macro                  Count  Size (um)         Role      Area (um2)
=====================  =====  ================  ========  ==========
``fakeram_256x128``    8      16.72 x 84.00     buffer    11,235.8
``fakeram7_2048x39``   2      20.33 x 166.60    table     6,774.0
``fakeregfile_64x64``  1      8.36 x 28.00      SL map    234.1
total                  11                                 18,243.9
=====================  =====  ================  ========  ==========

The cell area is an estimate. About 22,000 flip-flops as scan flops
(``SDFHx1``, 0.3645 um2) take about 8,000 um2, and about 38,000 other cells
at about 0.08 um2 take about 3,000 um2, so we plan with 11,000 um2. The core is
then (11,000 + 18,244) / 0.52 = 56,240 um2, which at 5:1 gives 530 um by
106 um. On the placement grid this is 9,815 sites of 0.054 um by 393 rows of
0.27 um, that is 530.0 um by 106.1 um. The die adds a 2 um margin on every side
for the pins. The outline is an estimate until the first synthesis gives the
cell area, after which the core is recomputed and then fixed at RTL freeze.

Orientation and zones
---------------------

The outer (PCS) edge is at the bottom, the inner (crossbar) edge at the top,
and AHB and test sit on the left short edge. The zones follow the data from
left to right.

==============  ==========  =================================================
Zone            x (um)      Contents
==============  ==========  =================================================
control         0 to 30     AHB slave, registers and counters, TAP, BIST engine
lookup band     30 to 210   table macros along the top and bottom edges, a 65 um middle band with the table registers, SEC-DED, map macro, header queue, tag and descriptor array, requests, grants and receive credits
buffer row      210 to 410  four slice pairs with their input registers below and read registers above
transmit zone   410 to 530  crossbar data in at the top, VL rewrite and VCRC, PCS data out at the bottom, VL arbiter and link credits
==============  ==========  =================================================

Each slice pair holds the bank 0 and bank 1 macro of one slice with their pin
edges facing a shared 14 um channel, so a pair is 47.4 um wide and the four
pairs leave about 2 um between them and at the row ends. In the macro's own
frame the read data pins are at the bottom of the pin edge and the write data
pins above them. The macros are mirrored about the x axis so that the read
pins face the inner edge and the write pins the outer edge, and the left macro
of each pair is also mirrored about the y axis. The write bus then rises from
the input registers through the lower half of the channel and the read buses
leave through the upper half, so the two never compete for the same tracks.
The rows are placed 11 um above the outer edge, which leaves about 11 um of
cells above and below.

The table macros are turned to lie along the length with their pins facing the
middle band. Their address pins lie within 26 um of one end of the pin edge, so
that end is placed toward the buffer row, next to the slice 0 input register
that holds the DLID. The read data pins then span the far 68 um of the edge,
where the E3 registers sit. After the turn the macros' M4 power stripes run
across the depth, so they are strapped with M6 through stacked vias.

The macros block M1 to M4 only, so signals and power straps on M5 to M7 cross
over them.

Pins
----

Pins follow the data. ``pcs_rx_`` bits of slice k lie under slice pair k and
``xbar_rxd_`` bits of slice k above it, so each slice crosses the depth through
its own channel. Slice 0 carries the LRH and is next to the lookup band. The
transmit buses cross the depth in the transmit zone. Request and grant pins
sit above the lookup band and the receive credit pins below it. Pins on the
long edges use M5 and M7 and pins on the short edge M4 and M6.

==============  ==============================================  =====  =============
Edge            Interfaces                                      Pins   Tracks
==============  ==============================================  =====  =============
outer (530 um)  ``pcs_rx_``, ``pcs_tx_``, ``pcs_fc_``, link     1,268  11,040 on M5
inner (530 um)  ``xbar_`` buses, requests, grants, init, clock  1,119  11,040 on M5
left (106 um)   ``ahb_``, ``test_``, ``scan_``                  156    2,210 on M4
==============  ==============================================  =====  =============

The densest stretch is the transmit zone, where 523 ``pcs_tx_`` pins share
120 um (2,500 M5 tracks), one pin in five tracks. The 2,543 signal pins fit
with room for the power straps that reach the edges.


Timing budgets
==============

Every port is registered inside the tile and no combinational path runs from
an input to an output. The port budgets count from the mean clock arrival at
the port registers, whose clock arrivals must stay within the sign-off's
window of 30 ps of that mean. The flip-flop's clock-to-output or setup at SS is
taken as about 90 ps from the kit's Liberty.

=========  ========  ===========  ================  ==================
Interface  Outside   Inside       Less uncertainty  Left after flop
=========  ========  ===========  ================  ==================
PCS        400 ps    711 ps       676 ps            556 ps
crossbar   600 ps    511 ps       476 ps            356 ps
AHB-Lite   550 ps    561 ps       526 ps            406 ps
=========  ========  ===========  ================  ==================

The last column also takes off the 30 ps skew window. The PCS and crossbar
pins lie within about 15 um of their registers, so their margins are wide.
For zero wait states the address phase is decoded into registered select
flags, and in the data phase the selected register is multiplexed onto
``ahb_hrdata``. At about 130 registers that is a seven-level multiplexer
between the flip-flops and the pins, which fits in the 406 ps.

The minimum input and output delays are zero. Every input therefore needs at
least the skew window, the 8 ps hold uncertainty and the capturing flop's hold
time of delay at FF between its pin and its register, which adds hold buffers
on about 1,200 input bits.

Inside the tile a register-to-register path has 1076 ps after the setup
uncertainty. The macros have only a typical Liberty view, so their 218 ps
access and 50 ps setup and hold carry a 10% derate and the paths through them
are estimates.


Clocks
======

``clk`` enters at the middle of the inner edge. The tree runs a trunk along
the length on M6 and M7 over the buffer row, with buffers only in the placeable
strips and channels, and balances the port registers of both long edges into
the 30 ps window. Large register groups (descriptor rows, configuration,
counters, arbitration tables) are clock gated with ICG cells. ``tck`` enters on
the left edge and clocks only the TAP, a few hundred flip-flops.

Control crosses from ``tck`` to ``clk`` as a synchronized level (BIST start),
and status crosses back as a synchronized done with fail flags that are stable
while done is high. No other signal crosses between the domains. ``rst_n`` is
asserted asynchronously and released synchronously by ``swp_reset_sync``.


Test
====

Scan is full and muxed-D, with chains stitched by location after placement.
The fabric domain has 16 chains of about 1,400 flip-flops and the test clock
domain one, so a load at 100 MHz takes about 14 us. No chain ends on a
synchronizer's first stage. ICG test enables are driven by ``scan_en``. With
``test_mode`` high each macro's outputs are replaced by its observation
register, which captures a fold of its address, write data and controls, and
the reset synchronizers pass ``rst_n`` straight through. The observation
registers add about 1,100 flip-flops.

Memory BIST runs March C- on all eleven macros in parallel at 900 MHz. The
engine sweeps addresses 0 to 2047, and each collar acts only below its own
depth, so a run takes 10 x 2048 operations, about 23 us. It is started and read
out through the TAP and runs only while ``test_mbist`` is high.


Power and IR drop
=================

Power
-----

The peak workload is both directions at line rate with every buffer bank, both
table macros and the map macro accessed every cycle.

========================================  ========
Part                                      Power
========================================  ========
buffer macros, 8 x 4 mW                   32 mW
table macros, 2 x 3 mW                    6 mW
map macro                                 1 mW
clock, about 10,000 ungated flip-flops    14 mW
data paths and VCRC trees                 15 mW
leakage                                   1 mW
total (estimate)                          69 mW
========================================  ========

The clock figure takes about 1 fJ per flip-flop and cycle from the kit's SS
Liberty with half as much again for the tree. The data figure takes the four
512-bit buses switching half their bits each cycle through about eight
register stages and 100 um of wire each. The total is about 1.2 W/mm2 over the
core. The sign-off power run on the workload's activity replaces this table.

Grid
----

M1 and M2 carry the cell rails. M5 straps cross the rails and the buffer
macros' M4 stripes, M6 straps cross the turned table macros, and M7 straps feed
M8. Over the buffer row the M5 to M7 straps are spaced to leave the channel
tracks to the vertical buses. M8 and M9 form the top meshes and carry only
power.

The bumps lie on a 50 um grid in two rows along the tile, alternating VDD and
VSS, so each rail has a bump every 100 um along a row and the rows are offset.
That gives eleven bumps per rail. The drop is judged with sources at each
bump's footprint on M9.

Drop estimate
-------------

The limit is 3% of the supply at 1.25 times the peak-workload power, which is
2.4% (15.1 mV at 0.63 V) at the workload's own power, because a static drop
scales with the current. At 69 mW each rail carries 110 mA, so each bump feeds
about 10 mA to a region within about 35 um of it.

=====================================================  ========
Term                                                   Drop
=====================================================  ========
M9 and M8 meshes spreading from a bump                 1 mV
M7 to M9 via arrays                                    1 mV
M5 to M7 straps and vias                               1 mV
via stacks down to M2                                  0.3 mV
M1 and M2 rails between M5 straps (5.4 um apart)       0.1 mV
total (estimate)                                       3.4 mV
=====================================================  ========

The mesh term assumes 0.2 ohm per square for M8 and M9 at 20% strap density,
since the flow's RC table gives none for them. The rail term uses the flow's
M1 and M2 resistance (about 28 ohm/um for the pair) and the logic's current
density of about 1.3 uA/um2. Over the buffer row the macros draw about 51 mA
from four VDD bumps, about 30% more per bump than the average, and wider
strap spacing there raises the strap term. Even at twice the estimate the drop
stays under the limit, so the grid is not expected to need the buffer row's
tracks. The sign-off IR run with the kit's resistances decides.


Size
====

At ``NUM_VLS`` = 8 we expect about 22,000 flip-flops.

====================================  ==========
Group                                 Flip-flops
====================================  ==========
bank tags and descriptors             9,216
memory observation registers          1,100
counters                              1,376
read FIFO                             1,024
other pipeline and control            about 9,300
====================================  ==========

With scan, clock tree and hold repair this may reach 60,000 instances against
the planned 48,000. The first synthesis decides, and ``NUM_VLS`` is then set
within 4 to 8 to come nearest the plan. ``NUM_VLS`` scales the descriptor
queues, credit counters, counters and arbiter eligibility logic, while the
descriptor array stays at 512 entries.


What the protocol models decided
================================

This section records what the Murphi models of the crossbar message protocol
and of the buffer and arbiter pipelines found and what their writers decided.
It is completed once the models in ``formal/`` have run.
