// Unit bench of the receive side: PCS traffic under credits, a crossbar that grants in random tag
// order or after a fixed loop, parking under held grants, range changes on wrapped rings, drops,
// link and crossbar init

`timescale 1ns/1ps

module swp_rx_side_tb;
  import swp_pkg::*;

  localparam int D = 6;
  localparam int MAX_PACKETS = 10000;
  localparam int NQ = NUM_QUEUES;
  localparam int DEFAULT_PORT = 61;
  localparam int ALL_QUEUES = (1 << NQ) - 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5555 clk = !clk;

  // ---------------------------------------------------------------------------------------------
  // DUT

  logic                         pcs_rx_valid = 0;
  logic [BLOCK_BITS-1:0]        pcs_rx_data = '0;
  logic                         pcs_rx_sop = 0;
  logic                         pcs_rx_eop = 0;
  logic [BYTES_WIDTH-1:0]       pcs_rx_bytes = '0;
  logic                         pcs_rx_err = 0;
  logic                         pcs_fc_rx_valid = 0;
  logic [VL_WIDTH-1:0]          pcs_fc_rx_vl = '0;
  logic [CREDIT_WIDTH-1:0]      pcs_fc_rx_fctbs = '0;
  logic [NUM_VLS*CREDIT_WIDTH-1:0] pcs_fc_tx_fccl;
  logic                         xbar_rxreq_valid;
  logic [VL_WIDTH-1:0]          xbar_rxreq_vl;
  logic [TAG_WIDTH-1:0]         xbar_rxreq_tag;
  logic [PORT_WIDTH-1:0]        xbar_rxreq_port;
  logic [VL_WIDTH-1:0]          xbar_rxreq_ovl;
  logic [LEN_WIDTH-1:0]         xbar_rxreq_len;
  logic                         xbar_rxgnt_valid = 0;
  logic [VL_WIDTH-1:0]          xbar_rxgnt_vl = '0;
  logic [TAG_WIDTH-1:0]         xbar_rxgnt_tag = '0;
  logic                         xbar_rxd_valid;
  logic [BLOCK_BITS-1:0]        xbar_rxd_data;
  logic                         xbar_rxd_sop;
  logic                         xbar_rxd_eop;
  logic [BYTES_WIDTH-1:0]       xbar_rxd_bytes;
  logic                         xbar_rxd_bad;
  logic [NQ*ROW_WIDTH-1:0]      cfg_region_first;
  logic [NQ*ROW_WIDTH-1:0]      cfg_region_last;
  logic [NQ-1:0]                region_pending;
  logic                         ecc_flip_used;
  logic [NQ-1:0]                ev_rx_packet;
  logic [NQ-1:0]                ev_rx_block;
  logic                         ev_vcrc_error;
  logic                         ev_ecc_corrected;
  logic                         ev_ecc_uncorrected;
  logic                         ev_length_error;
  logic                         ev_credit_overrun;
  logic                         ev_default_port;
  logic                         ev_header_error;
  logic                         link_up = 1;
  logic                         closed = 0;
  logic                         init_busy = 0;
  logic                         tbl_req = 0;
  logic                         tbl_write = 0;
  logic [TABLE_WORD_ADDR_WIDTH:0] tbl_addr = '0;
  logic [31:0]                  tbl_wdata = '0;
  logic [3:0]                   tbl_wstrb = '0;
  logic                         tbl_done;
  logic [31:0]                  tbl_rdata;
  logic                         map_req = 0;
  logic                         map_write = 0;
  logic [6:0]                   map_addr = '0;
  logic [31:0]                  map_wdata = '0;
  logic [3:0]                   map_wstrb = '0;
  logic                         map_done;
  logic [31:0]                  map_rdata;
  logic [NUM_MACROS-1:0]        bist_fail;

  swp_rx_side dut (
    .clk, .rst_n,
    .pcs_rx_valid, .pcs_rx_data, .pcs_rx_sop, .pcs_rx_eop, .pcs_rx_bytes, .pcs_rx_err,
    .pcs_fc_rx_valid, .pcs_fc_rx_vl, .pcs_fc_rx_fctbs, .pcs_fc_tx_fccl, .pcs_link_up (link_up),
    .xbar_rxreq_valid, .xbar_rxreq_vl, .xbar_rxreq_tag, .xbar_rxreq_port, .xbar_rxreq_ovl, .xbar_rxreq_len,
    .xbar_rxgnt_valid, .xbar_rxgnt_vl, .xbar_rxgnt_tag,
    .xbar_rxd_valid, .xbar_rxd_data, .xbar_rxd_sop, .xbar_rxd_eop, .xbar_rxd_bytes, .xbar_rxd_bad,
    .cfg_default_port (6'(DEFAULT_PORT)),
    .cfg_region_first, .cfg_region_last, .region_pending,
    .cfg_ecc_flip ('0), .ecc_flip_used,
    .ev_rx_packet, .ev_rx_block, .ev_vcrc_error, .ev_ecc_corrected, .ev_ecc_uncorrected,
    .ev_length_error, .ev_credit_overrun, .ev_default_port, .ev_header_error,
    .tbl_req, .tbl_write, .tbl_addr, .tbl_wdata, .tbl_wstrb, .tbl_done, .tbl_rdata,
    .map_req, .map_write, .map_addr, .map_wdata, .map_wstrb, .map_done, .map_rdata,
    .link_open (rst_n && link_up && !closed), .init_busy (init_busy),
    .test_mode (1'b0), .scan_en (1'b0),
    .bist_active (1'b0), .bist_write (1'b0), .bist_read (1'b0), .bist_data (1'b0), .bist_clear (1'b0),
    .bist_addr ('0), .bist_fail
  );

  // ---------------------------------------------------------------------------------------------
  // bookkeeping

  int  cycle = 0;
  int  errors = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string text);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  logic [BLOCK_BITS-1:0] block [MAX_PACKETS][MAX_PACKET_BLOCKS];
  int  packet_vl [MAX_PACKETS];
  int  packet_len [MAX_PACKETS];
  int  packet_port [MAX_PACKETS];
  int  packet_ovl [MAX_PACKETS];
  int  packet_bytes [MAX_PACKETS];
  int  packet_stored [MAX_PACKETS];
  bit  packet_bad [MAX_PACKETS];
  bit  packet_left [MAX_PACKETS];
  int  packet_count = 0;

  int  expect_request [NQ][MAX_PACKETS];
  int  expect_head [NQ];
  int  expect_tail [NQ];
  int  outstanding [NQ][1 << TAG_WIDTH];
  bit  granted [NQ][1 << TAG_WIDTH];
  int  grant_order [$];
  int  grant_cycle [$];
  int  fctbs [NUM_VLS];
  int  fctbs_sent [NUM_VLS];
  int  vl15_sent = -100;
  int  delivered = 0;
  int  dropped = 0;
  int  expect_overruns = 0;
  int  expect_header_errors = 0;
  int  seen_overruns = 0;
  int  seen_header_errors = 0;
  int  header_cycle [MAX_PACKETS];
  int  request_cycle [MAX_PACKETS];
  int  request_latency = -1;
  int  delivered_blocks = 0;
  int  grants_made = 0;

  function automatic int queue_of(int vl);
    return (vl == 15) ? NUM_VLS : vl;
  endfunction

  function automatic int table_port(int lid);
    return (lid * 7 + 3) % 64;
  endfunction

  function automatic int map_vl(int port, int sl);
    return (port + sl) % NUM_VLS;
  endfunction

  // InfiniBand VCRC, reflected, as the two field bytes in packet order
  function automatic logic [15:0] vcrc(logic [7:0] bytes [], int count);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 0; i < count; i++)
      for (int b = 0; b < 8; b++) begin
        logic feedback = crc[0] ^ bytes[i][b];
        crc = crc >> 1;
        if (feedback)
          crc = crc ^ 16'hD008;
      end
    crc = ~crc;
    return {crc[7:0], crc[15:8]};
  endfunction

  // ---------------------------------------------------------------------------------------------
  // table and map programming through the access handshake

  task automatic table_access(bit write, int addr, logic [31:0] data, logic [3:0] strobe, output logic [31:0] result);
    @(negedge clk);
    tbl_req = 1;
    tbl_write = write;
    tbl_addr = 12'(addr);
    tbl_wdata = data;
    tbl_wstrb = strobe;
    do @(negedge clk); while (!tbl_done);
    result = tbl_rdata;
    tbl_req = 0;
  endtask

  task automatic map_access(bit write, int addr, logic [31:0] data);
    @(negedge clk);
    map_req = 1;
    map_write = write;
    map_addr = 7'(addr);
    map_wdata = data;
    map_wstrb = 4'hF;
    do @(negedge clk); while (!map_done);
    map_req = 0;
  endtask

  task automatic program_tables();
    logic [31:0] word;
    logic [31:0] unused;
    for (int w = 0; w < 256; w++) begin
      for (int b = 0; b < 4; b++)
        word[8*b +: 8] = 8'(table_port(4 * w + b));
      table_access(1, w, word, 4'hF, unused);
    end
    for (int p = 0; p < 64; p++)
      for (int h = 0; h < 2; h++) begin
        for (int s = 0; s < 8; s++)
          word[4*s +: 4] = 4'(map_vl(p, 8 * h + s));
        map_access(1, 2 * p + h, word);
      end
  endtask

  // ---------------------------------------------------------------------------------------------
  // packet source under credits

  int  gap_percent = 0;

  function automatic int credit(int vl);
    return int'(12'(pcs_fc_tx_fccl[vl*CREDIT_WIDTH +: CREDIT_WIDTH] - 12'(fctbs[vl])));
  endfunction

  task automatic idle();
    @(negedge clk);
    pcs_rx_valid = 0;
    pcs_rx_sop = 0;
    pcs_rx_eop = 0;
    pcs_rx_err = 0;
  endtask

  // kind: 0 good, 1 PCS error, 2 short, 3 long, 4 VCRC wrong, 5 gap inside,
  // 6 LVer not 0, 7 VL not in use, 8 PktLen too small, 9 more than 66 blocks;
  // overrun: sent beyond the credit, so dropped; closed: sent while the link is down
  task automatic send_packet(int vl, int pktlen, int kind, bit overrun = 0, bit closed = 0);
    logic [7:0] bytes [];
    int total;
    int len;
    int sent;
    int id;
    int lid;
    int sl;
    int q;
    if (vl >= NUM_VLS && vl != 15) begin
      fail($sformatf("bench sends on VL %0d, which is not in use", vl));
      return;
    end
    if ((kind == 2 || kind == 5) && 4 * pktlen + 2 <= 64)
      kind = 1;
    // a packet larger than the queue's whole limit could never be sent
    if (!overrun && kind < 6 && 4 * pktlen + 2 > 64 * (rows_of(queue_of(vl)) - 1))
      pktlen = 16 * (rows_of(queue_of(vl)) - 1) - 8;
    id = packet_count;
    packet_count++;
    q = queue_of(vl);
    total = 4 * pktlen + 2;
    len = (total + 63) / 64;
    lid = ($urandom % 8 == 0) ? 16384 + $urandom % 100 : $urandom % 1024;
    sl = $urandom % 16;
    bytes = new[len * 64];
    foreach (bytes[i]) bytes[i] = 8'($urandom);
    for (int i = total; i < len * 64; i++) bytes[i] = 0;
    bytes[0] = {4'(kind == 7 ? NUM_VLS + 1 : vl), 4'(kind == 6 ? 1 : 0)};
    bytes[1] = {4'(sl), 4'h2};
    bytes[2] = 8'(lid >> 8);
    bytes[3] = 8'(lid);
    bytes[4] = {5'd0, 3'((kind == 8 ? 5 : kind == 9 ? 1100 : pktlen) >> 8)};
    bytes[5] = 8'(kind == 8 ? 5 : kind == 9 ? 1100 : pktlen);
    begin
      logic [15:0] crc;
      crc = vcrc(bytes, 4 * pktlen);
      if (kind == 4) crc = crc ^ 16'h0400;
      bytes[4 * pktlen] = crc[15:8];
      bytes[4 * pktlen + 1] = crc[7:0];
    end
    for (int k = 0; k < len; k++)
      for (int j = 0; j < 64; j++)
        block[id][k][BLOCK_BITS-1-8*j -: 8] = bytes[64 * k + j];
    packet_vl[id] = vl;
    packet_len[id] = len;
    packet_port[id] = (lid >= 16384) ? DEFAULT_PORT : table_port(lid);
    packet_ovl[id] = (vl == 15) ? 15 : map_vl(packet_port[id], sl);
    packet_bytes[id] = total % 64;
    packet_stored[id] = (kind == 2 || kind == 5) ? len / 2 : len;
    packet_bad[id] = kind != 0;
    packet_left[id] = 0;
    if (packet_stored[id] < len)
      packet_bytes[id] = 0;

    // wait for credit, idle meanwhile; VL15 has no credits, so the source waits for its limit
    if (closed || kind >= 6) begin
      packet_left[id] = 1;
      dropped++;
      if (kind >= 6 && !closed)
        expect_header_errors++;
    end else if (overrun) begin
      while (cycle - vl15_sent < 4) idle();
      packet_left[id] = 1;
      dropped++;
      expect_overruns++;
      if (vl != 15)
        fctbs[vl] += len;
    end else begin
      if (vl == 15) begin
        while (cycle - vl15_sent < 4 || int'(dut.u_buffer.limit[NUM_VLS]) < len) idle();
      end else begin
        while (credit(vl) < len || credit(vl) >= 2048) idle();
        fctbs[vl] += len;
      end
      expect_request[q][expect_tail[q]] = id;
      expect_tail[q]++;
    end
    header_cycle[id] = cycle + 1;

    sent = (kind == 3) ? len + 2 : (kind == 2) ? packet_stored[id] : len;
    for (int k = 0; k < sent; k++) begin
      // a one-cycle hole ends the packet; the rest is dropped up to the next sop
      if (kind == 5 && k == packet_stored[id])
        idle();
      @(negedge clk);
      pcs_rx_valid = 1;
      pcs_rx_sop = k == 0;
      pcs_rx_eop = k == sent - 1;
      pcs_rx_err = (kind == 1) && k == sent - 1;
      pcs_rx_bytes = 6'(total % 64);
      pcs_rx_data = (k < len) ? block[id][k] : {16{32'hDEADBEEF}};
    end
    if (vl != 15 && kind < 6 && !closed)
      fctbs_sent[vl] += len;
    // the next VL15 packet waits until the limit has seen this one's accept
    if (vl == 15)
      vl15_sent = cycle;
    while ($urandom % 100 < gap_percent) idle();
  endtask

  // drops are counted and compared with the packets sent to be dropped
  always @(negedge clk) begin
    if (rst_n && ev_credit_overrun)
      seen_overruns++;
    if (rst_n && ev_header_error)
      seen_header_errors++;
  end

  // a write never finds its ring full or short of the spare row
  always @(negedge clk) begin
    if (rst_n && dut.u_buffer.write_valid) begin
      int q;
      int b;
      q = int'(dut.u_buffer.write_queue);
      b = int'(dut.u_buffer.write_bank);
      if (int'(dut.u_buffer.used[q][b]) + 2 > int'(dut.u_buffer.row_count[q]))
        fail($sformatf("write of queue %0d into bank %0d with %0d of %0d rows used", q, b,
                       dut.u_buffer.used[q][b], dut.u_buffer.row_count[q]));
    end
    // a read is never refused: the reader's bank differs from the write's
    if (rst_n && dut.u_buffer.write_valid && dut.u_buffer.reading && dut.u_buffer.write_bank == dut.u_buffer.c_bank)
      fail("write and read in one bank");
  end

  // partner flow-control packets keep ABR in step
  always @(negedge clk) begin
    pcs_fc_rx_valid <= 0;
    if (rst_n && !pcs_rx_valid && $urandom % 64 == 0) begin
      int vl;
      vl = $urandom % NUM_VLS;
      pcs_fc_rx_valid <= 1;
      pcs_fc_rx_vl <= 4'(vl);
      pcs_fc_rx_fctbs <= 12'(fctbs_sent[vl]);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // crossbar: requests, grants in random tag order, data check

  int  grant_percent = 100;
  bit  hold = 0;

  // With a fixed loop the grant reaches the pins six cycles after the request, so the request
  // register sees it seven edges after it launched the request.
  bit  fixed_loop = 0;
  int  forced_tag = -1;
  int  requests_seen = 0;

  always @(negedge clk)
    if (rst_n && xbar_rxreq_valid)
      requests_seen++;
  int  loop_due [$];
  int  loop_queue [$];
  int  loop_tag [$];

  always @(negedge clk) begin
    if (rst_n && xbar_rxreq_valid) begin
      int q;
      int id;
      q = queue_of(int'(xbar_rxreq_vl));
      if (expect_head[q] == expect_tail[q]) begin
        fail($sformatf("request on VL %0d without a packet", xbar_rxreq_vl));
      end else begin
        id = expect_request[q][expect_head[q]];
        expect_head[q]++;
        if (int'(xbar_rxreq_port) != packet_port[id] || int'(xbar_rxreq_ovl) != packet_ovl[id] || int'(xbar_rxreq_len) != packet_len[id])
          fail($sformatf("packet %0d request port %0d ovl %0d len %0d, expected %0d %0d %0d", id, xbar_rxreq_port,
                         xbar_rxreq_ovl, xbar_rxreq_len, packet_port[id], packet_ovl[id], packet_len[id]));
        if (outstanding[q][xbar_rxreq_tag] >= 0)
          fail($sformatf("tag %0d of VL %0d reused while outstanding", xbar_rxreq_tag, xbar_rxreq_vl));
        outstanding[q][xbar_rxreq_tag] = id;
        granted[q][xbar_rxreq_tag] = 0;
        request_cycle[id] = cycle;
        if (request_latency < 0 && id == 0)
          request_latency = cycle - header_cycle[id];
        if (fixed_loop) begin
          loop_due.push_back(cycle + 6);
          loop_queue.push_back(q);
          loop_tag.push_back(int'(xbar_rxreq_tag));
        end
      end
    end
  end

  always @(negedge clk) begin
    xbar_rxgnt_valid <= 0;
    if (forced_tag >= 0) begin
      xbar_rxgnt_valid <= 1;
      xbar_rxgnt_vl <= 4'd0;
      xbar_rxgnt_tag <= TAG_WIDTH'(forced_tag);
      forced_tag = -1;
    end else if (rst_n && fixed_loop) begin
      if (loop_due.size() != 0 && loop_due[0] <= cycle && !hold) begin
        int q;
        int t;
        void'(loop_due.pop_front());
        q = loop_queue.pop_front();
        t = loop_tag.pop_front();
        granted[q][t] = 1;
        xbar_rxgnt_valid <= 1;
        xbar_rxgnt_vl <= (q == NUM_VLS) ? 4'd15 : 4'(q);
        xbar_rxgnt_tag <= TAG_WIDTH'(t);
        grant_order.push_back(outstanding[q][t]);
        grant_cycle.push_back(cycle);
        grants_made++;
        outstanding[q][t] = -1;
      end
    end else if (rst_n && !hold && $urandom % 100 < grant_percent) begin
      int choice [$];
      choice.delete();
      for (int q = 0; q < NQ; q++)
        for (int t = 0; t < (1 << TAG_WIDTH); t++)
          if (outstanding[q][t] >= 0 && !granted[q][t])
            choice.push_back(q * 256 + t);
      if (choice.size() != 0) begin
        int pick;
        int q;
        int t;
        pick = choice[$urandom % choice.size()];
        q = pick / 256;
        t = pick % 256;
        granted[q][t] = 1;
        xbar_rxgnt_valid <= 1;
        xbar_rxgnt_vl <= (q == NUM_VLS) ? 4'd15 : 4'(q);
        xbar_rxgnt_tag <= TAG_WIDTH'(t);
        grant_order.push_back(outstanding[q][t]);
        grant_cycle.push_back(cycle);
        // a granted tag may be requested again at once
        outstanding[q][t] = -1;
        grants_made++;
      end
    end
  end

  int  current = -1;
  int  current_index;
  int  last_eop_cycle = -100;
  int  release_queue [$];
  int  release_tag [$];

  always @(negedge clk) begin
    if (rst_n && current >= 0 && !xbar_rxd_valid)
      fail($sformatf("gap inside packet %0d at block %0d", current, current_index));
    if (rst_n && xbar_rxd_valid) begin
      if (current < 0) begin
        if (!xbar_rxd_sop || grant_order.size() == 0) begin
          fail("block outside a granted packet");
        end else begin
          int due;
          current = grant_order.pop_front();
          due = grant_cycle.pop_front() + D;
          if (last_eop_cycle + 1 > due)
            due = last_eop_cycle + 1;
          if (cycle != due)
            fail($sformatf("packet %0d first block at cycle %0d, due %0d", current, cycle, due));
          current_index = 0;
        end
      end
      if (current >= 0) begin
        logic [BLOCK_BITS-1:0] expected;
        bit last;
        last = current_index == packet_len[current] - 1;
        expected = (current_index < packet_stored[current]) ? block[current][current_index] : '0;
        if (last)
          expected[7:0] = '0;
        if (xbar_rxd_data !== expected)
          fail($sformatf("packet %0d block %0d data differs", current, current_index));
        if (xbar_rxd_sop != (current_index == 0) || xbar_rxd_eop != last)
          fail($sformatf("packet %0d block %0d framing", current, current_index));
        if (last) begin
          if (xbar_rxd_bad != packet_bad[current])
            fail($sformatf("packet %0d bad %0d, expected %0d", current, xbar_rxd_bad, packet_bad[current]));
          if (int'(xbar_rxd_bytes) != packet_bytes[current])
            fail($sformatf("packet %0d bytes %0d, expected %0d", current, xbar_rxd_bytes, packet_bytes[current]));
          packet_left[current] = 1;
          delivered++;
          current = -1;
          last_eop_cycle = cycle;
        end else begin
          current_index++;
        end
        delivered_blocks++;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // ranges

  logic [ROW_WIDTH-1:0] region_first [NQ];
  logic [ROW_WIDTH-1:0] region_last [NQ];
  int  stored_blocks [NQ];

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      cfg_region_first[q*ROW_WIDTH +: ROW_WIDTH] = region_first[q];
      cfg_region_last[q*ROW_WIDTH +: ROW_WIDTH] = region_last[q];
    end
  end

  always @(negedge clk) begin
    for (int q = 0; q < NQ; q++)
      if (rst_n && ev_rx_block[q])
        stored_blocks[q]++;
  end

  function automatic int rows_of(int q);
    return (region_last[q] >= region_first[q]) ? int'(region_last[q]) - int'(region_first[q]) + 1 : 0;
  endfunction

  // The change must wait with the pending bit high and FCCL frozen, then apply once the queue
  // is empty. It is made after both rings of the queue have wrapped.
  task automatic change_region(int q, int first, int last);
    int start;
    logic [CREDIT_WIDTH-1:0] frozen;
    if (stored_blocks[q] < 2 * rows_of(q))
      fail($sformatf("queue %0d ring has not wrapped before its change", q));
    start = cycle;
    @(negedge clk);
    region_first[q] = 8'(first);
    region_last[q] = 8'(last);
    @(negedge clk);
    if (!region_pending[q])
      fail($sformatf("queue %0d change not pending", q));
    @(negedge clk);
    if (q < NUM_VLS)
      frozen = pcs_fc_tx_fccl[q*CREDIT_WIDTH +: CREDIT_WIDTH];
    while (region_pending[q] && cycle - start < 200000) begin
      if (q < NUM_VLS && pcs_fc_tx_fccl[q*CREDIT_WIDTH +: CREDIT_WIDTH] != frozen)
        fail($sformatf("queue %0d FCCL moved while its change was pending", q));
      @(negedge clk);
    end
    if (region_pending[q])
      fail($sformatf("queue %0d change never applied", q));
    else
      $display("queue %0d range %0d..%0d in force after %0d cycles", q, first, last, cycle - start);
  endtask

  // A header of an idle queue reaches the pins `shift` cycles after the write of a range of the
  // same size, so the credit fits at once. With a shift of 0 the header sits in the input register
  // in the cycle where the change would arm; the packet is within credit and must be stored.
  task automatic header_meets_change(int q, int first, int last, int shift);
    int waited;
    wait_drained(3000);
    repeat (4) @(negedge clk);
    fork
      begin
        repeat ((shift < 0) ? 0 : shift) @(negedge clk);
        send_packet(q, 20, 0);
      end
      begin
        repeat ((shift < 0) ? 1 - shift : 1) @(negedge clk);
        region_first[q] = 8'(first);
        region_last[q] = 8'(last);
      end
    join
    waited = 0;
    while ((region_pending[q] || region_first[q] != dut.u_buffer.first_row[q]) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (region_pending[q])
      fail($sformatf("queue %0d change with a header %0d cycles after it never applied", q, shift));
  endtask

  task automatic wait_drained(int limit);
    int start;
    idle();
    start = cycle;
    while (delivered + dropped < packet_count && cycle - start < limit) @(negedge clk);
  endtask

  task automatic random_traffic(int count, int max_pktlen, int vl_mask, int kinds);
    for (int n = 0; n < count; n++) begin
      int vl;
      do vl = ($urandom % 10 == 0) ? 15 : $urandom % NUM_VLS;
      while (!(vl == 15 ? vl_mask[NUM_VLS] : vl_mask[vl]));
      send_packet(vl, 6 + $urandom % (max_pktlen - 5), (kinds != 0 && $urandom % 8 == 0) ? 1 + $urandom % kinds : 0);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // output holds and range changes beside the traffic

  int phase = 0;
  bit regions_done = 0;

  initial begin
    wait (phase == 2);
    hold = 1;
    repeat (600) @(negedge clk);
    hold = 0;
  end

  initial begin
    wait (phase == 3);
    while (phase == 3) begin
      repeat ($urandom % 800) @(negedge clk);
      hold = 1;
      repeat ($urandom % 300) @(negedge clk);
      hold = 0;
    end
    hold = 0;
  end

  // Grants held and released at random, so that several queues run out of tags and park at once.
  // Some releases are cut short by a crossbar init pulse while the walk is busy.
  initial begin
    wait (phase == 6);
    while (phase == 6) begin
      hold = 1;
      repeat (20 + $urandom % 200) @(negedge clk);
      grant_percent = ($urandom % 2 == 0) ? 100 : 50;
      hold = 0;
      repeat (1 + $urandom % 40) @(negedge clk);
      if ($urandom % 2 == 0) begin
        hold = 1;
        repeat (2) @(negedge clk);
        init_busy = 1;
        repeat (1 + $urandom % 8) @(negedge clk);
        init_busy = 0;
      end
      hold = 0;
      repeat ($urandom % 300) @(negedge clk);
    end
    hold = 0;
  end

  // No request is registered while the crossbar is being cleared. init_busy is the window at the
  // pins, and the request hold takes it through a register, so the edge after a high cycle is checked.
  bit init_at_edge = 0;
  bit init_before_edge = 0;

  always @(posedge clk) begin
    init_at_edge <= init_busy;
    init_before_edge <= init_at_edge;
  end

  always @(negedge clk)
    if (rst_n && init_before_edge && xbar_rxreq_valid)
      fail("request during crossbar init");

  // shrink and grow while traffic runs on every VL
  initial begin
    wait (phase == 4);
    while (stored_blocks[1] < 2 * rows_of(1) || stored_blocks[0] < 2 * rows_of(0)) @(negedge clk);
    change_region(1, 100, 109);
    while (stored_blocks[2] < 2 * rows_of(2)) @(negedge clk);
    change_region(2, 110, 137);
    change_region(0, 0, 79);
    while (stored_blocks[VL15_INDEX] < 2 * rows_of(VL15_INDEX)) @(negedge clk);
    change_region(VL15_INDEX, int'(region_first[VL15_INDEX]), 255);

    // writing the range in force changes nothing
    @(negedge clk);
    region_first[3] = region_first[3];
    region_last[3] = region_last[3];
    repeat (4) begin
      @(negedge clk);
      if (region_pending[3])
        fail("a write of the range in force shows as pending");
    end
    regions_done = 1;
  end

  // ---------------------------------------------------------------------------------------------
  // directed scenarios

  // one VL of one-block packets through a crossbar loop of seven cycles
  task automatic run_line();
    int start;
    int start_blocks;
    fixed_loop = 1;
    for (int n = 0; n < 1200; n++) begin
      send_packet(0, 6, 0);
      if (n == 200) begin
        start = cycle;
        start_blocks = delivered_blocks;
      end
      if (n == 1000)
        $display("FIGURE rx_line_blocks_per_cycle %0.3f", real'(delivered_blocks - start_blocks) / real'(cycle - start));
    end
    wait_drained(5000);
    fixed_loop = 0;
    if (real'(delivered_blocks - start_blocks) / real'(cycle - start) < 0.9)
      fail("line rate not reached");
  endtask

  // One VL of one-block packets through the crossbar loop, with grants held until its tags have
  // run out and a backlog has parked. Once grants resume, packets keep arriving every cycle, so
  // the VL stays in park mode and must be requested once a cycle. When the packets stop, the
  // backlog must drain at the same rate and the next packet must be requested directly.
  task automatic run_drain();
    int first;
    int last;
    int window_start;
    int window_requests;
    int window_low;
    int backlog;
    int drain_start;
    int drain_parked;
    int direct_latency;
    int latency;
    gap_percent = 0;
    fixed_loop = 1;
    hold = 1;
    first = packet_count;
    for (int n = 0; n < 90 && credit(0) > 0; n++)
      send_packet(0, 6, 0);
    repeat (10) idle();
    backlog = int'(dut.u_queue.parked[0]);
    if (dut.u_queue.free_tags[0] != '0 || backlog < 48)
      fail($sformatf("grants held: %0d free tags and %0d parked, expected none and at least 48",
                     dut.u_queue.free_tags[0], backlog));
    hold = 0;

    window_requests = 0;
    window_low = backlog;
    fork
      for (int n = 0; n < 300; n++)
        send_packet(0, 6, 0);
      begin
        repeat (32) @(negedge clk);
        window_start = requests_seen;
        repeat (128) begin
          @(negedge clk);
          if (int'(dut.u_queue.parked[0]) < window_low)
            window_low = int'(dut.u_queue.parked[0]);
        end
        window_requests = requests_seen - window_start;
      end
    join
    $display("FIGURE rx_park_requests_per_cycle %0.3f", real'(window_requests) / 128.0);
    if (window_low == 0 || window_requests != 128)
      fail($sformatf("%0d requests in 128 cycles of park mode, with at least %0d parked", window_requests, window_low));

    // backlog left when the packets stop, counted once the last one has parked
    last = packet_count - 1;
    idle();
    repeat (10) @(negedge clk);
    drain_start = cycle;
    drain_parked = int'(dut.u_queue.parked[0]);
    if (drain_parked < 40)
      fail($sformatf("only %0d parked when the packets stopped", drain_parked));
    repeat (32) @(negedge clk);
    $display("FIGURE rx_park_drain_per_cycle %0.3f", real'(drain_parked - int'(dut.u_queue.parked[0])) / 32.0);
    if (drain_parked - int'(dut.u_queue.parked[0]) != 32)
      fail($sformatf("backlog fell by %0d in 32 cycles", drain_parked - int'(dut.u_queue.parked[0])));
    $display("%0d parked when grants resumed, %0d when the packets stopped", backlog, drain_parked);
    while (dut.u_queue.parked[0] != '0 && cycle - drain_start < 2000) @(negedge clk);
    $display("FIGURE rx_park_to_direct_cycles %0d", cycle - header_cycle[last]);

    // the next packet goes straight to its request again
    direct_latency = request_cycle[first] - header_cycle[first];
    repeat (20) idle();
    send_packet(0, 6, 0);
    repeat (20) idle();
    latency = request_cycle[packet_count - 1] - header_cycle[packet_count - 1];
    if (latency != direct_latency)
      fail($sformatf("request %0d cycles after its header once drained, %0d before the stall", latency, direct_latency));
    wait_drained(5000);
    fixed_loop = 0;
  endtask

  // largest packets into a range of 100 rows, with held and random grants
  task automatic run_large();
    grant_percent = 30;
    for (int n = 0; n < 12; n++)
      send_packet(0, 1050 + $urandom % 6, (n % 4 == 3) ? 4 : 0);
    for (int n = 0; n < 12; n++) begin
      send_packet(0, 1050, 0);
      send_packet(3, 6 + $urandom % 200, 0);
    end
    wait_drained(30000);
    grant_percent = 100;
  endtask

  // drops: header errors, data VL beyond its credit, VL15 beyond its limit
  task automatic run_drops();
    int limit15;
    for (int kind = 6; kind <= 9; kind++) begin
      send_packet(1, 20, kind);
      send_packet(1, 20, 0);
    end
    wait_drained(5000);

    // a data VL packet one block beyond the credit
    hold = 1;
    repeat (60) idle();
    send_packet(2, 16 * (credit(2) + 1) - 8, 0, 1);
    send_packet(2, 6, 0);
    hold = 0;
    wait_drained(5000);

    // VL15 fills its range while grants are held
    hold = 1;
    repeat (60) idle();
    limit15 = int'(dut.u_buffer.limit[NUM_VLS]);
    send_packet(15, 16 * limit15 - 8, 0);
    repeat (8) idle();
    send_packet(15, 16 * (int'(dut.u_buffer.limit[NUM_VLS]) + 1) - 8, 0, 1);
    hold = 0;
    wait_drained(5000);
    send_packet(15, 16 * limit15 - 8, 0);
    wait_drained(5000);
  endtask

  // link down and crossbar init: new packets dropped, grants ignored, requests held
  localparam int OTHER_VL = NUM_VLS / 2;

  task automatic run_link();
    int requests_before;
    int requests_start;
    int blocks_before;
    requests_start = requests_seen;
    hold = 1;
    for (int n = 0; n < 20; n++)
      send_packet(0, 6, 0);
    repeat (40) idle();
    requests_before = requests_seen - requests_start;

    // link down: arriving packets are dropped, credits restart from zero
    link_up = 0;
    repeat (4) idle();
    for (int v = 0; v < NUM_VLS; v++) begin
      fctbs[v] = 0;
      fctbs_sent[v] = 0;
    end
    for (int n = 0; n < 4; n++)
      send_packet(OTHER_VL, 30, 0, 0, 1);
    repeat (10) idle();
    if (int'(pcs_fc_tx_fccl[0 +: CREDIT_WIDTH]) != int'(dut.u_buffer.limit[0]))
      fail("FCCL of a closed link is not the free limit alone");

    // crossbar init: a grant is ignored and parked packets stay unrequested
    init_busy = 1;
    repeat (4) idle();
    begin
      int t;
      t = -1;
      for (int i = 0; i < (1 << TAG_WIDTH); i++)
        if (outstanding[0][i] >= 0 && t < 0)
          t = i;
      blocks_before = delivered_blocks;
      forced_tag = t;
    end
    repeat (30) idle();
    if (delivered_blocks != blocks_before)
      fail("a grant during crossbar init was served");
    if (requests_seen - requests_start != requests_before)
      fail("a request was made during crossbar init");
    if (requests_before != 16)
      fail($sformatf("%0d requests before init, expected 16", requests_before));
    init_busy = 0;
    link_up = 1;
    repeat (4) idle();
    hold = 0;
    wait_drained(5000);
    send_packet(OTHER_VL, 30, 0);
    wait_drained(5000);
  endtask

  // VL0 range changes with the link down. The partner holds no credit then, so a shrink applies
  // on an empty queue, and no FCCL beyond the range in force is shown once the link is up.
  int  fccl_bound = -1;

  always @(negedge clk)
    if (rst_n && link_up && fccl_bound >= 0 && credit(0) > fccl_bound)
      fail($sformatf("VL 0 advertises %0d blocks with the link up, at most %0d allowed", credit(0), fccl_bound));

  task automatic link_down();
    link_up = 0;
    repeat (4) idle();
    for (int v = 0; v < NUM_VLS; v++) begin
      fctbs[v] = 0;
      fctbs_sent[v] = 0;
    end
  endtask

  task automatic wait_applied(int limit, string text);
    int waited;
    waited = 0;
    while (region_pending[0] && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (region_pending[0])
      fail($sformatf("VL 0 change %s still pending after %0d cycles", text, waited));
    else
      $display("VL 0 change %s applied after %0d cycles", text, waited);
  endtask

  task automatic run_link_region();
    logic [CREDIT_WIDTH-1:0] frozen;

    // a shrink written while the link is down applies at once on the empty queue
    wait_drained(5000);
    link_down();
    region_last[0] = 8'd49;
    repeat (2) @(negedge clk);
    wait_applied(20, "written with the link down");
    repeat (3) @(negedge clk);
    if (int'(pcs_fc_tx_fccl[0 +: CREDIT_WIDTH]) != 49)
      fail($sformatf("VL 0 FCCL %0d before the link returns, expected 49", pcs_fc_tx_fccl[0 +: CREDIT_WIDTH]));
    fccl_bound = 49;
    link_up = 1;
    for (int n = 0; n < 20; n++)
      send_packet(0, 6 + $urandom % 100, 0);
    wait_drained(5000);

    // A shrink written with the link up waits while the partner holds its credit, and while the
    // tile is closed with the link up, since FCCL may have been sent then. The link drop ends it.
    fccl_bound = -1;
    region_last[0] = 8'd29;
    repeat (2) @(negedge clk);
    frozen = pcs_fc_tx_fccl[0 +: CREDIT_WIDTH];
    for (int k = 0; k < 100; k++) begin
      if (k == 50)
        closed = 1;
      if (!region_pending[0])
        fail("VL 0 shrink applied while the partner held more credit");
      if (pcs_fc_tx_fccl[0 +: CREDIT_WIDTH] != frozen)
        fail("VL 0 FCCL moved while its change was pending with the link up");
      @(negedge clk);
    end
    link_down();
    wait_applied(20, "pending when the link went down");
    fccl_bound = 29;
    closed = 0;
    link_up = 1;
    for (int n = 0; n < 10; n++)
      send_packet(0, 6 + $urandom % 60, 0);
    wait_drained(5000);

    // Stored packets keep a change pending past the link's return. FCCL then stays zero until
    // the queue empties and the change applies.
    fccl_bound = -1;
    hold = 1;
    for (int n = 0; n < 4; n++)
      send_packet(0, 6 + $urandom % 20, 0);
    repeat (20) idle();
    link_down();
    region_last[0] = 8'd19;
    repeat (20) idle();
    fccl_bound = 0;
    link_up = 1;
    repeat (20) idle();
    if (!region_pending[0])
      fail("VL 0 shrink applied while its queue held packets");
    hold = 0;
    wait_applied(200, "pending when the link returned");
    fccl_bound = 19;
    repeat (4) @(negedge clk);
    if (credit(0) != 19)
      fail($sformatf("VL 0 advertises %0d blocks after its change, expected 19", credit(0)));
    for (int n = 0; n < 10; n++)
      send_packet(0, 6 + $urandom % 40, 0);
    wait_drained(5000);

    // back to the bench's range, a growth that fits at once
    fccl_bound = -1;
    region_last[0] = 8'd99;
    repeat (2) @(negedge clk);
    wait_applied(20, "growing back");
  endtask

  // ---------------------------------------------------------------------------------------------
  // run

  string test;

  initial begin
    int start;
    int blocks_before;
    // VL0 gets 100 rows and the other queues 19 each, and the rows above them stay unused
    for (int q = 0; q < NQ; q++) begin
      region_first[q] = (q == 0) ? 8'd0 : 8'(100 + 19 * (q - 1));
      region_last[q] = (q == 0) ? 8'd99 : 8'(100 + 19 * (q - 1) + 18);
      stored_blocks[q] = 0;
      for (int t = 0; t < (1 << TAG_WIDTH); t++)
        outstanding[q][t] = -1;
      expect_head[q] = 0;
      expect_tail[q] = 0;
    end
    for (int v = 0; v < NUM_VLS; v++) begin
      fctbs[v] = 0;
      fctbs_sent[v] = 0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1;
    repeat (5) @(negedge clk);
    program_tables();
    repeat (5) @(negedge clk);

    if (!$value$plusargs("test=%s", test))
      test = "alternating";

    // one-block packets on alternating VLs at line rate, prompt grants
    if (test == "alternating" || test == "all") begin
      start = cycle;
      for (int n = 0; n < 400; n++)
        send_packet(n % 2, 6 + $urandom % 10, 0);
      wait_drained(5000);
      $display("alternating one-block packets: %0d delivered in %0d cycles", delivered, cycle - start);
      $display("FIGURE req_latency_cycles %0d", request_latency);
      if (request_latency > 8)
        fail("header to request over 8 cycles");
    end

    if (test == "line" || test == "all")
      run_line();

    // a blocked output fills the rings, then random tag order drains them
    if (test == "blocked" || test == "all") begin
      phase = 2;
      random_traffic(150, 60, 3, 0);
      wait_drained(20000);
    end

    // random mix with holds and damaged packets
    if (test == "mix" || test == "all") begin
      grant_percent = 40;
      gap_percent = 30;
      phase = 3;
      random_traffic(600, 260, ALL_QUEUES, 5);
      phase = 5;
      wait_drained(30000);
      grant_percent = 100;
      gap_percent = 0;
    end

    // damaged packets only, prompt grants
    if (test == "errors" || test == "all") begin
      for (int n = 0; n < 200; n++)
        send_packet($urandom % NUM_VLS, 6 + $urandom % 300, $urandom % 6);
      wait_drained(30000);
    end

    if (test == "large" || test == "all")
      run_large();

    if (test == "drops" || test == "all")
      run_drops();

    if (test == "link" || test == "all")
      run_link();

    if (test == "link_region" || test == "all")
      run_link_region();

    // range changes under traffic, after the rings have wrapped
    if (test == "regions" || test == "all") begin
      grant_percent = 70;
      gap_percent = 10;
      phase = 4;
      while (!regions_done) random_traffic(20, 200, ALL_QUEUES, 0);
      wait_drained(30000);
      phase = 5;
      random_traffic(100, 260, ALL_QUEUES, 0);
      wait_drained(30000);

      // VL3 moves to the rows that VL0 gave up and back, a header around each write
      grant_percent = 100;
      gap_percent = 0;
      for (int shift = -2; shift <= 2; shift++) begin
        header_meets_change(3, 80, 98, shift);
        header_meets_change(3, 138, 156, shift);
      end
      wait_drained(3000);
    end

    // the walk of parked packets, after the runs above so that their traffic stays as it was
    if (test == "drain" || test == "all")
      run_drain();

    // one- and two-block packets on every queue with grants held at random
    if (test == "parking" || test == "all") begin
      grant_percent = 60;
      gap_percent = 0;
      phase = 6;
      for (int n = 0; n < 4000; n++) begin
        int vl;
        // a data VL with credit left, so that the source keeps every queue busy
        vl = ($urandom % 16 == 0) ? 15 : $urandom % NUM_VLS;
        for (int k = 0; k < NUM_VLS && vl != 15 && credit(vl) < 2; k++)
          vl = (vl + 1) % NUM_VLS;
        send_packet(vl, ($urandom % 8 == 0) ? 6 + $urandom % 26 : 6 + $urandom % 9, 0);
      end
      phase = 5;
      wait_drained(30000);
      grant_percent = 100;
    end

    repeat (50) @(negedge clk);
    // every row is free again once the buffer has drained
    for (int q = 0; q < NQ; q++) begin
      int rows;
      rows = rows_of(q);
      if (int'(dut.u_buffer.limit[q]) != ((rows > 1) ? rows - 1 : 0))
        fail($sformatf("queue %0d admits %0d blocks after draining, expected %0d", q,
                       dut.u_buffer.limit[q], (rows > 1) ? rows - 1 : 0));
    end
    for (int i = 0; i < packet_count; i++)
      if (!packet_left[i]) begin
        fail($sformatf("packet %0d (VL %0d, %0d blocks) never left", i, packet_vl[i], packet_len[i]));
        break;
      end
    if (seen_overruns != expect_overruns || seen_header_errors != expect_header_errors)
      fail($sformatf("%0d credit overruns and %0d header errors, expected %0d and %0d", seen_overruns,
                     seen_header_errors, expect_overruns, expect_header_errors));
    $display("packets %0d delivered %0d dropped %0d grants %0d", packet_count, delivered, dropped, grants_made);
    if (errors == 0 && delivered + dropped == packet_count)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #3000000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
