======================================
Rivanna-SWP switch port specification
======================================

Rivanna-SWP is one port tile of a 64-port InfiniBand fat-tree switch chip. It
sits between a 400 Gb/s SerDes and PCS on its outer long edge and the central
crossbar on its inner long edge. The receive side takes 64-byte blocks from the
PCS, checks the VCRC, stores each packet in a cut-through buffer, looks up the
output port and output VL, and asks the crossbar to move the packet. The
transmit side takes packets from the crossbar, rewrites the VL field,
regenerates the VCRC and sends them to the PCS under a VL arbiter that respects
the link partner's credits. Configuration and counters sit behind an AHB-Lite
slave.

The tile is built in ASAP7 with OpenROAD-flow-scripts, runs at 900 MHz and is
one hardened level with no partitions inside it. Its ports and registers, with
every rule that verification needs, are in the interface specification. This
document explains how the tile works and derives its sizes and margins.

The RTL is complete and has been through a trial synthesis. Figures marked
*estimate* rest on that synthesis, on the typical-only SRAM views or on hand
arithmetic, and the placement, power and IR runs replace them.


Names, clocks and modes
=======================

================  ==========================================================
Item              Name
================  ==========================================================
Top module        ``swp_port``
Fabric clock      ``clk``, 900 MHz (1111 ps)
Test clock        ``tck`` on port ``test_tck``, 50 MHz, asynchronous to ``clk``
Resets            ``rst_n`` (fabric domain), ``test_trst_n`` (test clock domain)
Data VLs          ``NUM_VLS`` = 4, set after trial synthesis (see "Size")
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
``swp_rx_ingress``     input registers, framing, LRH parse, header, length and credit checks, buffer write requests
``swp_vcrc``           CRC-16 sums per 32-bit word and per slice, folded into the running CRC
``swp_lookup``         header queues, forwarding table read with SEC-DED, default port, SL-to-VL map read
``swp_rx_buffer``      per-queue rings in both banks, bank tags, admit limits, range changes, the reader
``swp_rx_queue``       packet array, request tags and slots, grant queue, ring release, receive ABR and FCCL
``swp_tx_egress``      crossbar data in, VL rewrite, VCRC regeneration, bad-packet marking, PCS data out
``swp_vl_arbiter``     descriptor queues, high and low priority tables, pacing, one grant per cycle
``swp_tx_credit``      partner FCCL, transmit credit and our FCTBS per VL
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
The first stage registers the block and feeds the header to the lookup, the
second parses the LRH, and the third decides the packet's fate at its first
block. Header errors and packets that do not fit their VL's admit limit are
dropped whole before anything is stored. VCRC errors, PCS symbol errors and
length mismatches cannot be caught before the packet has started to leave,
because the buffer is cut-through, so such a packet is forwarded and marked
bad on its last block.

A packet holds buffer positions for its PktLen length from its accept. If it
ends short, it hands back its unwritten positions at its last stored block,
and the reader sends its missing blocks as zero blocks. The byte count of the
last block travels in byte 63 of the last stored block, which the reader
clears on output. A packet has 4 x PktLen + 2 bytes, so its last block never
reaches byte 63.

The VCRC reverses the bits of each byte on the way in and of each result byte
on the way out, which costs wiring only, and runs a left-shifting CRC in
between. It takes the CRC contribution of each 32-bit word, sums four of them
per 128-bit slice into a register, and folds the slice sums into the running
CRC in the next stage (``VCRC_LATENCY`` = 2). In a short last block the words
past the covered bytes are masked, and the block sum is moved back over the
padding by one of 16 matrices chosen by the covered word count, so no byte
shifter sits in the data path.

Lookup latency
--------------

The architecture allows 8 cycles from a header block at the receive pins to its
crossbar request, without contention. The lookup uses six. Edges are the rising
edges of ``clk``, counted from the edge that captures the header block (E1).

