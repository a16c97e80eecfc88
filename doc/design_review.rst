=============
Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Rows R1 to R8 come from the first review and were fixed in the plan
before design work started. Rows R9 to R14 come from a second review of the
plan. Rows R15 to R22 were found while the specification was written from the
plan, and R23 by the first RTL and the buffer model, which changed the
architecture of the receive buffer and went through the same review. R24 was
found by the receive unit bench, R25 by the sign-off crossings check on the
placed tile, R26 and R27 by the first clock tree and routing runs, and R28
and R29 by the IR check and the gate-level runs.

Bench runs are named by their ``+test`` argument. Unit runs are those of the
receive, transmit and control unit benches, named by bench and test. Murphi
runs are named as in the specification's section on protocol models, with
``fault`` for a copy with a seeded fault that must fail.

.. list-table::
   :header-rows: 1
   :widths: 5 42 7 28 18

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
       in the previous cycle includes that grant.
     - ``swp_arbiter`` and its two faults. Bench ``arb``, ``txstress``. Unit
       ``tx_rate``, ``tx_starve``.
   * - R2
     - The bank was chosen by the parity of a global write count, so an idle
       PCS cycle moved the writer's phase and a read had to wait. A 66-block
       packet read during line-rate receive got about nine gaps on
       ``xbar_rxd_``.
     - high
     - Each block goes to the bank that the reader does not use in that
       cycle. The plan's two-block read FIFO for the case of R3 was superseded
       by R23 and removed.
     - ``swp_rx_buffer``, ``swp_rx_buffer_fault2``. Bench ``rxstress``. Unit
       ``rx_side`` alternating and mix.
   * - R3
     - With the bank fixed by parity, one-block packets alternating VL A and
       VL B put every A block in bank 0. A's bank 0 ring fills while its bank
       1 ring is empty and the partner still holds credits, so the next A
       packet is lost.
     - high
     - A bank tag per stored block lets a VL use either ring. The plan's
       credit of two blocks a row with a yielding read was superseded by R23.
     - ``swp_rx_buffer``. Bench ``rxstress`` (alternating VLs toward a blocked
       output). Unit ``rx_side`` alternating and blocked.
   * - R4
     - One outstanding request per input VL needs three cycles per request,
       so one VL of one-block packets drained at 154 Gb/s.
     - high
     - Several outstanding requests per input VL, granted packets sent back
       to back in grant order at a fixed delay after the grant.
     - Bench ``workload`` (``rx_gbps``), ``rxstress``. Unit ``rx_side`` line.
   * - R5
     - A ready on ``pcs_tx_`` could stall the transmit side, but granted
       packets arrive back to back. At 400 of 460.8 Gb/s a 66-block packet
       met about nine low-ready cycles and lost blocks.
     - high
     - No ready. Grants are paced by a token bucket, and ``pcs_tx_pause``
       stops new grants from the next cycle. The PCS keeps room for blocks
       already granted.
     - Bench ``txstress``. Unit ``tx_pause``, ``tx_pace``.
   * - R6
     - 2,000 flip-flops of descriptors held about 117 packets, but the
       credits admit far more one-block packets, so packet 118 found no
       descriptor.
     - high
     - A packet entry and bank tag for every buffer position, 512 entries.
       The trial synthesis showed the array to be larger than planned, and the
       planned size was corrected.
     - Bench ``rxstress`` (buffer filled and drained). Trial synthesis run.
   * - R7
     - Our FCTBS never reached the PCS. After ``rst_n`` alone our FCTBS is 0
       while the partner's ABR stays at 3000, so the modulo check fails for
       every packet under 1016 blocks and the VL stalls.
     - high
     - ``pcs_fc_tx_fctbs`` and ``pcs_fc_tx_fccl`` carry our values per VL.
       Reset recovery is completed by R11.
     - ``swp_link``. Bench ``resets``, ``link``.
   * - R8
     - Shrinking an idle VL's range after its credits were advertised lets
       the partner send a 20-block packet into a range cut to 16 blocks. The
       packet is within FCCL, so it is lost.
     - high
     - A range change waits until the outstanding credit fits, with FCCL held
       and a status bit. R12 adds the empty-ring condition. With the link down
       the partner holds no credit, and a pending VL's FCCL is 0.
     - ``swp_rx_buffer``, ``swp_rx_buffer_link``. Bench ``rxstress``. Unit
       ``rx_side`` regions, link_region.
   * - R9
     - Input VL0 of a tile holds P1 then P2 for port A, mapped to output VL0
       and VL1. A has no VL0 credit and grants P2 first, but the source must
       send in request order, so neither packet moves and port A stops. Two
       sources and two outputs that choose in opposite orders lock the same
       way.
     - high
     - A request tag on ``xbar_rxreq_`` and ``xbar_rxgnt_``, so a VL's
       requests can be granted in any order. Each packet is read through its
       own pointers, and rows return in arrival order.
     - ``swp_xbar_vls``, ``swp_xbar_blocks`` and their first faults. Bench
       ``rxstress`` (grants against request order).
   * - R10
     - FCTBS advanced at grant. The partner then set ABR to a value that
       included 66 blocks not yet sent, advertised 66 more credits, and the
       tile granted a second 66-block packet that overran the partner.
     - high
     - Two counts per VL. The granted count serves the credit check, and
       FCTBS counts blocks presented on ``pcs_tx_`` in stream order.
     - ``swp_link``, ``swp_link_fault1``. Bench ``link`` (partner that tracks
       ABR from FCTBS and checks its own buffer).
   * - R11
     - ``rst_n`` alone in mid-traffic restarts FCTBS at 0 while the partner's
       ABR is 1000 with 66 blocks free, so the tile sees 1066 credits. Four
       VL0 descriptors queued at the crossbar are erased and their credits
       never return, so VL0 is never pushed again.
     - high
     - After a fabric reset the tile asks the PCS to retrain the link and
       runs an initialization handshake with the crossbar, and keeps both
       interfaces closed until both complete.
     - ``swp_link_fault2``, ``swp_xbar_vls_fault2``,
       ``swp_xbar_blocks_fault2``. Bench ``resets``. Unit ``link_ctrl``,
       ``rx_side`` link.
   * - R12
     - A range change took effect at once. VL0's unread blocks in rows 30,
       31, 0 and 1 of a wrapped ring are followed after a grow by stale row
       32, which leaves with a valid regenerated VCRC. A shrink fails
       likewise.
     - high
     - A range change applies only when the queue holds no block and its
       outstanding credit fits, with fresh ring pointers and FCCL held until
       then.
     - ``swp_rx_buffer``, ``swp_rx_buffer_fault1``. Bench ``rxstress`` (grow
       and shrink of a wrapped ring under traffic). Unit ``rx_side`` regions.
   * - R13
     - Four outstanding requests per input VL against an eight-cycle loop
       through the crossbar and the output arbiter gave 0.5 packets per cycle
       (230 Gb/s) for one-block packets.
     - high
     - Tags and transmit descriptor queues sized from the full loop, 8 each.
       R15 raises the tags to 16.
     - Bench ``workload`` and ``rxstress`` with the bench crossbar at the
       full loop latency.
   * - R14
     - Grants paced only by time. P1 (66 blocks) waits 200 cycles for a busy
       source while P2 to P4 are granted, then the PCS pauses with 264 blocks
       owed and room for about 66, and the excess is lost.
     - high
     - A new grant only while blocks granted but not yet received are at
       most 16.
     - Bench ``txstress`` (crossbar holding data back, pause). Unit
       ``tx_backlog``.
   * - R15
     - A tag was released only after its packet's last block had left. For
       one-block packets the loop from request to the next request was 14
       cycles, so 8 tags gave one input VL 8/14 of a block per cycle
       (263 Gb/s).
     - high
     - Adopted. 16 tags (4-bit), each freed when the reader takes its
       packet, which makes the loop 9 cycles. Granted packets wait in a
       32-entry grant queue.
     - Bench ``workload``, ``rxstress`` (one VL of one-block packets through
       the full loop). Unit ``rx_side`` line, and drain (one request a cycle
       after the VL's tags ran out).
   * - R16
     - The credit check granted only while FCCL less granted blocks was
       below 2048. A partner with 2048 or more free blocks on a VL advertises
       exactly ABR + 2048, so with nothing in flight the tile never grants on
       that VL.
     - high
     - Adopted. Grant when (FCCL - granted - ``len``) modulo 4096 is at most
       2048, the transmit test of the InfiniBand Architecture Specification,
       Volume 1, link-level flow control.
     - Bench ``link`` (partner advertising ABR + 2048). ``swp_arbiter``. Unit
       ``tx_starve``.
   * - R17
     - With an equal split at reset every data VL's range is too small for a
       66-block packet, so the partner's VL stalls behind it until software
       resizes, and equal ranges large enough do not fit in 256 rows.
     - medium
     - Adopted. At reset VL0 holds rows 0 to 247 and VL15 rows 248 to 255,
       and the other data VLs are empty. The interface specification states
       the 67-row minimum.
     - Bench ``rxstress`` (largest packets in the reset layout). Unit
       ``rx_side`` large.
   * - R18
     - A register write lands only in the cycle after its data phase, which
       is the cycle in which a read right behind it takes its value. A write
       to ``PACE`` followed at once by a read of ``PACE`` returns the old
       value.
     - medium
     - The read returns the written value, forwarded from the write's
       capture register into the read register in the word's own fields
       only.
     - Bench ``ecc_ahb``. Unit ``ahb_regs``.
   * - R19
     - The order of a received flow-control packet against data packets was
       not stated. If the PCS presents it one cycle before the last data
       packet ahead of it is counted, ABR is set to FCTBS and then counts that
       packet again, so the partner gets extra credit and a good packet is
       later dropped as a credit overrun.
     - medium
     - The PCS presents flow-control packets in stream order, and in the
       cycle of a ``sop`` the flow-control packet counts as the earlier one.
     - Bench ``link``.
   * - R20
     - A lookup that meets a double-bit table error had no defined outcome,
       so the packet went to whatever port the damaged entry named.
     - medium
     - The packet goes to ``DEFAULT_PORT`` and ``ecc_uncorrected`` counts.
     - Bench ``ecc_ahb`` (double flip, then a lookup). Unit ``lookup``.
   * - R21
     - Leaving memory BIST reopened the tile at once. BIST has overwritten
       the buffer, the table and the map, but the packet entries and requests
       still name stored packets, so garbage leaves with a freshly
       regenerated VCRC at the far tile.
     - medium
     - Adopted. The tile stays closed after ``test_mbist`` until the next
       ``rst_n``, and software reloads the table and the map.
     - Bench ``mbist`` (traffic after a BIST run). Unit ``link_ctrl``.
   * - R22
     - A third AHB table access waits for the header queue to drain, which
       needs a cycle without a header. Under one-block packets with no idle
       cycle ``ahb_hreadyout`` stays low.
     - low
     - None. A 400 Gb/s link fills at most 400 of the 460.8 Gb/s, so the PCS
       leaves about one idle cycle in eight.
     - Bench ``ecc_ahb`` (table accesses under one-block traffic).
   * - R23
     - With credit of two blocks a row, VL 0's packet B fills VL 0's bank 1
       ring while A is read from bank 0, and VL 1's packet C lands in bank 0
       and is granted. VL 0's next packet D must then write into bank 0 while
       the reader wants C there, so the read yields and C misses its slot.
       The yields last as long as VL 0 keeps arriving, far beyond the
       two-block read FIFO, and a packet leaves with gaps.
     - high
     - Adopted. A queue's admit limit is the free rows of its fuller ring less
       a spare row, less blocks accepted but not yet written, so a write
       always finds room in the bank the reader does not use. The read never
       yields, and the read FIFO and yield path are removed. A 66-block packet
       needs 67 rows.
     - ``swp_rx_buffer``, ``swp_rx_buffer_nofifo``,
       ``swp_rx_buffer_fault3``. Unit ``rx_side`` mix with seeds 1 to 5 and
       all. Bench ``rxstress``.
   * - R24
     - A range change of an empty VL armed while a header of that VL sat in
       the ingress input register. The armed cycle holds the admit limit at
       zero, so the header met a zero limit at its accept in the next cycle
       and the packet was dropped as a credit overrun, although the partner
       had sent it within the frozen FCCL. The accept term in the arm
       condition only covered a header one stage later.
     - high
     - A block counts as arriving from the edge that registers its header.
       Per-VL flags, registered beside the input and parse registers, hold
       the arm while a header of the VL is in either stage.
     - Unit ``rx_side`` regions with the default seed and seeds 8, 14, 26
       and 37, each ending with headers from two cycles before to two cycles
       after a range write. Bench ``rxstress`` (an idle VL moved with one
       packet at each offset after the write).
   * - R25
     - The BIST engine's busy flag reached the TAP's synchronizer as
       ``running || draining``. As ``running`` falls and ``draining`` rises
       on one edge the gate can glitch low, and the TAP may sample a busy
       engine as idle with done still low.
     - medium
     - The engine's state crosses as a three-bit Johnson count held in
       flip-flops, which changes one bit per step, so no gate feeds the
       synchronizer and bits that resolve apart still give a real state.
     - Sign-off crossings on the placed tile (the scheme of the crossing
       was ambiguous before). Bench ``mbist``. Unit ``mbist`` with each
       status bit delayed by one ``tck`` cycle in turn.
   * - R26
     - The tree builder balances the clock gates' clock pins, not the flops
       behind them, against the free flops. After the first tree the gated
       branches' mean arrival ranged from 533 to 644 ps against 561 to
       628 ps for the free flops at SS, which cost 18,767 hold buffers and
       left 3,758 hold misses up to 77 ps.
     - high
     - Partly fixed. After the tree, each early gated branch gets buffers in
       front of its gate (``flow/scripts/clock_balance.tcl``), which raised
       the earliest branch to 575 ps on a copy. Late branches are still
       left. Hold repair may use the HB delay cells, which left hold at
       -62.8 ps with a TNS of -1.9 ns after 24,390 of them (run c, buffers
       only: -99.7 ps, -67.8 ns). Most misses before repair are scan shift
       hops between clock leaves, which the 5% derates on the unshared clock
       path fail. The flow now stitches the chains again within leaves
       after the tree: run e then left hold at -7.3 ps after 6,064 HB cells.
       Not yet routed.
     - Runs 007, 009, 011, 012, 014 and 015.
   * - R27
     - The forwarding-table macros stand turned, so their M4 pins lie on a
       horizontal edge. The kit's abstract covers M1 to M4 up to that edge
       and ends a supply stripe 24 nm from ``rd_out[0]``, and the router
       finds no access point for that pin.
     - high
     - The flow reads a run-time copy of the abstract with a 0.1 um strip
       free of obstruction along the pin edge and the stripes beside pins
       starting 0.5 um in. The integration notes ask the same of the real
       memory.
     - Run 007 (the failure) and run 009 (pin access on the copy).
   * - R28
     - The power grid stops the M5 straps 2.05 to 2.6 um from a macro, and
       the rows stopped 2 um away, so the rail of the row next to the table
       macros met straps that ended just past it and got no via stack. The
       row below the upper table macro was fed from its ends, 175 um away,
       and dropped 72.9 mV on VDD at the workload's power.
     - high
     - Fixed in the flow: rows stop 3 um above and below the macros. A rail
       check (``make check-rails``, in CI) fails any rail fed less than every
       12 um. Runs c and d keep the defect; the next floorplan takes the fix.
     - Run 013 (own IR check on run c, rail check on both floorplans).
   * - R29
     - The bench read an idle VL's advertised credit four cycles after the
       traffic went quiet. From random start 3 the last VL 2 packet left
       late and its credit had not returned (21 blocks read, 23 due), so the
       gate-level runs failed though the design was right.
     - medium
     - Fixed in the bench: the check waits up to 32 cycles for the value to
       settle and still fails on a wrong steady value.
     - ``signoff --only gatesim`` on run d's synthesised netlist (all ten
       runs from seeds 1 to 3 and all ones).

The floorplan was also checked by count. The 2,445 signal pins at
``NUM_VLS`` = 4 leave at least five M5 tracks per pin in the transmit zone,
the slice channels carry the write and read buses in separate halves, and the
rough static drop is about a quarter of the limit. The placement and IR runs
confirm these.
