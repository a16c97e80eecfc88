=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Rows R1 to R8 come from the first review and were fixed in the plan
before design work started. Rows R9 to R14 come from a second review of the
plan, and their fixes are part of the interface as specified. Rows R15 to R21
were found while the specification was written from the plan and the
interface. Bench runs are named by their ``+test`` argument, and the Murphi
models live in ``formal/``.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - R1
     - The arbiter read the crossbar's per-VL queue heads across the inner
       edge, three edges away. VL0 with one-block packets A, B and C and two
       credits gets a third grant from a stale flag and sends three blocks on
       two credits. Refusing that grant instead gives two grants in three
       cycles.
     - high
     - Descriptor queues per VL inside the tile, filled against credits. A
       grant pops its queue in the same cycle, and the check of the VL granted
       in the previous cycle subtracts that grant's length.
     - Murphi arbiter model. ``arb`` (one VL of one-block packets, one grant
       per cycle) and ``txstress`` (credit-starved, no overrun).
   * - R2
     - The bank was chosen by the parity of a global write count, so an idle
       PCS cycle moved the writer's phase and a read had to wait. A 66-block
       packet read during line-rate receive got about nine gaps on
       ``xbar_rxd_``.
     - high
     - Each block goes to the bank that the reader does not use in that
       cycle. A two-block FIFO behind the read registers covers the case of
       R3.
     - Murphi buffer model (no gap inside a packet). ``rxstress``.
   * - R3
     - With the bank fixed by parity, one-block packets alternating VL A and
       VL B put every A block in bank 0. A's bank 0 ring fills while its bank
       1 ring is empty and the partner still holds credits, so the next A
       packet is lost.
     - high
     - A bank tag per stored block lets a VL use either ring, and credits
       count the whole range. A write to a full ring takes the other bank and
       the read yields.
     - Murphi buffer model. ``rxstress`` (alternating VLs, blocked output).
   * - R4
     - One outstanding request per input VL needs three cycles per request,
       so one VL of one-block packets drained at 154 Gb/s.
     - high
     - Several outstanding requests per input VL, granted packets sent back
       to back in grant order at a fixed delay after the grant.
     - ``workload`` (``rx_gbps`` with one-block and four-block packets).
   * - R5
     - A ready on ``pcs_tx_`` could stall the transmit side, but granted
       packets arrive back to back. At 400 of 460.8 Gb/s a 66-block packet
       met about nine low-ready cycles and lost blocks.
     - high
     - No ready. Grants are paced by a token bucket, and ``pcs_tx_pause``
       stops new grants from the next cycle. The PCS keeps room for blocks
       already granted.
     - ``txstress`` (pause toggling, paced run, no lost block).
   * - R6
     - 2,000 flip-flops of descriptors held about 117 packets, but the
       credits admit 512 one-block packets, so packet 118 found no
       descriptor.
     - high
     - A descriptor and bank tag for every buffer position, 512 entries, and
       the size estimate redone.
     - ``rxstress`` (fill with one-block packets toward a blocked output).
       First synthesis for the flip-flop count.
   * - R7
     - Our FCTBS never reached the PCS. After ``rst_n`` alone our FCTBS is 0
       while the partner's ABR stays at 3000, so the modulo check fails for
       every packet under 1016 blocks and the VL stalls.
     - high
     - ``pcs_fc_tx_fctbs`` and ``pcs_fc_tx_fccl`` carry our values per VL.
       Reset recovery is completed by R11.
     - ``resets``.
   * - R8
     - Shrinking an idle VL's range after its credits were advertised lets
       the partner send a 20-block packet into a range cut to 16 blocks. The
       packet is within FCCL, so it is lost.
     - high
     - A range change waits until the outstanding credit fits, with FCCL held
       and a status bit. R12 adds the empty-ring condition.
     - ``rxstress`` (shrink with credits outstanding).
   * - R9
     - Input VL0 of a tile holds P1 then P2 for port A, mapped to output VL0
       and VL1. A has no VL0 credit and grants P2 first, but the source must
       send in request order, so neither packet moves and port A stops. Two
       sources and two outputs that choose in opposite orders lock the same
       way.
     - high
     - A request tag on ``xbar_rxreq_`` and ``xbar_rxgnt_``, so a VL's
       requests can be granted in any order. Each packet is read through its
       own pointers, and ring space is freed in arrival order.
     - Murphi message model (two sources, two outputs, no deadlock).
       ``rxstress`` with out-of-order grants.
   * - R10
     - FCTBS advanced at grant. The partner then set ABR to a value that
       included 66 blocks not yet sent, advertised 66 more credits, and the
       tile granted a second 66-block packet that overran the partner.
     - high
     - Two counts per VL. The granted count serves the credit check, and
       FCTBS counts blocks presented on ``pcs_tx_`` in stream order.
     - ``link`` (partner model that tracks ABR from FCTBS and checks its own
       buffer).
   * - R11
     - ``rst_n`` alone in mid-traffic restarts FCTBS at 0 while the partner's
       ABR is 1000 with 66 blocks free, so the tile sees 1066 credits. Four
       VL0 descriptors queued at the crossbar are erased and their credits
       never return, so VL0 is never pushed again.
     - high
     - After a fabric reset the tile asks the PCS to retrain the link and
       runs an initialization handshake with the crossbar, and keeps both
       interfaces closed until both complete.
     - ``resets`` (each domain alone in mid-traffic, access in the first
       cycle after reset).
   * - R12
     - A range change took effect at once. VL0's unread blocks in rows 30,
       31, 0 and 1 of a wrapped ring are followed after a grow by stale row
       32, which leaves with a valid regenerated VCRC. A shrink fails
       likewise.
     - high
     - A range change applies only when both of the VL's rings are empty and
       its outstanding credit fits, with fresh ring pointers and FCCL held
       until then.
     - ``rxstress`` (grow and shrink of a wrapped ring under traffic).
   * - R13
     - Four outstanding requests per input VL against an eight-cycle loop
       through the crossbar and the output arbiter gave 0.5 packets per cycle
       (230 Gb/s) for one-block packets.
     - high
     - ``RX_TAGS`` and ``TX_QUEUE_DEPTH`` sized from the full loop, 8 each.
       R15 shows that the receive count is still short.
     - ``workload`` with the bench crossbar at the full loop latency.
   * - R14
     - Grants paced only by time. P1 (66 blocks) waits 200 cycles for a busy
       source while P2 to P4 are granted, then the PCS pauses with 264 blocks
       owed and room for about 66, and the excess is lost.
     - high
     - A new grant only while blocks granted but not yet received are at
       most ``TX_LATENCY_BLOCKS``.
     - ``txstress`` (crossbar holding data back, pause, blocks counted after
       pause).
   * - R15
     - A tag is released only after its packet's last block has left. For
       one-block packets the loop is request, 7 cycles to the grant, D = 5 to
       the block, one to release and one to the next request, 14 cycles. With
       8 tags one input VL reaches 8/14 of a block per cycle (263 Gb/s).
     - high
     - ``RX_TAGS`` = 16 (4-bit tags), which covers the 14-cycle loop with two
       cycles to spare.
     - ``workload`` (one VL of one-block packets, bench crossbar at the full
       loop latency, ``rx_gbps``).
   * - R16
     - The credit check grants only while FCCL less granted blocks is below
       2048. A partner with 2048 or more free blocks on a VL advertises
       exactly ABR + 2048, so with nothing in flight the tile sees 2048
       credits and never grants on that VL.
     - high
     - Grant when (available - ``len``) modulo 4096 is at most 2048, the
       transmit test of the link-level flow control section of the
       InfiniBand Architecture Specification, Volume 1.
     - ``link`` (partner advertising ABR + 2048). Murphi arbiter model.
   * - R17
     - At ``NUM_VLS`` = 8 every reset range is 28 rows (56 blocks). A
       66-block packet never gets enough credit, so the partner's VL stalls
       behind it until software resizes. Eight ranges of 33 rows do not fit
       in 256 rows.
     - medium
     - At reset VL0 holds rows 0 to 251 and VL15 rows 252 to 255, and the
       other data VLs are empty. The specification states the 33-row minimum.
     - ``rxstress`` (66-block packets on VL0 right after reset).
   * - R18
     - Register reads take no wait state, but a write lands only after its
       data phase. A write to ``PACE`` followed at once by a read of ``PACE``
       returns the old value.
     - medium
     - The read returns the written value, forwarded from the write's
       capture register.
     - ``ecc_ahb`` (write then read of every register kind, counters
       included).
   * - R19
     - The order of a received flow-control packet against data packets was
       not stated. If the PCS presents it one cycle before the last data
       packet ahead of it is counted, ABR is set to FCTBS and then counts that
       packet again, so the partner gets extra credit and a good packet is
       later dropped as a credit overrun.
     - medium
     - The PCS presents flow-control packets in stream order, and in the
       cycle of a ``sop`` the flow-control packet counts as the earlier one.
     - ``link`` (flow-control packet in the cycle of a ``sop`` and in the
       cycle after an ``eop``).
   * - R20
     - A lookup that meets a double-bit table error had no defined outcome,
       so the packet went to whatever port the damaged entry named.
     - medium
     - The packet goes to ``DEFAULT_PORT`` and ``ecc_uncorrected`` counts.
     - ``ecc_ahb`` (double flip by ``ECC_FLIP_DATA``, then a lookup).
   * - R21
     - Leaving memory BIST reopened the tile at once. BIST has overwritten
       the buffer, the table and the map, but the descriptors and requests
       still name stored packets, so garbage leaves with a freshly
       regenerated VCRC at the far tile.
     - medium
     - The tile stays closed after ``test_mbist`` until the next ``rst_n``,
       and software reloads the table and the map.
     - ``mbist`` (functional traffic after a BIST run).
   * - R22
     - A third AHB table access waits for the header queue to drain, which
       needs a cycle without a header. Under one-block packets with no idle
       cycle ``ahb_hreadyout`` stays low.
     - low
     - None. A 400 Gb/s link fills at most 400 of the 460.8 Gb/s, so the PCS
       leaves about one idle cycle in eight.
     - ``ecc_ahb`` (table accesses under one-block traffic at 400 Gb/s).

The floorplan was also checked by count. The 2,543 signal pins need one in
nine M5 tracks on the outer edge and one in five in the transmit zone, the
slice channels carry the write and read buses in separate halves, and the
rough static drop is about a quarter of the limit. The placement and IR runs
confirm these.