====  ======================================================================
Edge  Work
====  ======================================================================
E1    input register, with the DLID bits driving the table address through the header queue multiplexer
E2    both table macros capture the word address DLID[12:2]
E3    table data registered beside the macro pins
E4    SEC-DED correction, byte select by DLID[1:0], macro select by DLID[13], default port, output port registered
E5    map macro captures the output port as its read address
E6    SL selects the output VL nibble, and the request is registered onto ``xbar_rxreq_``
====  ======================================================================

The two spare cycles are kept for timing repair. Both table macros are read on
every lookup, so the macro select stays off the address path. This matches the
peak workload, in which both are accessed every cycle.

A table access from the AHB slave takes the table macros in a cycle without a
lookup, and a map read takes the map's read port the same way. A two-entry
header queue in front of each lets the access take its cycle under
back-to-back one-block packets, and decisions then run late until the PCS
leaves an idle cycle. A 400 Gb/s link fills at most 400 of the 460.8 Gb/s
that the tile can take, so idle cycles come on average once in eight.

Buffer and credits
------------------

The buffer holds 512 blocks in two banks of 256 rows. Each bank is four
``fakeram_256x128`` macros wide, one per 128-bit slice. Each queue (data VL or
VL15) owns a range of rows, set by its ``REGION`` register, and uses it as one
ring in each bank. Each block is written into the bank that the reader does
not use in that cycle, at the tail of its queue's ring there, so a write never
waits and a read never waits on a write. With the reader idle, the writer
takes the queue's emptier ring. A two-bit bank tag per position (the bank and
an end mark) lets the reader follow a packet's blocks across both banks.

The plan credited a VL with two blocks a row. That rule fails. When a packet
lies wholly in one bank, every write of another VL whose ring in the other
bank is full is forced into the reader's bank, and the read must yield every
cycle that VL keeps arriving. The packet on ``xbar_rxd_`` then gets gaps for up
to the rows of a range, far more than any small read FIFO covers. The first
RTL's unit bench showed this with random traffic, and the buffer model gives
an eight-step case (see "Protocol models").

We therefore admit, per queue, only what fits in either ring. The admit limit
is the free rows of the fuller ring less one spare row, less the blocks of
packets accepted but not yet written, and never more than the free positions
less one. The spare row keeps a full ring from reading as empty, because the
ring pointers carry no count. Our FCCL is the receive ABR plus this limit.
Every block that the partner may still send then fits in the ring that a write
needs. The argument is short. When credit is given, the blocks in flight are
at most the smaller free count, and each write lowers the blocks in flight by
one and each free count by at most one. So the read never yields, and the
plan's two-block read FIFO, its double reads and the yield path are gone. The
cost is that the partner's window is one block per free row of the fuller
ring, although a VL can hold two blocks a row. The RTL asserts that a write
never finds its ring full and that a write and a read never meet in one bank.

A 66-block packet therefore needs a range of at least 67 rows. With VL15's
eight rows at the top, three data VLs can hold such ranges at once, so software
gives the large ranges to the VLs that carry the largest MTU. A VL also needs
a range that covers the link's credit round trip in blocks to run at line
rate, so the ranges are a trade between the VLs that the link carries.

Rows return to a queue's rings in arrival order. When the reader starts a
packet and nothing older of its VL is still waiting, the space up to the start
of the oldest live packet is released. A packet that finishes behind an older
ungranted packet keeps its rows until that one starts.

Packet array and slots
----------------------

A packet that cannot be requested at once, because its VL has no free tag or
older packets of its VL are still waiting, is parked. Its entry is kept at its
first position, so the array is indexed by position and has 512 entries
whatever ``NUM_VLS`` is.

=============================  =====  ====  ==========
Array                          Count  Bits  Flip-flops
=============================  =====  ====  ==========
bank tag and end mark          512    2     1,024
packet entry                   512    35    17,920
newest parked packet           5      35    175
request slot                   80     32    2,560
=============================  =====  ====  ==========

A packet entry holds the output port (6 bits), the output VL (4), the start
rows in both banks (8 each) and the start position of its VL's packet after
next (9). A slot holds a requested packet's start position, rows and length,
16 per queue. The packet array and its read selection are most of the receive
side's logic, as the trial synthesis showed.

Parked packets are requested in arrival order per VL by a walk through the
array, one packet a cycle. The read is nine levels of selects over an array
that placement spreads widely, so it is registered and takes a cycle of its
own. Following a pointer to the next packet would then walk a VL only every
second cycle. A VL that once ran out of tags parks every packet until its
backlog is gone, so under line-rate traffic it would stay at half rate for
good. Each entry therefore points to the packet after next, and the walk
follows two interleaved chains of a VL. For each VL we keep the positions of
the first two packets not yet walked. With packets A to D parked on one VL,
the walk takes A and B from these registers and then C from A's entry and D
from B's entry, in four consecutive cycles.

The read is split into eight regions of 64 entries, each with its own copy of
the offset, so that no register drives selects across the whole array. Only
the region that holds the packet gets a nonzero offset and is selected, so the
other seven stay still.

The packet after next is known only when the next packet parks. The newest
parked packet of each VL therefore waits in a register, and the next park of
its VL writes it into the array together with the new packet's next position.
A packet that is still the newest when the walk reaches it is taken from that
register.

The walk picks a VL in turn among those with packets not yet walked and a
free tag beyond those of its packets already in the walk. Every packet that
the walk starts therefore has a tag when it reaches the request register two
cycles later. While the crossbar is being cleared, the walk and its packets
hold.

Range changes
-------------

A range change applies only when the queue holds no stored or arriving block
and the partner's outstanding credit fits the new range, and the ring pointers
restart at the new first row in that cycle. The buffer model found that a
change that waits only for the credit lets a ring pointer outside the new
range overwrite another VL's unread block. The rule for the registers is in the
interface specification. A VL in steady traffic may wait a long time for an
empty moment, and a shrink also waits for the partner to spend credit that was
already advertised, because credit cannot be withdrawn except by a link
retrain. While the link is down the partner holds no credit, so the FCCL of a
VL with a pending change drops to zero and the change applies as soon as the
queue is empty. Ranges set during the retrain after ``rst_n`` therefore apply
before the partner gets any credit.

A block is arriving from the edge that registers its packet's header from the
pins until it is written into a ring, whether or not the packet is accepted.
The arm cycle before a change holds the queue's admit limit at zero, so a
header in the input register at that moment would meet a zero limit at its
accept and be dropped within its credit. Per-queue flags of the headers in the
input and parse registers therefore hold the arm, and a header that reaches
the input register later is admitted against the new range, which the credit
check has already made large enough.

Requests, grants and the receive loop
-------------------------------------

Each request carries a tag so that the crossbar can grant the requests of one
input VL in any order. This is needed because two outputs may choose the
packets of one input VL in the opposite order from their arrival, and the
crossbar model deadlocks without it. Each packet is read through its own
pointers, and granted packets leave in grant order, back to back.

A grant enters a 32-entry grant queue. The reader's next stage takes the
oldest grant and fetches its first bank tag, and its current stage reads one
block every cycle. From the grant at the pins to the first block at the pins
is D = 6 cycles, or the cycle after the previous packet's last block if that is
later. The crossbar must keep no more than 32 granted packets waiting for
their first block, and the RTL asserts it.

A tag is free again when the reader takes its packet, about four cycles before
the first block leaves. With one register stage inside the crossbar in each
direction and the output tile's arbiter in between, a request sees its grant
seven cycles after it leaves, and two more cycles free the tag and raise the
next request on it. The 9-cycle loop is well inside 16 tags, so one input VL of
one-block packets can raise a request every cycle. Freeing tags only after the
last block left made the loop 14 cycles, and 8 tags then gave 8/14 of line
rate.


Transmit path
=============

Descriptor queues
-----------------

The crossbar pushes a descriptor (source port, length) for each packet waiting
for this port into a queue per VL inside the tile, 8 entries for each data VL
and for VL15. It pushes only with a credit, and each grant returns one. The VL
arbiter reads only these local queues, so it never waits on the crossbar.

A credit pulse leaves with its grant in cycle c. With one crossbar stage each
way the next descriptor arrives in cycle c + 2 and can be granted in
c + 6, so six entries keep one VL of one-block packets granted every cycle and
the other two cover deeper crossbar pipelines.

VL arbiter
----------

The arbiter decides one grant per cycle from local state, VL15 first, then the
high- and low-priority tables under the high-priority limit. Everything the
grant cycle needs is registered a cycle ahead. For each table entry we keep
its VL's eligibility both if that VL is granted now and if it is not, and the
grant picks between them. The entry's VL and weight are registered with these,
so a table write reaches all of them in the same cycle. Weight, limit, pacing
and the outstanding-block bound are flags too. The grant cycle then only selects, walks both tables in
groups of eight entries and picks the VL. This loop is the tile's hardest
path, 19 levels and 751 ps at SS after repair with no wire load, about 50 ps
over the 700 ps we aim for before placement. Placement decides whether it
needs more work.

Credits
-------

For each data VL we keep the partner's FCCL and a count of granted blocks, and
apply the transmit test of the link-level flow control rules in the InfiniBand
Architecture Specification, Volume 1. The form "available below 2048" found in
the plan blocks a VL for good when the partner advertises exactly ABR + 2048.
A grant's deduction lands one cycle later, so in the grant cycle the check for
the VL granted in the previous cycle includes that grant. A new FCCL is turned
into a credit increase before it reaches the loop, so an FCCL seen in cycle c
can first allow a grant on ``xbar_txgnt_`` in cycle c + 5.

We keep two counts per data VL. The granted count advances at grant and serves
only the credit check. Our FCTBS advances as blocks are presented on
``pcs_tx_`` and is what the PCS puts in a flow-control packet. Advancing FCTBS
at grant would let the partner count blocks not yet sent as received, so it
would advertise credit twice and be overrun (the link model's first fault).

Pacing, pause and outstanding blocks
------------------------------------

The PCS transmit side has no ready, so the tile must promise a bound on what
arrives after ``pcs_tx_pause``. Grants could otherwise run far ahead of the
data, for example when the crossbar leaves gaps while a source is busy sending
to other ports. A grant is therefore made only while the blocks granted but not
yet received are at most 16 (``OUTSTANDING_LIMIT``).

From a grant on our pins the source tile sees it two cycles later, sends the
first block D = 6 cycles after that, and the block reaches our pins two cycles
later, 10 cycles in all. The bound of 16 keeps full rate for a round trip up
to 14 cycles. After pause the PCS then receives at most one 66-block packet,
16 outstanding blocks and two blocks in the egress pipeline, 84 in all.

The token bucket lets a PCS slower than the tile set the average rate. At its
full rate it never holds back a grant that the data could follow.


Reset and link recovery
=======================

A reset of the fabric domain in mid-traffic leaves state outside the tile that
no longer matches, at the link partner and at the crossbar. The tile therefore
restarts both interfaces before it opens them. It asks the PCS to retrain the
link, which restarts flow control at both ends, and it runs a four-phase
handshake with the crossbar, which clears this port's requests, descriptors,
grants and data. The crossbar model shows what the crossbar must do for the
other ports (put back their lost requests, and complete with padding the
grants they gave this port), and the interface specification lists it. The
internal signal ``link_open`` marks the end of recovery and is visible in
``STATUS``. While the link is closed the tile still sends the packets it has
stored, so the crossbar is never left waiting for granted data.

A reset of the test clock domain alone resets the TAP and drops the BIST start
level, which stops a running March test. It has no effect on traffic.

Memory BIST overwrites the buffer, the forwarding table and the map while
descriptors still name stored packets. After BIST has run the tile stays
closed until the next ``rst_n``, and the table and map must be loaded again.


Floorplan
=========

Outline
-------

The outline is sized so that cells and macros fill 52% of the core at 5:1.
The macro area comes from the kit's LEF views.

=====================  =====  ================  ========  ==========
Macro                  Count  Size (um)         Role      Area (um2)
=====================  =====  ================  ========  ==========
``fakeram_256x128``    8      16.72 x 84.00     buffer    11,235.8
``fakeram7_2048x39``   2      20.33 x 166.60    table     6,774.0
``fakeregfile_64x64``  1      8.36 x 28.00      SL map    234.1
total                  11                                 18,243.9
=====================  =====  ================  ========  ==========

The trial synthesis at ``NUM_VLS`` = 4 gives 21,150 um2 of cells with plain
flip-flops. Scan flip-flops add 0.073 um2 each to its 34,061 flip-flops, about
2,480 um2, so the cells take about 23,630 um2. The core is then
(23,630 + 18,244) / 0.52 = 80,530 um2, about 635 um by 127 um at 5:1
(estimate). The flow sizes the core from its own scan-inserted netlist, so the
figure moves with the RTL until it is fixed at RTL freeze. The plan's outline
of 530 um by 106 um assumed 11,000 um2 of cells.

The outline is fixed at a core of 636.55 um by 126.90 um (5.016:1) inside a die
of 640.61 um by 131.32 um, 0.0841 mm2. On the current RTL the cells and taps take
24,570 um2 at the floorplan, 53.0% of the core with the macros, and 53% after
placement and its repair (run s1).

Orientation and zones
---------------------

The outer (PCS) edge is at the bottom, the inner (crossbar) edge at the top,
and AHB and test sit on the left short edge. The zones follow the data from
left to right, and their widths come from the macro sizes, so only the
transmit zone grows with the core.

==============  ====================  =================================================
Zone            x (um)                Contents
==============  ====================  =================================================
control         0 to 30               AHB slave, registers and counters, TAP, BIST engine
lookup band     30 to 200.6           table macros along the top and bottom edges, map macro, and the middle band with the table registers, SEC-DED, header queues, packet array, requests, grants and receive credits
buffer row      204.6 to 400.4        four slice pairs with their input registers below and read registers above
transmit zone   404.4 to the end      crossbar data in at the top, VL rewrite and VCRC, PCS data out at the bottom, VL arbiter and link credits
==============  ====================  =================================================

Each slice pair holds the bank 0 and bank 1 macro of one slice with their pin
edges facing a shared 14 um channel, so a pair is 47.4 um wide with 2 um
between pairs. In the macro's own frame the read data pins are at the bottom of
the pin edge and the write data pins above them. The macros are mirrored so
that the read pins face the inner edge and the write pins the outer edge. The
write bus then rises from the input registers through the lower half of the
channel and the read buses leave through the upper half, so the two never
compete for the same tracks. The row is centred in the depth. Each channel
carries a 50% placement blockage during global placement, because it must take
the hold buffers of some 530 macro pins.

The table macros are turned to lie along the length with their pins facing the
middle band. Their address pins lie within 26 um of one end of the pin edge, so
that end is placed toward the buffer row, next to the slice 0 input register
that holds the DLID. The read data pins then span the far end of the edge,
where the E3 registers and the map macro sit. After the turn the macros' M4
power stripes run across the depth, so they are strapped with M6 through
stacked vias. The macros block M1 to M4 only, so signals and power straps on
M5 to M7 cross over them.

Pins
----

Pins follow the data. ``pcs_rx_`` bits of slice k lie under slice pair k and
``xbar_rxd_`` bits of slice k above it, so each slice crosses the depth through
its own channel. Slice 0 carries the LRH and is next to the lookup band. The
transmit buses cross the depth in the transmit zone. Request and grant pins
sit above the lookup band and the receive credit pins below it. Pins on the
long edges use M5 and M7 and pins on the short edge M4 and M6.

==============  ==============================================  =====
Edge            Interfaces                                      Pins
==============  ==============================================  =====
outer           ``pcs_rx_``, ``pcs_tx_``, ``pcs_fc_``, link     1,172
inner           ``xbar_`` buses, requests, grants, init, clock  1,117
left            ``ahb_``, ``test_``, ``scan_``                  156
==============  ==============================================  =====

The densest stretch is the transmit zone, where 523 ``pcs_tx_`` pins share at
least 120 um of the outer edge, one pin in five M5 tracks or fewer.


Timing budgets
==============

Every input is registered at the tile's edge and no combinational path runs
from an input to an output. The port budgets count from the mean clock arrival
at the port registers, whose clock arrivals must stay within the sign-off's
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
On the AHB side we first multiplexed about 130 registers onto ``ahb_hrdata``
in a zero-wait data phase, and added one to ``ahb_hwdata`` on its way into a
second capture register for counter writes. At placement these paths missed by
about 140 ps and 130 ps. Register reads therefore take one wait state. The
address phase is decoded into registered select flags, the first data-phase
cycle multiplexes the selected register, and the fields of any write being
applied to the same word, into a read register, and ``ahb_hrdata`` leaves through one two-way
multiplexer of that register and the table and map read register. ``ahb_hwdata``
now only loads the capture register, and a full-word counter write adds its
held event to the captured word in the next cycle.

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
the 30 ps window. Large register groups (packet entries, configuration,
counters, arbitration tables) are clock gated with ICG cells. ``tck`` enters on
the left edge and clocks only the TAP, a few hundred flip-flops.

Control crosses from ``tck`` to ``clk`` as a synchronized level (BIST start),
and status crosses back as the engine's state (idle, busy or done) in a
three-bit Johnson count, which changes one bit per step, with fail flags that
are stable while it shows done. No other signal crosses between the domains.
``rst_n`` is asserted asynchronously and released synchronously by
``swp_reset_sync``. The ``test_mbist`` pin is asynchronous to ``clk`` as well
and passes one two-stage synchronizer, whose output alone serves the link
control, the AHB window decode and the BIST engine.


Test
====

Scan is full and muxed-D, with chains stitched by location after placement
and stitched again after the clock tree so that consecutive flops share a
clock leaf where they can.
The fabric domain has 16 chains of about 2,100 flip-flops and the test clock
domain one, so a load at 100 MHz takes about 21 us. No chain ends on a
synchronizer's first stage. ICG test enables are driven by ``scan_en``. With
``test_mode`` high each macro's outputs are replaced by its observation
register, which captures a fold of its address, write data and controls, and
the reset synchronizers pass ``rst_n`` straight through. The observation
register sits behind its own clock gate, enabled by ``test_mode``, so it costs
no clock power in functional use.

Memory BIST runs March C- on all eleven macros in parallel at 900 MHz. The
engine sweeps addresses 0 to 2047, and each collar acts only below its own
depth, so a run takes 10 x 2048 = 20,480 operations. It is started and read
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
Liberty with half as much again for the tree. The packet array and slots are
clock gated and change only when a packet is parked or requested, so they are
left out. The data figure takes the four 512-bit buses switching half their
bits each cycle through about eight register stages and 100 um of wire each.
The sign-off power run on the workload's activity replaces this table.

Grid
----

M1 and M2 carry the cell rails. M5 straps cross the rails and the buffer
macros' M4 stripes, M6 straps cross the turned table macros, and M7 straps feed
M8. Over the buffer row the M5 to M7 straps are spaced to leave the channel
tracks to the vertical buses. M8 and M9 form the top meshes and carry only
power.

pdngen stops the M5 straps 2.05 to 2.6 um above and below a macro, after its
2 um macro halo and the snap to the strap grid. Rows are therefore cut 3 um
above and below each macro and 2 um at its sides. With rows cut at 2 um, the
rail nearest to a table macro's long edge lay within 10 nm of the strap ends,
pdngen dropped its via stacks (PDN-0195), and that 200 um rail was fed only
from the control zone. The short rows beside the macro's end hung on an M5
piece that no M6 strap crossed. ``make check-rails`` requires every row's M1
and M2 rails to have a via stack up to an M5 strap that reaches M6 at least
every 12 um.

The bumps lie on a 50 um grid in two rows along the tile, alternating VDD and
VSS, so each rail has a bump every 100 um along a row and the rows are offset.
M8 and M9 carry 2 um straps 1 um apart, in pairs every 6 um (M8) and 6.25 um
(M9), with one M9 pair centred on each bump column so that every bump lands on
a strap of its own rail. The map macro draws more current per area than any
other block, so it gets its own M5 and M6 straps (1.08 um and 2.7 um pitch)
over it, connected from its M4 rails up to the core M7 straps. The drop is
judged with sources at each bump's footprint on M9.

Drop estimate
-------------

The limit is 3% of the supply at 1.25 times the peak-workload power, which is
2.4% (15.1 mV at 0.63 V) at the workload's own power, because a static drop
scales with the current. The sign-off reads the kit's layer resistances (M7's
0.4 ohm per square for M8 and M9 too) and counts each macro at its Liberty
power plus the stated figure, 112.8 mW in all on the workload. The
breakdown below comes from the grid solver on run e's routed database, with
each layer made ideal in turn from the top down. The first grid had 1.6 um M8
straps every 10 um and one M9 strap pair per bump column.

=====================================  ===================  ===========
Part of the drop (VDD)                 worst cell (280.9,    map macro
                                       21.9 um)
=====================================  ===================  ===========
M9 spreading from a bump               10.6 mV              5.3 mV
M8 and its vias                        1.9 mV               3.3 mV
M7 and its vias                        0.2 mV               0.9 mV
M5 and M6 straps and vias              1.1 mV               9.4 mV
macro's M4 rails and V4 cuts                                3.1 mV
via stacks and M1/M2 rails             2.2 mV               0.0 mV
total, first grid                      16.0 mV (2.54%)      22.1 mV (3.51%)
total, current grid                    10.3 mV (1.64%)      10.1 mV
=====================================  ===================  ===========

The current grid was rebuilt on a copy of run e and solved the same way. VSS
reads 9.4 mV (1.49%). The sign-off IR run on the final layout decides.


Size
====

The plan expected about 22,000 flip-flops and 48,000 instances at
``NUM_VLS`` = 8, with ``NUM_VLS`` to be set within 4 to 8 once the first
synthesis was in. The trial synthesis at the slow corner gave these counts
(cells before scan, clock tree and hold repair, and cell area without the
macros):

=========  ==========  =========  ================
NUM_VLS    cells       flops      cell area (um2)
=========  ==========  =========  ================
8          187,787     38,375     25,037
6          172,667     36,132     23,141
4          157,046     34,061     21,150
=========  ==========  =========  ================

Each data VL adds about 7,700 cells, so no value from 4 to 8 comes near the
plan. ``NUM_VLS`` is set to 4, the nearest, and the planned size is corrected
to the synthesized figure, about 157,000 cells. The plan's estimate missed the
packet array, which the table under "Packet array and slots" sizes at 17,920
flip-flops against the plan's 9,200 for descriptors and bank tags together,
and above all its read selection. ``NUM_VLS`` does not touch it.

The sign-off's size check counts the logic cells of the synthesized netlist,
buffers and ties aside, against 1.5 times the limit of 96,000 cells, so at most
144,000. The synthesized netlist of the current RTL has 143,417 such cells and
35,604 flip-flops (run s1), so the check passes with under 0.5% to spare.

After placement the tile has 154,781 standard cells besides taps and macros,
and after the clock tree and its repairs 168,971 (run s1).


Protocol models
===============

Four small Murphi models, explored exhaustively by rumur, check the flow
control, crossbar and buffer protocols at the smallest size at which requests
collide. Each is run once more with known faults seeded in, which must stop on
the named error, so that the checks are seen to fail. ``make model`` runs them
outside CI, each with a five-minute limit.

============================================  ========================  ==========================================================
Runs                                          Kind and size             Checks
============================================  ========================  ==========================================================
``swp_link``                                  messages, one data VL     no receive buffer overrun at either end, no lost or duplicated packet, no new packet inside a packet, traffic always able to flow again both ways
``swp_xbar_vls``, ``swp_xbar_blocks``         messages, two tiles       no push into a full queue, no grant for a tag that is not waiting, data in grant order, no overtaking within an output VL, no deadlock, all traffic able to drain
``swp_rx_buffer``, ``swp_rx_buffer_nofifo``   pipeline, cycle by cycle  no write over unread data, every read returns the block its pointers name, rows freed in order, first block exactly D after the grant, no gap inside a packet, credit accounting
``swp_arbiter``                               pipeline, cycle by cycle  no grant past the partner's credit, a grant in every cycle in which one is possible, no grant after pause, queue and credit accounting, each VL granted again
============================================  ========================  ==========================================================

A fault copy is named after its run with ``_fault1`` to ``_fault3``.

The link model has counters modulo 6 (the check needs the available credit
below half the modulus), two-block receive buffers, packets of one or two
blocks and three messages in flight each way. Its sender keeps the granted
count and FCTBS apart, a flow-control packet can be inserted anywhere in the
stream, and the tile can be reset alone at any time. The crossbar model has two
tiles, each with one input VL of two tags and a one-entry descriptor queue per
output VL. Tile 0 can be reset once per run. At full size (two output VLs and
two-block packets) it had reached 57 million states when the time limit
stopped it, so it runs in two configurations. One has two output VLs and
one-block packets, which covers one source whose packets for one output map to
different VLs. The other has one output VL and two-block packets, which covers
the two-source, two-output cycle and a reset in the middle of a packet. The
buffer model has two VLs in four rows, a ring in each bank, two tags per VL and
three grants in flight in any order, and the range of one VL can shrink and
grow. A second configuration of it, with two-block packets and two grants in
flight, also lets the link drop and return between packets. The arbiter model has two VLs with two-entry queues, the registered
credit pulse and pause, the late deduction and flow-control updates that can
land in its cycle, with counters modulo 6.

Each run passes on the design, between 200,000 and 5.8 million states. The
buffer model with link drops takes two to three minutes and every other run
about a minute or less. The models decided the following.

* FCTBS counts sent blocks, not granted ones. With FCTBS at grant the link
  model overruns the partner's two-block buffer in a few steps.
* A tile reset must retrain the link. Without it a stale FCCL on its way back
  is taken against the new count of zero and the partner overruns.
* Grants carry a tag and may come in any order. Accepting grants only in
  request order deadlocks both crossbar configurations, with one source and two
  output VLs and with two sources and two outputs.
* A tile reset needs the crossbar handshake, including putting back other
  ports' requests and completing grants given to the reset port. Without it
  the crossbar relays a grant to a tile that holds no such request.
* A range change waits for empty rings and reloads the pointers. Waiting only
  for the credit lets a stale pointer run outside the new range and overwrite
  another VL's unread block.
* The write bank follows the reader. With the bank chosen by the parity of the
  write count, a read waits on a write and misses its slot on the crossbar.
* The credit is the fuller ring's free rows. With two blocks a row the model
  fails in eight cycles. VL 0's packet B fills its bank-1 ring while A is read
  from bank 0, VL 1's packet C lands in bank 0 and is granted, and VL 0's next
  packet D must then write into bank 0 while the reader wants C there. The read
  yields twice and C misses its slot. With the new rule the model also passes
  without the read FIFO (``swp_rx_buffer_nofifo``), which is why the RTL has
  none.
* The check of the VL granted in the previous cycle includes that grant, and
  that VL is not held off. Leaving the grant out overdraws the credit, and
  holding the VL off loses a cycle.

The models leave out VL15 and its priority, the weighted tables and the
high-priority limit (any eligible VL may win), pacing, the outstanding-block
bound, packet contents, VCRC and length errors, and header drops. The link
model has one data VL and treats the PCS and the cable as one in-order
channel. The crossbar model relays one grant at a time per source and per
output, so the overlap of a granted packet with the previous one is covered
only in the buffer model, and its credit return is immediate. The buffer model
leaves out the lookup latency, its partner sees freed credit at once, its
rings keep exact counts (so it needs no spare row), its grant-to-data delay is
the model's own three cycles rather than D = 6, and only the last row of one
VL's range moves. It has no liveness check, because at three grants in flight
that check did not finish in three minutes. A granted packet that cannot move
is caught by the delay check instead, and a lost credit by the accounting
check.
