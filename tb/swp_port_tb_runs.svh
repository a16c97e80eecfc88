// Runs of the swp_port testbench, included by swp_port_tb

  // FCCL trace while a range change is pending
  bit region_watch;
  int region_watch_vl;
  logic [11:0] fccl_trace[$];
  longint fccl_trace_edge[$];

  // transmit grant trace
  bit watch_grants;
  int grant_vl_trace[$];
  longint grant_edge_trace[$];

  // last blocks of packets on xbar_rxd_ and pcs_tx_
  bit watch_rx_end;
  int rx_end_count;
  block_t rx_end_block;
  logic [BYTES_WIDTH-1:0] rx_end_bytes;
  logic rx_end_bad;
  bit watch_tx_end;
  int tx_end_count;
  block_t tx_end_block;
  logic [BYTES_WIDTH-1:0] tx_end_bytes;
  logic tx_end_bad;

  // cycle in which a register write to one address lands, the cycle after its data phase
  bit watch_write;
  logic [31:0] watch_write_address;
  bit watch_write_data;
  longint write_land_edge;

  always @(posedge clk) begin
    if (region_watch) begin
      fccl_trace.push_back(pcs_fc_tx_fccl[CREDIT_WIDTH * region_watch_vl +: CREDIT_WIDTH]);
      fccl_trace_edge.push_back(cycle);
    end
    if (watch_grants && xbar_txgnt_valid) begin
      grant_vl_trace.push_back(int'(xbar_txgnt_vl));
      grant_edge_trace.push_back(cycle);
    end
    if (watch_rx_end && xbar_rxd_valid && xbar_rxd_eop) begin
      rx_end_count++;
      rx_end_block = xbar_rxd_data;
      rx_end_bytes = xbar_rxd_bytes;
      rx_end_bad = xbar_rxd_bad;
    end
    if (watch_tx_end && pcs_tx_valid && pcs_tx_eop) begin
      tx_end_count++;
      tx_end_block = pcs_tx_data;
      tx_end_bytes = pcs_tx_bytes;
      tx_end_bad = pcs_tx_bad;
    end
    if (watch_write_data && ahb_hreadyout) begin
      write_land_edge = cycle + 1;
      watch_write_data = 0;
    end
    if (watch_write && ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == watch_write_address && ahb_hreadyout) begin
      watch_write_data = 1;
      watch_write = 0;
    end
  end

  // ---------------------------------------------------------------
  // sustained workload: one-block packets both ways at line rate

  task automatic run_workload();
    longint start;
    longint rx_start;
    longint tx_start;
    longint req_start;
    longint window;
    real rx_gbps;
    real tx_gbps;
    real decisions;
    require("rx_request");
    require("rx_data");
    require("rx_grant_to_data");
    require("tx_data");
    require("tx_credit_no_overrun");
    require("partner_no_overrun");
    require("tx_granted_bound");
    require("counters");
    cycle_limit = 12000;
    bring_up();
    for (int i = 0; i < 3600; i++)
      void'(rx_packet(i % NUM_VLS, 1, 1));
    for (int i = 0; i < 3600; i++)
      tx_packets_on(i % NUM_VLS, 1, 1, 1);
    wait_cycles(500);

    start = cycle;
    rx_start = rx_blocks_out;
    tx_start = tx_blocks_out;
    req_start = u_xbar.reqs_seen;
    $display("FIGURE window_start_ns %0.1f", real'(cycle) * period_ns);
    wait_cycles(2500);
    window = cycle - start;
    $display("FIGURE window_end_ns %0.1f", real'(cycle) * period_ns);
    rx_gbps = 512.0 * real'(rx_blocks_out - rx_start) / (real'(window) * period_ns);
    tx_gbps = 512.0 * real'(tx_blocks_out - tx_start) / (real'(window) * period_ns);
    decisions = real'(u_xbar.reqs_seen - req_start) / real'(window);
    $display("FIGURE rx_gbps %0.2f", rx_gbps);
    $display("FIGURE tx_gbps %0.2f", tx_gbps);
    $display("FIGURE decisions_per_cycle %0.4f", decisions);

    wait_quiet(3000, "drain");
    check_counters("counters");
  endtask

  // ---------------------------------------------------------------
  // arbiter: one VL at line rate, then starved of credit

  task automatic wait_grants(input int q, input longint target, input int limit);
    int waited = 0;
    while (u_xbar.grant_blocks_per_vl[q] < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic run_arb();
    longint start;
    longint grants_start;
    real rate;
    logic [11:0] limit;
    longint granted_before;
    int offset;
    require("tx_credit_no_overrun");
    require("tx_credit_starved");
    require("tx_credit_full_use");
    require("tx_data");
    cycle_limit = 12000;
    manual_fccl_on[3] = 1;
    manual_fccl[3] = '0;
    bring_up();
    for (int v = 0; v < NUM_VLS; v++)
      partner_capacity[v] = 1024;
    tx_packets_on(2, 1, 1, 2300);
    wait_cycles(300);
    start = cycle;
    grants_start = u_xbar.grants_seen;
    wait_cycles(1600);
    rate = real'(u_xbar.grants_seen - grants_start) / real'(cycle - start);
    $display("FIGURE arb_grants_per_cycle %0.4f", rate);
    wait_quiet(2000, "drain");

    // three one-block packets against two credits
    // VL3 has had no credit since the link opened
    partner_fc_interval = 0;
    wait_cycles(20);
    granted_before = u_xbar.grant_blocks_per_vl[3];
    limit = tx_granted_blocks[3];
    u_pcs.request_fc(3, limit, cycle + 2);
    tx_packets_on(3, 1, 1, 3);
    wait_cycles(60);
    check(u_xbar.grant_blocks_per_vl[3] == granted_before, "tx_credit_starved", "grant on a VL without credit");
    limit = limit + 12'd2;
    u_pcs.request_fc(3, limit, cycle + 2);
    wait_cycles(60);
    check(u_xbar.grant_blocks_per_vl[3] == granted_before + 2, "tx_credit_starved",
          $sformatf("%0d grants on two credits", u_xbar.grant_blocks_per_vl[3] - granted_before));
    limit = limit + 12'd1;
    u_pcs.request_fc(3, limit, cycle + 2);
    wait_cycles(60);
    check(u_xbar.grant_blocks_per_vl[3] == granted_before + 3, "tx_credit_starved", "third packet not granted after its credit");

    // one credit per grant, landing at every offset from the grant's deduction
    tx_packets_on(3, 1, 1, 150);
    limit = limit + 12'd1;
    u_pcs.request_fc(3, limit, cycle + 2);
    for (int k = 0; k < 140; k++) begin
      longint seen = u_xbar.grant_blocks_per_vl[3];
      wait_grants(3, seen + 1, 200);
      offset = k % 6;
      limit = limit + 12'd1;
      u_pcs.request_fc(3, limit, cycle + offset);
    end
    wait_cycles(100);
    check(tx_granted_blocks[3] == limit, "tx_credit_full_use",
          $sformatf("VL 3 granted to %0d with limit %0d and %0d packets waiting", tx_granted_blocks[3], limit,
          tx_source_q[3].size() + tx_tile_q[3].size()));

    // multi-block packets on tight credit
    tx_packets_on(3, 1, 6, 40);
    for (int k = 0; k < 60; k++) begin
      limit = limit + 12'($urandom_range(4, 1));
      u_pcs.request_fc(3, limit, cycle + 1);
      wait_cycles(int'($urandom_range(12, 2)));
    end
    limit = limit + 12'd400;
    u_pcs.request_fc(3, limit, cycle + 1);
    manual_fccl[3] = limit;
    partner_fc_interval = 8;
    wait_quiet(3000, "drain");
    check_counters("counters");
  endtask

  // ---------------------------------------------------------------
  // header to request latency, one packet at a time

  task automatic run_latency();
    require("rx_request");
    require("req_latency");
    cycle_limit = 8000;
    bring_up();
    for (int i = 0; i < 30; i++) begin
      int vl = (i % 9 == 8) ? 15 : i % NUM_VLS;
      int lid = (i % 4 == 3) ? TABLE_ENTRIES + int'($urandom_range(16'hBFFF)) : random_lid();
      swp_packet p = make_packet(4'(vl), 4'($urandom), 16'(lid), random_pktlen(1, 6));
      p.gap_before = 40;
      rx_send_q.push_back(p);
    end
    wait_quiet(4000, "drain");
    $display("FIGURE req_latency_cycles %0d", u_xbar.max_req_latency);
    check(u_xbar.max_req_latency <= REQ_LATENCY_LIMIT && u_xbar.max_req_latency > 0, "req_latency",
          $sformatf("header to request %0d cycles", u_xbar.max_req_latency));
    check_counters("counters");
  endtask

  // ---------------------------------------------------------------
  // receive errors and packet sizes

  function automatic void corrupt_payload(swp_packet p);
    int index = 8 + int'($urandom_range(4 * int'(p.pktlen) - 9));
    p.bytes[index] = p.bytes[index] ^ 8'h10;
    bytes_to_blocks(p);
  endfunction

  task automatic wait_quiet_send(input int limit);
    int waited = 0;
    while (!u_pcs.idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  // The VCRC example of the InfiniBand form: PktLen 6, DLID 1, SLID 2, a payload
  // of 00 to 0f and VCRC bytes e5 34.
  localparam byte unsigned VCRC_EXAMPLE[26] = '{8'h00, 8'h02, 8'h00, 8'h01, 8'h00, 8'h06, 8'h00, 8'h02,
                                                8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07,
                                                8'h08, 8'h09, 8'h0a, 8'h0b, 8'h0c, 8'h0d, 8'h0e, 8'h0f,
                                                8'he5, 8'h34};

  function automatic swp_packet vcrc_example();
    swp_packet p = new;
    p.id = next_packet_id++;
    p.vl = 4'd0;
    p.lver = 4'd0;
    p.sl = 4'd0;
    p.lnh = 2'd2;
    p.dlid = 16'd1;
    p.slid = 16'd2;
    p.pktlen = 11'd6;
    foreach (VCRC_EXAMPLE[i])
      p.bytes.push_back(VCRC_EXAMPLE[i]);
    bytes_to_blocks(p);
    return p;
  endfunction

  // the example is taken as good on receive, and the tile writes the same VCRC on transmit
  task automatic run_vcrc_example();
    swp_packet p;
    logic [31:0] count_before;
    logic [31:0] count_after;

    // LID 1 is routed by word 0, written in both macros
    for (int macro_index = 0; macro_index < 2; macro_index++) begin
      logic [31:0] value = $urandom;
      int lid = macro_index * 8192;
      for (int e = 0; e < 4; e++) begin
        table_shadow[lid + e] = value[8 * e +: 8];
        table_written[lid + e] = 1;
      end
      reg_write(REG_TABLE + 32'(lid), value);
    end

    p = vcrc_example();
    check(vcrc16(p.bytes, 24) == 16'h34E5, "rx_vcrc_example",
          $sformatf("reference model gives VCRC %h for the example, expected 34e5", vcrc16(p.bytes, 24)));
    reg_read(REG_ERRORS + 32'(4 * ERR_VCRC), count_before);
    rx_end_count = 0;
    watch_rx_end = 1;
    rx_send_q.push_back(p);
    wait_quiet(1000, "drain");
    watch_rx_end = 0;
    reg_read(REG_ERRORS + 32'(4 * ERR_VCRC), count_after);
    check(rx_end_count == 1 && rx_end_bad === 1'b0 && rx_end_bytes == 6'd26 && count_after == count_before, "rx_vcrc_example",
          $sformatf("VCRC e5 34: %0d packets out, xbar_rxd_bad %b, bytes %0d, vcrc_errors %0d to %0d", rx_end_count,
          rx_end_bad, rx_end_bytes, count_before, count_after));

    // the crossbar sends the example with its VCRC field cleared, so only the regenerated VCRC shows
    p = vcrc_example();
    p.bytes[24] = 8'h00;
    p.bytes[25] = 8'h00;
    bytes_to_blocks(p);
    p.src = 5;
    p.grant_vl = 0;
    tx_end_count = 0;
    watch_tx_end = 1;
    tx_source_q[0].push(p);
    wait_quiet(1000, "drain");
    watch_tx_end = 0;
    check(tx_end_count == 1 && byte_of(tx_end_block, 24) == 8'he5 && byte_of(tx_end_block, 25) == 8'h34 &&
          tx_end_bytes == 6'd26 && tx_end_bad === 1'b0, "tx_vcrc_example",
          $sformatf("%0d packets out, bytes 24 and 25 %h %h expected e5 34, bytes %0d, bad %b", tx_end_count,
          byte_of(tx_end_block, 24), byte_of(tx_end_block, 25), tx_end_bytes, tx_end_bad));
  endtask

  task automatic run_rxerrors();
    swp_packet p;
    int capacity;
    int sent_before;
    int either_total;
    require("rx_data");
    require("rx_bad");
    require("rx_full_credit_use");
    require("rx_idle_credit");
    require("rx_vl15_limit");
    require("rx_no_drop_within_credit");
    require("rx_overrun_drop");
    require("rx_vcrc_example");
    require("tx_vcrc_example");
    require("counters");
    cycle_limit = 16000;
    bring_up(LAYOUT_LARGE);
    run_vcrc_example();

    // every short last block, the smallest and the largest packet
    for (int words = MIN_PKTLEN; words < MIN_PKTLEN + 16; words++)
      rx_send_q.push_back(make_packet(4'(words % 2), 4'($urandom), 16'(random_lid()), words));
    for (int i = 0; i < 2; i++)
      rx_send_q.push_back(make_packet(4'd0, 4'($urandom), 16'(random_lid()), pktlen_for_blocks(MAX_PACKET_BLOCKS)));
    rx_send_q.push_back(make_packet(4'd3, 4'($urandom), 16'(random_lid()), MIN_PKTLEN));

    // bad VCRC, PCS symbol errors, LIDs above the table
    for (int i = 0; i < 5; i++) begin
      p = rx_packet(random_data_vl(), 1, 5);
      corrupt_payload(p);
    end
    for (int i = 0; i < 5; i++) begin
      p = rx_packet(random_data_vl(), 1, 5);
      p.err_block = int'($urandom_range(p.blocks.size() - 1));
    end
    for (int i = 0; i < 5; i++) begin
      p = make_packet(4'(random_data_vl()), 4'($urandom), 16'(TABLE_ENTRIES + int'($urandom_range(16'hBFFF))), random_pktlen(1, 4));
      rx_send_q.push_back(p);
    end
    wait_quiet(3000, "drain");

    // header errors: dropped whole
    p = rx_packet(0, 1, 3);
    p.lver = 4'd1;
    rebuild(p);
    p = make_packet(4'(NUM_VLS + 1), 4'd0, 16'(random_lid()), random_pktlen(1, 3));
    p.ignore_credits = 1;
    rx_send_q.push_back(p);
    p = make_packet(4'd1, 4'd0, 16'(random_lid()), MIN_PKTLEN - 1);
    rx_send_q.push_back(p);
    p = make_packet(4'd1, 4'd0, 16'(random_lid()), pktlen_for_blocks(MAX_PACKET_BLOCKS) + 20);
    while (p.blocks.size() > 3)
      void'(p.blocks.pop_back());
    p.wire_last_bytes = 6'd0;
    p.ignore_credits = 1;
    rx_send_q.push_back(p);
    void'(rx_packet(2, 1, 2));

    // length mismatch: early and late end, and a gap inside a packet
    p = rx_packet(3, 4, 4);
    while (p.blocks.size() > 2)
      void'(p.blocks.pop_back());
    p.wire_last_bytes = 6'd0;
    p = rx_packet(2, 2, 2);
    p.blocks.push_back({16{32'hC0DE_0001}});
    p.blocks.push_back({16{32'hC0DE_0002}});
    p.wire_last_bytes = 6'd0;
    p = rx_packet(1, 4, 4);
    p.cut_after = 1;
    p = rx_packet(1, 1, 2);
    p.gap_before = 2;
    wait_quiet(3000, "drain");

    // credit overrun: fill VL 2 toward a blocked output until the partner has no
    // credit left, then one packet more
    rx_vl_blocked[2] = 1;
    check_idle_credit(2, "rx_idle_credit");
    capacity = 2 * region_rows(2);
    sent_before = rx_accepted;
    for (int i = 0; i < capacity; i++)
      void'(rx_packet(2, 1, 1));
    wait_partner_stall(2000);
    check(u_pcs.credit_left(2) == 0 && rx_accepted - sent_before >= region_credit(2) &&
          rx_accepted - sent_before <= 2 * region_rows(2) - 2, "rx_full_credit_use",
          $sformatf("VL 2 range of %0d rows took %0d one-block packets and advertises %0d more, expected %0d..%0d and none",
          region_rows(2), rx_accepted - sent_before, u_pcs.credit_left(2), region_credit(2), 2 * region_rows(2) - 2));
    rx_send_q.delete();

    // the packet beyond the credit is an overrun only when no credit is left
    if (u_pcs.credit_left(2) == 0) begin
      p = make_packet(4'd2, 4'd0, 16'(random_lid()), random_pktlen(1, 1));
      p.ignore_credits = 1;
      p.expect_overrun = 1;
      rx_send_q.push_back(p);
      note_check("rx_overrun_drop");
    end

    // VL15 has no credits. Its eight rows take at least seven one-block packets, in
    // whichever bank each goes, and at most thirteen; later ones are dropped whole.
    // The gaps let each packet be written before the next header is checked.
    rx_vl_blocked[15] = 1;
    rx_either_accepted = 0;
    for (int i = 0; i < 2 * region_rows(VL15_INDEX) - 1; i++) begin
      p = make_packet(4'd15, 4'd0, 16'(lid_pool[0]), MIN_PKTLEN);
      p.gap_before = 8;
      p.overrun_either = (i >= region_credit(VL15_INDEX) && i < 2 * region_rows(VL15_INDEX) - 3);
      p.expect_overrun = (i >= 2 * region_rows(VL15_INDEX) - 3);
      rx_send_q.push_back(p);
    end
    wait_quiet_send(2000);
    wait_cycles(200);
    rx_vl_blocked[2] = 0;
    rx_vl_blocked[15] = 0;
    wait_quiet(3000, "drain");
    either_total = 2 * region_rows(VL15_INDEX) - 3 - region_credit(VL15_INDEX);
    $display("VL15 range of %0d rows took %0d one-block packets", region_rows(VL15_INDEX),
             region_credit(VL15_INDEX) + rx_either_accepted);
    rx_packets_low[VL15_INDEX] += rx_either_accepted;
    rx_packets_high[VL15_INDEX] += rx_either_accepted;
    rx_blocks_low[VL15_INDEX] += rx_either_accepted;
    rx_blocks_high[VL15_INDEX] += rx_either_accepted;
    error_low[ERR_CREDIT_OVERRUN] += either_total - rx_either_accepted;
    error_high[ERR_CREDIT_OVERRUN] += either_total - rx_either_accepted;
    check(rx_either_accepted <= either_total && rx_either_q[VL15_INDEX].size() == either_total - rx_either_accepted,
          "rx_vl15_limit", $sformatf("VL15 took %0d of the %0d packets that may fit; %0d left unmatched", rx_either_accepted,
          either_total, rx_either_q[VL15_INDEX].size()));
    rx_either_q[VL15_INDEX].clear();

    // a mix with errors sprinkled in
    for (int i = 0; i < 120; i++) begin
      int vl = ($urandom_range(15) == 0) ? 15 : random_data_vl();
      p = rx_packet(vl, 1, (vl == 0) ? 30 : 8);
      case ($urandom_range(9))
        0: corrupt_payload(p);
        1: p.err_block = int'($urandom_range(p.blocks.size() - 1));
        default: ;
      endcase
    end
    wait_quiet(6000, "drain");
    check_counters("counters");
  endtask

  // ---------------------------------------------------------------
  // ECC, AHB transfers, counters and table access under traffic

  task automatic run_ecc_ahb();
    logic [31:0] value;
    logic [31:0] raw;
    logic [31:0] first;
    logic [31:0] final_value;
    longint corrected;
    longint uncorrected;
    int test_lid;
    int ecc_lid;
    int port;
    int sl;
    logic [3:0] old_ovl;
    logic [3:0] new_ovl;
    longint write_edge;
    swp_packet p;
    swp_packet watched[$];
    ahb_transfer_t list[$];
    logic [31:0] results[$];
    bit errors[$];
    require("reg_reset_values");
    require("reg_read_write");
    require("ahb_error_response");
    require("ahb_read_after_write");
    require("ahb_unused_after_write");
    require("ahb_wait_states");
    require("table_sizes");
    require("ecc_single_corrected");
    require("ecc_double_detected");
    require("ecc_flip_self_clear");
    require("counter_write_while_counting");
    require("map_same_row");
    require("table_access_under_traffic");
    require("mbist_table_error");
    cycle_limit = 20000;
    bring_up(LAYOUT_EVEN, 1);

    // every bit of both arbitration tables holds a one and a zero
    for (int i = 0; i < ARB_ENTRIES; i++) begin
      for (int table_index = 0; table_index < 2; table_index++) begin
        logic [31:0] address = (table_index == 0) ? REG_ARB_HIGH + 32'(4 * i) : REG_ARB_LOW + 32'(4 * i);
        logic [31:0] original = (table_index == 0) ? 32'd0 : {16'd0, 8'd4, 4'd0, 4'(i % NUM_VLS)};
        reg_write(address, 32'hFFFF_FFFF);
        expect_read(address, 32'h0000_FF0F, "reg_read_write");
        reg_write(address, 32'h0);
        expect_read(address, 32'h0, "reg_read_write");
        reg_write(address, original);
      end
    end

    // every map word reads back as written, both halves of each row
    for (int row = 0; row < MAP_ROWS; row++) begin
      for (int half = 0; half < 2; half++) begin
        logic [31:0] expected;
        for (int s = 0; s < 8; s++)
          expected[4 * s +: 4] = map_shadow[row][8 * half + s];
        expect_read(REG_MAP + 32'(8 * row + 4 * half), expected, "reg_read_write");
      end
    end

    // words of both macros at the test addresses, since a lookup reads both
    ecc_counted_exactly = 1;
    test_lid = 8192 + 4 * 1999;
    ecc_lid = 4 * 777;
    reg_write(REG_TABLE + 32'(test_lid - 8192), 32'h0);
    reg_write(REG_TABLE + 32'(ecc_lid + 8192), 32'h0);
    for (int e = 0; e < 4; e++) begin
      table_shadow[test_lid - 8192 + e] = 8'h0;
      table_shadow[ecc_lid + 8192 + e] = 8'h0;
    end

    // read and write of each register kind
    reg_write(REG_DEFAULT_PORT, 32'hFFFF_FFFF);
    expect_read(REG_DEFAULT_PORT, 32'h0000_003F, "reg_read_write");
    reg_write(REG_DEFAULT_PORT, 32'(default_port));
    reg_write(REG_PACE, 32'hFFFF_FFFF);
    expect_read(REG_PACE, 32'h0000_01FF, "reg_read_write");
    reg_write(REG_PACE, 32'd256);
    reg_write(REG_HP_LIMIT, 32'hFFFF_FF7E);
    expect_read(REG_HP_LIMIT, 32'h0000_007E, "reg_read_write");
    reg_write(REG_HP_LIMIT, 32'd255);
    reg_write(REG_ARB_HIGH + 32'd20, 32'hFFFF_FFFF);
    expect_read(REG_ARB_HIGH + 32'd20, 32'h0000_FF0F, "reg_read_write");
    reg_write(REG_ARB_HIGH + 32'd20, 32'd0);
    reg_write(REG_ID, 32'h0);
    expect_read(REG_ID, {16'h5350, 4'd0, 4'(NUM_VLS), 8'd1}, "reg_read_write");
    reg_read(REG_MAP + 32'd24, value);
    reg_write(REG_MAP + 32'd24, 32'h7654_3210);
    expect_read(REG_MAP + 32'd24, 32'h7654_3210, "reg_read_write");
    reg_write(REG_MAP + 32'd24, value);
    expect_read(REG_MAP + 32'd24, value, "reg_read_write");

    // byte lanes of a counter
    reg_write(count_address(4, 2), 32'hDEAD_BEEF);
    expect_read(count_address(4, 2), 32'hDEAD_BEEF, "reg_read_write");
    reg_write(count_address(4, 2) + 32'd1, 32'h0000_005A, 3'd0);
    expect_read(count_address(4, 2), 32'hDEAD_5AEF, "reg_read_write");
    reg_write(count_address(4, 2) + 32'd2, 32'h0000_1234, 3'd1);
    expect_read(count_address(4, 2), 32'h1234_5AEF, "reg_read_write");
    expect_read(count_address(4, 2) + 32'd3, 32'h0000_0012, "reg_read_write", 32'hFFFF_FFFF, 3'd0);
    expect_read(count_address(4, 2) + 32'd2, 32'h0000_1234, "reg_read_write", 32'hFFFF_FFFF, 3'd1);
    reg_write(count_address(4, 2), 32'd0);
    reg_write(REG_ERRORS + 32'd0, 32'd7);
    expect_read(REG_ERRORS + 32'd0, 32'd7, "reg_read_write");
    reg_write(REG_ERRORS + 32'd0, 32'd0);

    // pipelined: a read right behind a write of the same register, and an INCR4 burst with BUSY
    list.delete();
    list.push_back('{1, count_address(NUM_VLS - 1, 0), 3'd2, 32'hA5A5_0001, 2'b10, 3'd0});
    list.push_back('{0, count_address(NUM_VLS - 1, 0), 3'd2, 32'h0, 2'b10, 3'd0});
    list.push_back('{1, count_address(NUM_VLS - 1, 0), 3'd2, 32'h0, 2'b10, 3'd0});
    list.push_back('{1, REG_PACE, 3'd2, 32'd200, 2'b10, 3'd0});
    list.push_back('{0, REG_PACE, 3'd2, 32'h0, 2'b10, 3'd0});
    list.push_back('{1, REG_MAP + 32'd40, 3'd2, 32'h0123_4567, 2'b10, 3'd0});
    list.push_back('{0, REG_MAP + 32'd40, 3'd2, 32'h0, 2'b10, 3'd0});
    list.push_back('{1, REG_TABLE + 32'(test_lid), 3'd2, 32'h0506_0708, 2'b10, 3'd0});
    list.push_back('{0, REG_TABLE + 32'(test_lid), 3'd2, 32'h0, 2'b10, 3'd0});
    list.push_back('{1, REG_PACE, 3'd2, 32'd256, 2'b10, 3'd0});
    ahb_transfers(list, results, errors);
    foreach (errors[i])
      check(!errors[i], "ahb_okay", $sformatf("pipelined transfer %0d answered ERROR", i));
    check(results[1] == 32'hA5A5_0001, "ahb_read_after_write", $sformatf("counter read behind write returned %h", results[1]));
    check(results[4] == 32'd200, "ahb_read_after_write", $sformatf("PACE read behind write returned %h", results[4]));
    check(results[6] == 32'h0123_4567, "ahb_read_after_write", $sformatf("map read behind write returned %h", results[6]));
    check(results[8] == 32'h0506_0708, "ahb_read_after_write", $sformatf("table read behind write returned %h", results[8]));
    reg_write(REG_MAP + 32'd40, {map_shadow[5][7], map_shadow[5][6], map_shadow[5][5], map_shadow[5][4],
                                 map_shadow[5][3], map_shadow[5][2], map_shadow[5][1], map_shadow[5][0]});

    // a read right behind a write of ones, whole words and single lanes, shows no unused bit
    begin
      logic [31:0] region_vl15 = {16'd0, 8'(region_last[VL15_INDEX]), 8'(region_first[VL15_INDEX])};
      int read_index[$];
      logic [31:0] expected[$];
      list.delete();
      list.push_back('{1, REG_DEFAULT_PORT, 3'd0, 32'h0000_00FF, 2'b10, 3'd0});
      list.push_back('{0, REG_DEFAULT_PORT, 3'd2, 32'h0, 2'b10, 3'd0});
      expected.push_back(32'h0000_003F);
      list.push_back('{1, REG_PACE, 3'd2, 32'hFFFF_FFFF, 2'b10, 3'd0});
      list.push_back('{0, REG_PACE, 3'd2, 32'h0, 2'b10, 3'd0});
      expected.push_back(32'h0000_01FF);
      list.push_back('{1, REG_PACE, 3'd2, 32'h0000_0123, 2'b10, 3'd0});
      list.push_back('{1, REG_PACE + 32'd2, 3'd1, 32'h0000_FFFF, 2'b10, 3'd0});
      list.push_back('{0, REG_PACE, 3'd2, 32'h0, 2'b10, 3'd0});
      expected.push_back(32'h0000_0123);
      list.push_back('{1, REG_HP_LIMIT, 3'd2, 32'hFFFF_FFFF, 2'b10, 3'd0});
      list.push_back('{0, REG_HP_LIMIT, 3'd2, 32'h0, 2'b10, 3'd0});
      expected.push_back(32'h0000_00FF);
      list.push_back('{1, REG_HP_LIMIT + 32'd1, 3'd0, 32'h0000_00FF, 2'b10, 3'd0});
      list.push_back('{0, REG_HP_LIMIT, 3'd2, 32'h0, 2'b10, 3'd0});
      expected.push_back(32'h0000_00FF);
      list.push_back('{1, REG_ECC_FLIP_CHECK, 3'd2, 32'hFFFF_FFFF, 2'b10, 3'd0});
      list.push_back('{0, REG_ECC_FLIP_CHECK, 3'd2, 32'h0, 2'b10, 3'd0});
      expected.push_back(32'h0000_007F);
      list.push_back('{1, REG_ECC_FLIP_CHECK, 3'd2, 32'h0, 2'b10, 3'd0});
      list.push_back('{1, REG_REGION_VL15, 3'd2, {16'hFFFF, region_vl15[15:0]}, 2'b10, 3'd0});
      list.push_back('{0, REG_REGION_VL15, 3'd2, 32'h0, 2'b10, 3'd0});
      expected.push_back(region_vl15);
      list.push_back('{1, REG_REGION_VL15 + 32'd2, 3'd1, 32'h0000_FFFF, 2'b10, 3'd0});
      list.push_back('{0, REG_REGION_VL15, 3'd2, 32'h0, 2'b10, 3'd0});
      expected.push_back(region_vl15);
      list.push_back('{1, REG_ARB_HIGH + 32'd28, 3'd2, 32'hFFFF_FFFF, 2'b10, 3'd0});
      list.push_back('{0, REG_ARB_HIGH + 32'd28, 3'd2, 32'h0, 2'b10, 3'd0});
      expected.push_back(32'h0000_FF0F);
      list.push_back('{1, REG_ARB_HIGH + 32'd28, 3'd2, 32'h0, 2'b10, 3'd0});
      list.push_back('{1, REG_ARB_LOW + 32'd4, 3'd1, 32'h0000_FFFF, 2'b10, 3'd0});
      list.push_back('{0, REG_ARB_LOW + 32'd4, 3'd2, 32'h0, 2'b10, 3'd0});
      expected.push_back(32'h0000_FF0F);
      list.push_back('{1, REG_ARB_LOW + 32'd4, 3'd2, {16'd0, 8'd4, 4'd0, 4'(1 % NUM_VLS)}, 2'b10, 3'd0});
      foreach (list[i])
        if (!list[i].write)
          read_index.push_back(i);
      ahb_transfers(list, results, errors);
      foreach (errors[i])
        check(!errors[i], "ahb_okay", $sformatf("pipelined transfer %0d answered ERROR", i));
      foreach (read_index[k])
        check(results[read_index[k]] == expected[k], "ahb_unused_after_write",
              $sformatf("read of %h right behind a write returned %h, expected %h", list[read_index[k]].address,
              results[read_index[k]], expected[k]));
      expect_read(REG_DEFAULT_PORT, 32'h0000_003F, "reg_read_write");
      expect_read(REG_PACE, 32'h0000_0123, "reg_read_write");
      reg_write(REG_DEFAULT_PORT, 32'(default_port));
      reg_write(REG_PACE, 32'd256);
      reg_write(REG_HP_LIMIT, 32'd255);
    end
    list.delete();
    list.push_back('{1, REG_ARB_LOW + 32'd0, 3'd2, 32'h0000_0203, 2'b10, 3'd3});
    list.push_back('{1, REG_ARB_LOW + 32'd4, 3'd2, 32'h0000_0302, 2'b11, 3'd3});
    list.push_back('{1, REG_ARB_LOW + 32'd8, 3'd2, 32'h0, 2'b01, 3'd3});
    list.push_back('{1, REG_ARB_LOW + 32'd8, 3'd2, 32'h0000_0401, 2'b11, 3'd3});
    list.push_back('{1, REG_ARB_LOW + 32'd12, 3'd2, 32'h0000_0500, 2'b11, 3'd3});
    list.push_back('{0, REG_ARB_LOW + 32'd0, 3'd2, 32'h0, 2'b10, 3'd3});
    list.push_back('{0, REG_ARB_LOW + 32'd4, 3'd2, 32'h0, 2'b11, 3'd3});
    list.push_back('{0, REG_ARB_LOW + 32'd8, 3'd2, 32'h0, 2'b11, 3'd3});
    list.push_back('{0, REG_ARB_LOW + 32'd12, 3'd2, 32'h0, 2'b11, 3'd3});
    ahb_transfers(list, results, errors);
    check(results[5] == 32'h0000_0203 && results[6] == 32'h0000_0302 && results[7] == 32'h0000_0401 &&
          results[8] == 32'h0000_0500, "reg_read_write",
          $sformatf("INCR4 burst read back %h %h %h %h", results[5], results[6], results[7], results[8]));
    foreach (errors[i])
      check(!errors[i], "ahb_okay", $sformatf("burst transfer %0d answered ERROR", i));
    for (int i = 0; i < 4; i++)
      reg_write(REG_ARB_LOW + 32'(4 * i), {16'd0, 8'd4, 4'd0, 4'(i % NUM_VLS)});

    // error responses
    expect_error(0, 32'h0000_0020, 3'd2, "ahb_error_response");
    expect_error(1, REG_REGION + 32'(4 * NUM_VLS), 3'd2, "ahb_error_response");
    expect_error(0, REG_COUNT + 32'(16 * NUM_VLS), 3'd2, "ahb_error_response");
    expect_error(0, REG_ERRORS + 32'h1C, 3'd2, "ahb_error_response");
    expect_error(0, REG_MAP + 32'h200, 3'd2, "ahb_error_response");
    expect_error(1, REG_TABLE + 32'h4000, 3'd2, "ahb_error_response");
    expect_error(1, REG_DEFAULT_PORT, 3'd3, "ahb_error_response");
    expect_error(0, REG_TABLE, 3'd3, "ahb_error_response");
    expect_read(REG_DEFAULT_PORT, 32'(default_port), "ahb_error_response");

    // table by word, halfword and byte
    reg_write(REG_TABLE + 32'(test_lid), 32'h0433_2211);
    expect_read(REG_TABLE + 32'(test_lid), 32'h0433_2211, "table_sizes");
    reg_write(REG_TABLE + 32'(test_lid + 2), 32'h0000_3B2A, 3'd1);
    expect_read(REG_TABLE + 32'(test_lid), 32'h3B2A_2211, "table_sizes");
    reg_write(REG_TABLE + 32'(test_lid + 1), 32'h0000_003C, 3'd0);
    expect_read(REG_TABLE + 32'(test_lid), 32'h3B2A_3C11, "table_sizes");
    expect_read(REG_TABLE + 32'(test_lid + 3), 32'h0000_003B, "table_sizes", 32'hFFFF_FFFF, 3'd0);
    expect_read(REG_TABLE + 32'(test_lid + 2), 32'h0000_3B2A, "table_sizes", 32'hFFFF_FFFF, 3'd1);
    table_shadow[test_lid] = 8'h11;
    table_shadow[test_lid + 1] = 8'h3C;
    table_shadow[test_lid + 2] = 8'h2A;
    table_shadow[test_lid + 3] = 8'h3B;
    for (int e = 0; e < 4; e++)
      rx_send_q.push_back(make_packet(4'(e), 4'($urandom), 16'(test_lid + e), random_pktlen(1, 2)));
    wait_quiet(1000, "drain");

    // ECC through the flip registers, no traffic
    reg_read(REG_ERRORS + 32'd4, value);
    corrected = value;
    reg_read(REG_ERRORS + 32'd8, value);
    uncorrected = value;
    reg_write(REG_ECC_FLIP_DATA, 32'h0000_0200);
    expect_read(REG_ECC_FLIP_DATA, 32'h0000_0200, "reg_read_write");
    reg_write(REG_TABLE + 32'(ecc_lid), 32'h2517_0913);
    expect_read(REG_ECC_FLIP_DATA, 32'h0, "ecc_flip_self_clear");
    expect_read(REG_TABLE + 32'(ecc_lid), 32'h2517_0913, "ecc_single_corrected");
    expect_read(REG_ERRORS + 32'd4, 32'(corrected + 1), "ecc_single_corrected");
    table_shadow[ecc_lid] = 8'h13;
    table_shadow[ecc_lid + 1] = 8'h09;
    table_shadow[ecc_lid + 2] = 8'h17;
    table_shadow[ecc_lid + 3] = 8'h25;
    rx_send_q.push_back(make_packet(4'd1, 4'd0, 16'(ecc_lid + 1), MIN_PKTLEN));
    wait_quiet(500, "drain");
    expect_read(REG_ERRORS + 32'd4, 32'(corrected + 2), "ecc_single_corrected");
    count_error(ERR_ECC_CORRECTED, 1);
    count_error(ERR_ECC_CORRECTED, 1);

    reg_write(REG_ECC_FLIP_CHECK, 32'h0000_0008);
    reg_write(REG_TABLE + 32'(ecc_lid), 32'h2517_0913);
    expect_read(REG_ECC_FLIP_CHECK, 32'h0, "ecc_flip_self_clear");
    expect_read(REG_TABLE + 32'(ecc_lid), 32'h2517_0913, "ecc_single_corrected");
    expect_read(REG_ERRORS + 32'd4, 32'(corrected + 3), "ecc_single_corrected");
    count_error(ERR_ECC_CORRECTED, 1);

    reg_write(REG_ECC_FLIP_DATA, 32'hC000_0000);
    reg_write(REG_TABLE + 32'(ecc_lid), 32'h2517_0913);
    reg_read(REG_TABLE + 32'(ecc_lid), raw);
    expect_read(REG_ERRORS + 32'd8, 32'(uncorrected + 1), "ecc_double_detected");
    expect_read(REG_ERRORS + 32'd4, 32'(corrected + 3), "ecc_double_detected");
    count_error(ERR_ECC_UNCORRECTED, 1);
    // a lookup that meets a double error goes to the default port
    table_double_error[ecc_lid / 4] = 1;
    rx_send_q.push_back(make_packet(4'd2, 4'd0, 16'(ecc_lid), MIN_PKTLEN));
    wait_quiet(500, "drain");
    expect_read(REG_ERRORS + 32'd8, 32'(uncorrected + 2), "ecc_double_detected");
    count_error(ERR_ECC_UNCORRECTED, 1);

    reg_write(REG_ECC_FLIP_DATA, 32'h0000_0001);
    reg_write(REG_ECC_FLIP_CHECK, 32'h0000_0001);
    reg_write(REG_TABLE + 32'(ecc_lid), 32'h2517_0913);
    reg_read(REG_TABLE + 32'(ecc_lid), raw);
    expect_read(REG_ERRORS + 32'd8, 32'(uncorrected + 3), "ecc_double_detected");
    count_error(ERR_ECC_UNCORRECTED, 1);
    reg_write(REG_TABLE + 32'(ecc_lid), 32'h2517_0913);
    table_double_error[ecc_lid / 4] = 0;
    expect_read(REG_TABLE + 32'(ecc_lid), 32'h2517_0913, "ecc_single_corrected");
    expect_read(REG_ERRORS + 32'd4, 32'(corrected + 3), "ecc_single_corrected");
    expect_read(REG_ERRORS + 32'd8, 32'(uncorrected + 3), "ecc_single_corrected");

    // counters written and read while they count
    reg_read(count_address(0, 0), first);
    tx_packets_on(1, 1, 1, 300);
    for (int i = 0; i < 300; i++)
      void'(rx_packet(0, 1, 1));
    wait_cycles(150);
    list.delete();
    list.push_back('{0, count_address(0, 0), 3'd2, 32'h0, 2'b10, 3'd0});
    list.push_back('{1, count_address(0, 0), 3'd2, 32'd1000, 2'b10, 3'd0});
    list.push_back('{0, count_address(1, 2), 3'd2, 32'h0, 2'b10, 3'd0});
    list.push_back('{1, count_address(1, 2), 3'd2, 32'd5000, 2'b10, 3'd0});
    ahb_transfers(list, results, errors);
    wait_quiet(2000, "drain");

    // Each read sees the events before its address phase. The write behind it has
    // its address phase right after the read's wait state and keeps the events from
    // there on, so the events of the read's address-phase cycle and of its wait
    // state, one at most in each, are in neither figure.
    reg_read(count_address(0, 0), final_value);
    check((results[0] - first) + (final_value - 32'd1000) inside {[32'd298 : 32'd300]}, "counter_write_while_counting",
          $sformatf("rx packets: %0d first, %0d read, 1000 written, %0d after, 300 events", first, results[0], final_value));
    reg_read(count_address(1, 2), final_value);
    check(results[2] + (final_value - 32'd5000) inside {[32'd298 : 32'd300]}, "counter_write_while_counting",
          $sformatf("tx packets: %0d read, 5000 written, %0d after, 300 events", results[2], final_value));

    // Full-word writes of the VL15 rx blocks counter every cycle while VL15 packets
    // leave. A write touches only its own counter, so the tx packets counter of the
    // same queue keeps every event and the written counter ends at the last value.
    begin
      logic [31:0] tx_before;
      longint sent_before;
      longint sent_during;
      reg_read(count_address(VL15_INDEX, 2), tx_before);
      sent_before = tx_packets[VL15_INDEX];
      tx_packets_on(VL15_INDEX, 1, 1, 40);
      wait_cycles(30);
      list.delete();
      for (int i = 0; i < 64; i++)
        list.push_back('{1, count_address(VL15_INDEX, 1), 3'd2, 32'h0F00_0000 + 32'(i), 2'b10, 3'd0});
      sent_during = tx_packets[VL15_INDEX];
      ahb_transfers(list, results, errors);
      sent_during = tx_packets[VL15_INDEX] - sent_during;
      wait_quiet(2000, "drain");
      check(sent_during > 0, "counter_write_while_counting", "no VL15 packet left during the counter writes");
      expect_read(count_address(VL15_INDEX, 1), 32'h0F00_003F, "counter_write_while_counting");
      expect_read(count_address(VL15_INDEX, 2), tx_before + 32'(tx_packets[VL15_INDEX] - sent_before),
                  "counter_write_while_counting");
    end
    sync_counter_model();

    // map write against lookups of the same row
    port = int'(table_shadow[lid_pool[0]][5:0]);
    sl = 5;
    old_ovl = map_shadow[port][sl];
    new_ovl = 4'((int'(old_ovl) + 1) % NUM_VLS);
    for (int i = 0; i < 240; i++) begin
      p = make_packet(4'(random_data_vl()), 4'(sl), 16'(lid_pool[0]), random_pktlen(1, 1));
      p.ovl_either = 1;
      p.ovl_other = int'(new_ovl);
      rx_send_q.push_back(p);
      watched.push_back(p);
    end
    wait_cycles(120);
    value = '0;
    for (int s = 0; s < 8; s++)
      value[4 * s +: 4] = (s == sl) ? new_ovl : map_shadow[port][s];
    reg_write(REG_MAP + 32'(8 * port), value);
    write_edge = cycle;
    map_shadow[port][sl] = new_ovl;
    wait_quiet(2000, "drain");
    begin
      bit switched = 0;
      foreach (watched[i]) begin
        if (watched[i].exp_ovl == int'(new_ovl))
          switched = 1;
        check(!(switched && watched[i].exp_ovl == int'(old_ovl)), "map_same_row",
              $sformatf("packet %0d used the old map row after a newer packet used the new one", watched[i].id));
        if (watched[i].t_sop < write_edge - 12)
          check(watched[i].exp_ovl == int'(old_ovl), "map_same_row",
                $sformatf("packet %0d at %0d used the new row before the write at %0d", watched[i].id, watched[i].t_sop, write_edge));
        if (watched[i].t_sop > write_edge + 12)
          check(watched[i].exp_ovl == int'(new_ovl), "map_same_row",
                $sformatf("packet %0d at %0d used the old row after the write at %0d", watched[i].id, watched[i].t_sop, write_edge));
      end
    end

    // table reads against back-to-back lookups: two in a row complete under traffic
    // with no idle cycle, and more complete once the PCS leaves one idle cycle in eight
    for (int phase = 0; phase < 2; phase++) begin
      logic [31:0] expected;
      int reads = (phase == 0) ? 2 : 3;
      for (int i = 0; i < 400; i++) begin
        p = rx_packet(random_data_vl(), 1, 1);
        if (phase == 1 && i % 8 == 7)
          p.gap_before = 1;
      end
      wait_cycles(60);
      list.delete();
      for (int k = 0; k < reads; k++) begin
        int lid = lid_pool[8 * k + 4 * phase + 1];
        list.push_back('{0, REG_TABLE + 32'(lid - lid % 4), 3'd2, 32'h0, 2'b10, 3'd0});
      end
      if (phase == 1) begin
        list.push_back('{1, REG_TABLE + 32'(test_lid), 3'd2, 32'h0102_0304, 2'b10, 3'd0});
        list.push_back('{1, REG_TABLE + 32'(test_lid + 1), 3'd0, 32'h0000_0009, 2'b10, 3'd0});
        list.push_back('{0, REG_TABLE + 32'(test_lid), 3'd2, 32'h0, 2'b10, 3'd0});
      end
      ahb_transfers(list, results, errors);
      check(rx_send_q.size() > 0, "table_access_under_traffic",
            $sformatf("table accesses of phase %0d finished only after the traffic ended", phase));
      for (int k = 0; k < reads; k++) begin
        int lid = lid_pool[8 * k + 4 * phase + 1];
        for (int e = 0; e < 4; e++)
          expected[8 * e +: 8] = table_shadow[lid - lid % 4 + e];
        check(results[k] == expected, "table_access_under_traffic",
              $sformatf("table read %0d under traffic %h expected %h", k, results[k], expected));
      end
      if (phase == 1) begin
        check(results[reads + 2] == 32'h0102_0904, "table_access_under_traffic",
              $sformatf("table write read back %h", results[reads + 2]));
        table_shadow[test_lid] = 8'h04;
        table_shadow[test_lid + 1] = 8'h09;
        table_shadow[test_lid + 2] = 8'h02;
        table_shadow[test_lid + 3] = 8'h01;
      end
      wait_quiet(2000, "drain");
    end
    check_counters("counters");

    // table and map closed to software during memory BIST
    test_mbist = 1;
    wait_cycles(4);
    expect_error(0, REG_TABLE, 3'd2, "mbist_table_error");
    expect_error(1, REG_TABLE + 32'd4, 3'd2, "mbist_table_error");
    expect_error(0, REG_MAP, 3'd2, "mbist_table_error");
    expect_error(1, REG_MAP, 3'd2, "mbist_table_error");
    expect_read(REG_ID, {16'h5350, 4'd0, 4'(NUM_VLS), 8'd1}, "mbist_table_error");
    expect_read(REG_STATUS, 32'h0, "mbist_table_error", 32'h0001_0000);
    test_mbist = 0;
  endtask

  // ---------------------------------------------------------------
  // each reset alone in mid-traffic, and an access in the first cycle after it

  task automatic background_traffic(input int rx_count, input int tx_count);
    for (int i = 0; i < rx_count; i++)
      void'(rx_packet(random_data_vl(), 1, 6));
    for (int i = 0; i < tx_count; i++)
      tx_packets_on(random_data_vl(), 1, 6, 1);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    swp_packet p;
    logic [31:0] table_word;
    int lid;
    require("reset_outputs_quiet");
    require("reset_first_access");
    require("reset_table_kept");
    require("link_init_after_reset");
    require("partner_no_overrun");
    require("tx_credit_no_overrun");
    require("tap_idcode_after_reset");
    require("rx_data");
    require("tx_data");
    require("xbar_push_after_init");
    cycle_limit = 16000;
    bring_up();
    for (int v = 0; v < NUM_VLS; v++)
      partner_capacity[v] = 70;
    partner_drain_period = 2;
    background_traffic(500, 500);
    wait_cycles(700 + int'($urandom_range(40)));

    // fabric reset alone, with the partner still holding old credits
    lid = lid_pool[3] - lid_pool[3] % 4;
    for (int e = 0; e < 4; e++)
      table_word[8 * e +: 8] = table_shadow[lid + e];
    @(posedge clk);
    in_reset = 1;
    rst_n <= 0;
    @(posedge clk);
    u_xbar.flush();
    rx_send_q.delete();
    clear_counter_model();
    for (int q = 0; q < NUM_QUEUES; q++)
      tx_source_q[q].clear();
    u_pcs.tx_current = null;
    for (int v = 0; v < NUM_VLS; v++)
      u_pcs.request_fc(v, u_pcs.partner_fccl(v) + 12'd66, cycle + 2, 1);

    // transfers offered while rst_n is low are ignored
    fork
      reg_write(REG_DEFAULT_PORT, 32'h15);
      begin
        p = make_packet(4'd0, 4'd0, 16'(random_lid()), random_pktlen(2, 2));
        p.ignore_credits = 1;
        rx_send_q.push_back(p);
        wait_cycles(3);
        force_txreq = 1;
        force_txreq_vl = 4'd1;
        wait_cycles(1);
        force_rxgnt = 1;
        force_rxgnt_vl = 4'd0;
        force_rxgnt_tag = 3'd0;
      end
    join
    wait_cycles(6);

    // R is the first edge that samples rst_n high. Transfers seen at R are still in
    // reset and ignored; the logic serves inputs from R+2, where the link and the
    // crossbar port are still closed.
    @(negedge clk);
    p = make_packet(4'd1, 4'd0, 16'(random_lid()), random_pktlen(1, 1));
    p.ignore_credits = 1;
    rx_send_q.push_back(p);
    force_txreq = 1;
    force_txreq_vl = 4'd2;
    force_rxgnt = 1;
    force_rxgnt_vl = 4'd1;
    force_rxgnt_tag = '0;
    u_pcs.request_fc(0, 12'd2000, cycle + 1, 1);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n <= 1;
    fork
      begin
        ahb_transfer_t first_access[$];
        logic [31:0] ignored[$];
        bit responses[$];
        first_access.push_back('{1, REG_DEFAULT_PORT, 3'd2, 32'h2A, 2'b10, 3'd0});
        first_access.push_back('{0, REG_DEFAULT_PORT, 3'd2, 32'h0, 2'b00, 3'd0});
        first_access.push_back('{1, REG_HP_LIMIT, 3'd2, 32'h33, 2'b10, 3'd0});
        ahb_transfers(first_access, ignored, responses);
      end
      begin
        @(negedge clk);
        in_reset = 0;
        @(posedge clk);
        @(negedge clk);
        p = make_packet(4'd2, 4'd0, 16'(random_lid()), random_pktlen(1, 1));
        p.ignore_credits = 1;
        rx_send_q.push_back(p);
        force_txreq = 1;
        force_txreq_vl = 4'd3;
        force_rxgnt = 1;
        force_rxgnt_vl = 4'd2;
        force_rxgnt_tag = '0;
        u_pcs.request_fc(1, 12'd2000, cycle + 1, 1);
        wait_cycles(2);
        check(pcs_link_retrain && xbar_init_req, "link_init_after_reset",
              $sformatf("after rst_n: retrain %0b, crossbar init request %0b", pcs_link_retrain, xbar_init_req));
      end
    join
    expect_read(REG_DEFAULT_PORT, 32'h0, "reset_first_access");
    expect_read(REG_HP_LIMIT, 32'h33, "reset_first_access");
    reg_write(REG_HP_LIMIT, 32'd255);
    reset_shadows();
    reset_arbitration_model();
    for (int q = 0; q < NUM_QUEUES; q++)
      check(rx_expect_q[q].size() == 0, "reset_first_access", "packet sent in reset or just after it was accepted");
    expect_read(REG_TABLE + 32'(lid), table_word, "reset_table_kept");

    // the link and the crossbar initialize again, then traffic resumes
    begin
      int waited = 0;
      while (!(link_open && cycle - link_open_since > 16) && waited < 600) begin
        @(posedge clk);
        waited++;
      end
      check(link_open, "link_init_after_reset", "link not open again after the fabric reset");
      check(!pcs_link_retrain && !xbar_init_req, "link_init_after_reset", "initialization did not finish");
    end
    reg_write(REG_DEFAULT_PORT, 32'(default_port));
    tx_packets_on(0, 1, 6, 100);
    configure_layout(LAYOUT_EVEN);
    background_traffic(300, 300);
    wait_cycles(400);

    // test reset alone, in mid-traffic; IDCODE from the first TCK after it
    @(negedge test_tck);
    test_trst_n = 0;
    repeat (3) u_tap.clock(1, 1, value[0]);
    @(negedge test_tck);
    test_trst_n = 1;

    // the TAP leaves reset two TCK edges later, through its synchronizer
    begin
      logic [63:0] captured;
      repeat (2) u_tap.clock(1, 0, value[0]);
      u_tap.idle(1);
      u_tap.shift_dr(64'hFFFF_FFFF, 32, captured);
      check(captured[31:0] == IDCODE, "tap_idcode_after_reset", $sformatf("IDCODE %h after test reset", captured[31:0]));
    end
    wait_quiet(4000, "drain");

    // a descriptor pushed in the cycle in which xbar_init_ack falls, and one a cycle later
    push_after_init(0);
    push_after_init(1);
    check_counters("counters");
  endtask

  // Fabric reset with one VL1 descriptor waiting in the crossbar, which pushes it
  // in the cycle offset cycles after the one in which xbar_init_ack falls. The
  // tile must queue it, grant it once open, and return its credit.
  task automatic push_after_init(input int offset);
    swp_packet p;
    int waited;
    init_push_offset = offset;
    tx_push_enable = 0;
    p = make_tx_packet(1, 1);
    tx_source_q[1].push(p);
    apply_reset();
    reset_shadows();
    reset_arbitration_model();
    clear_counter_model();
    tx_push_enable = 1;
    waited = 0;
    while (p.t_push < 0 && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    check(p.t_push >= 0 && u_xbar.ack_low_edge >= 0 && p.t_push == u_xbar.ack_low_edge + offset, "xbar_push_after_init",
          $sformatf("descriptor pushed at %0d, xbar_init_ack low at %0d, offset %0d", p.t_push, u_xbar.ack_low_edge,
          offset));
    waited = 0;
    while (p.t_deliver < 0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(2);
    check(p.t_deliver >= 0 && u_xbar.tx_credit[1] == TX_QUEUE_DEPTH && link_open, "xbar_push_after_init",
          $sformatf("VL1 descriptor pushed %0d cycles after xbar_init_ack fell: %s, crossbar holds %0d of %0d credits, link open %0b",
          offset, (p.t_deliver >= 0) ? "granted" : "never granted", u_xbar.tx_credit[1], TX_QUEUE_DEPTH, link_open));

    // a lost descriptor would hold the crossbar's credit and stall every later drain
    if (p.t_deliver < 0) begin
      tx_tile_q[1].clear();
      u_xbar.tx_credit[1] = TX_QUEUE_DEPTH;
    end
    init_push_offset = 0;
    wait_quiet(1000, "drain");
  endtask

  // ---------------------------------------------------------------
  // memory BIST through the TAP

  task automatic run_mbist();
    logic [63:0] captured;
    int polls;
    require("tap_idcode");
    require("tap_bypass");
    require("tap_pause");
    require("tap_test_mode");
    require("mbist_busy");
    require("tap_mbist_control");
    require("mbist_done");
    require("mbist_pass");
    require("mbist_table_error");
    require("mbist_closed_after");
    require("mbist_traffic_after");
    require("mbist_mode_latency");
    cycle_limit = 90000;
    test_mbist = 1;
    apply_reset();
    repeat (2) @(posedge test_tck);
    test_trst_n = 1;
    u_tap.reset_state();
    u_tap.read_idcode("tap_idcode");

    // shifts through Pause-DR and Pause-IR, and an Update-IR straight after Capture-IR,
    // which loads the captured IDCODE instruction
    u_tap.shift_paused(0, 64'hFFFF_FFFF, 32, 13, captured);
    check(captured[31:0] == IDCODE, "tap_pause", $sformatf("IDCODE through Pause-DR %h", captured[31:0]));
    u_tap.shift_paused(1, 64'(TAP_BYPASS), TAP_IR_LENGTH, TAP_IR_LENGTH, captured);
    check(captured[1:0] == 2'b01, "tap_pause", $sformatf("IR through Pause-IR captured %b", captured[TAP_IR_LENGTH-1:0]));
    u_tap.shift_dr(64'h0000_0000_0000_05A, 9, captured);
    check(captured[0] == 1'b0 && captured[8:1] == 8'h5A, "tap_pause", $sformatf("bypass after Pause-IR returned %b",
          captured[8:0]));
    u_tap.shift_paused(1, 64'd0, 0, 0, captured);
    u_tap.shift_paused(0, 64'd0, 0, 0, captured);
    u_tap.read_idcode("tap_pause");

    // in scan test mode the test reset reaches the TAP directly
    test_mode = 1;
    test_trst_n = 0;
    repeat (2) @(posedge test_tck);
    test_trst_n = 1;
    u_tap.reset_state();
    u_tap.read_idcode("tap_test_mode");
    test_mode = 0;
    u_tap.reset_state();

    u_tap.instruction(TAP_BYPASS);
    u_tap.shift_dr(64'h0000_0000_0000_0A5, 9, captured);
    check(captured[0] == 1'b0 && captured[8:1] == 8'hA5, "tap_bypass", $sformatf("bypass returned %b", captured[8:0]));
    u_tap.instruction(TAP_IDCODE);
    u_tap.read_idcode("tap_idcode");

    expect_error(0, REG_TABLE + 32'h10, 3'd2, "mbist_table_error");
    expect_error(1, REG_MAP + 32'h8, 3'd2, "mbist_table_error");

    u_tap.instruction(TAP_MBIST_STATUS);
    u_tap.shift_dr(64'd0, MBIST_STATUS_BITS, captured);
    check(captured[MBIST_STATUS_BITS-1:0] == '0, "mbist_busy", $sformatf("status %b before the start",
          captured[MBIST_STATUS_BITS-1:0]));
    u_tap.instruction(TAP_MBIST_CONTROL);
    u_tap.shift_dr(64'd1, 1, captured);
    check(captured[0] == 1'b0, "tap_mbist_control", "MBIST_CTRL captured a start level of 1 before the start");
    u_tap.instruction(TAP_MBIST_STATUS);
    polls = 0;
    do begin
      u_tap.idle(50);
      u_tap.shift_dr(64'd0, MBIST_STATUS_BITS, captured);
      if (polls == 0)
        check(captured[1:0] == 2'b10 && captured[MBIST_STATUS_BITS-1:2] == '0, "mbist_busy",
              $sformatf("status %b a microsecond after the start, expected busy and not done",
              captured[MBIST_STATUS_BITS-1:0]));
      polls++;
    end while (!captured[0] && polls < 80);
    check(captured[0] && !captured[1], "mbist_done", $sformatf("MBIST status %b after %0d polls, expected done and not busy",
          captured[1:0], polls));
    check(captured[MBIST_STATUS_BITS-1:2] == '0, "mbist_pass", $sformatf("MBIST fail flags %b", captured[MBIST_STATUS_BITS-1:2]));

    // the tile stays closed after BIST until the next fabric reset
    u_tap.instruction(TAP_MBIST_CONTROL);
    u_tap.shift_dr(64'd0, 1, captured);
    check(captured[0] == 1'b1, "tap_mbist_control", "MBIST_CTRL captured a start level of 0 while BIST was started");
    test_mbist = 0;
    link_force_down = 0;
    wait_cycles(200);
    begin
      logic [31:0] status;
      reg_read(REG_STATUS, status);
      check(!status[16], "mbist_closed_after", $sformatf("STATUS %h: tile open after BIST without a reset", status));
    end
    begin
      swp_packet p = make_packet(4'd0, 4'd0, 16'(random_lid()), random_pktlen(1, 1));
      p.ignore_credits = 1;
      rx_send_q.push_back(p);
    end
    tx_packets_on(0, 1, 1, 4);
    wait_cycles(100);
    check(u_xbar.reqs_seen == 0 && u_xbar.grants_seen == 0, "mbist_closed_after",
          $sformatf("%0d requests and %0d grants after BIST without a reset", u_xbar.reqs_seen, u_xbar.grants_seen));
    for (int q = 0; q < NUM_QUEUES; q++) begin
      tx_source_q[q].clear();
      rx_expect_q[q].clear();
    end
    rx_send_q.delete();

    // after a reset and a reload the tile forwards again
    bring_up(LAYOUT_EVEN);
    for (int i = 0; i < 40; i++)
      void'(rx_packet(random_data_vl(), 1, 4));
    tx_packets_on(1, 1, 4, 40);
    wait_quiet(3000, "drain");
    check(rx_delivered >= 40 && tx_sent >= 40, "mbist_traffic_after",
          $sformatf("%0d receive and %0d transmit packets after BIST and reset", rx_delivered, tx_sent));

    // test_mbist changes in cycle c and acts from edge c+2: the tile closes there, so
    // FCTBS is zero from edge c+3, and a table read seen at edge c+2 gets ERROR while
    // one seen at edge c+1 is served. A fall acts two edges late as well.
    begin
      logic [31:0] value;
      bit error;
      bit [3:0] fctbs_live;
      check(pcs_fc_tx_fctbs != '0, "mbist_mode_latency", "FCTBS is zero before test_mbist rises");
      @(negedge clk);
      test_mbist = 1;
      fork
        for (int edge_index = 0; edge_index < 4; edge_index++) begin
          @(negedge clk);
          fctbs_live[edge_index] = pcs_fc_tx_fctbs != '0;
        end
        begin
          @(posedge clk);
          ahb_single(0, REG_TABLE + 32'h10, 3'd2, '0, value, error);
        end
      join
      check(!error, "mbist_mode_latency", "table read seen one edge after test_mbist rose got ERROR");
      check(fctbs_live == 4'b0111, "mbist_mode_latency", $sformatf("FCTBS nonzero after edges c+3 to c: %b, expected 0111",
            fctbs_live));

      test_mbist = 0;
      wait_cycles(8);
      @(negedge clk);
      test_mbist = 1;
      repeat (2) @(posedge clk);
      ahb_single(0, REG_TABLE + 32'h10, 3'd2, '0, value, error);
      check(error, "mbist_mode_latency", "table read seen two edges after test_mbist rose was served");

      wait_cycles(8);
      @(negedge clk);
      test_mbist = 0;
      @(posedge clk);
      ahb_single(0, REG_TABLE + 32'h10, 3'd2, '0, value, error);
      check(error, "mbist_mode_latency", "table read seen one edge after test_mbist fell was served");

      test_mbist = 1;
      wait_cycles(8);
      @(negedge clk);
      test_mbist = 0;
      repeat (2) @(posedge clk);
      ahb_single(0, REG_TABLE + 32'h10, 3'd2, '0, value, error);
      check(!error, "mbist_mode_latency", "table read seen two edges after test_mbist fell got ERROR");
    end
  endtask

  // ---------------------------------------------------------------
  // memory BIST with a defective macro type

  // fail flags of every macro of one type, in MBIST_STAT order
  function automatic logic [NUM_MACROS-1:0] macros_of_type(string name);
    case (name)
      "fakeram_256x128": return {3'b000, 8'hFF};
      "fakeram7_2048x39": return {3'b011, 8'h00};
      "fakeregfile_64x64": return {3'b100, 8'h00};
      default: return '0;
    endcase
  endfunction

  // MBIST_STAT must be the selected instruction
  task automatic wait_mbist_done(output logic [MBIST_STATUS_BITS-1:0] status);
    logic [63:0] captured;
    int polls = 0;
    do begin
      u_tap.idle(50);
      u_tap.shift_dr(64'd0, MBIST_STATUS_BITS, captured);
      polls++;
      if (!captured[0])
        check(captured[MBIST_STATUS_BITS-1:2] == '0, "mbist_fail_before_done",
              $sformatf("MBIST status %b, fail flags before done", captured[MBIST_STATUS_BITS-1:0]));
    end while (!captured[0] && polls < 80);
    status = captured[MBIST_STATUS_BITS-1:0];
    check(status[1:0] == 2'b01, "mbist_done", $sformatf("MBIST status %b after %0d polls, expected done and not busy",
          status[1:0], polls));
  endtask

  // The models hold one read bit of every macro of the type named by +macro_defect
  // until +macro_defect_end_ns. A fabric reset then starts a second run, since the
  // start level stays high, and that run must pass.
  task automatic run_mbist_defect();
    logic [63:0] captured;
    logic [MBIST_STATUS_BITS-1:0] status;
    logic [NUM_MACROS-1:0] defective;
    string defect_name;
    real defect_end_ns;
    require("mbist_done");
    require("mbist_fail");
    require("mbist_fail_held");
    require("mbist_reset_clears");
    require("mbist_pass");
    require("mbist_fail_before_done");
    require("mbist_stop_clears");
    cycle_limit = 100000;
    if (!$value$plusargs("macro_defect=%s", defect_name) || !$value$plusargs("macro_defect_end_ns=%f", defect_end_ns)) begin
      fail("run", "mbist_defect needs +macro_defect=TYPE and +macro_defect_end_ns=TIME");
      return;
    end
    defective = macros_of_type(defect_name);
    check(defective != '0, "run", $sformatf("no macro of type %s", defect_name));

    test_mbist = 1;
    apply_reset();
    repeat (2) @(posedge test_tck);
    test_trst_n = 1;
    u_tap.reset_state();
    u_tap.instruction(TAP_MBIST_CONTROL);
    u_tap.shift_dr(64'd1, 1, captured);
    u_tap.instruction(TAP_MBIST_STATUS);

    // exactly the defective macros fail
    wait_mbist_done(status);
    check(status[MBIST_STATUS_BITS-1:2] == defective, "mbist_fail",
          $sformatf("MBIST fail flags %b with %s defective, expected %b", status[MBIST_STATUS_BITS-1:2], defect_name,
          defective));
    check($realtime < defect_end_ns, "mbist_fail", $sformatf("defect ended at %0.0f ns, before the run was read at %0.0f ns",
          defect_end_ns, $realtime));

    // done and fail flags hold while the start level is high
    u_tap.idle(50);
    u_tap.shift_dr(64'd0, MBIST_STATUS_BITS, captured);
    check(captured[MBIST_STATUS_BITS-1:0] == status, "mbist_fail_held",
          $sformatf("MBIST status %b, then %b with the start level still high", status,
          captured[MBIST_STATUS_BITS-1:0]));

    // rst_n with the start level high, once the defect has gone
    if ($realtime < defect_end_ns)
      #(defect_end_ns - $realtime);
    apply_reset();

    // the TAP's copy of done falls through its synchronizer
    u_tap.idle(4);
    u_tap.shift_dr(64'd0, MBIST_STATUS_BITS, captured);
    check(captured[1:0] == 2'b10 && captured[MBIST_STATUS_BITS-1:2] == '0, "mbist_reset_clears",
          $sformatf("MBIST status %b after rst_n, expected busy, not done, and no fail flag",
          captured[MBIST_STATUS_BITS-1:0]));
    wait_mbist_done(status);
    check(status[MBIST_STATUS_BITS-1:2] == '0, "mbist_pass", $sformatf("MBIST fail flags %b in the run after rst_n",
          status[MBIST_STATUS_BITS-1:2]));

    // the start level falls and the engine is idle again
    u_tap.instruction(TAP_MBIST_CONTROL);
    u_tap.shift_dr(64'd0, 1, captured);
    u_tap.instruction(TAP_MBIST_STATUS);
    u_tap.shift_dr(64'd0, MBIST_STATUS_BITS, captured);
    check(captured[MBIST_STATUS_BITS-1:0] == '0, "mbist_stop_clears",
          $sformatf("MBIST status %b after the start level fell", captured[MBIST_STATUS_BITS-1:0]));
    test_mbist = 0;
  endtask

  // ---------------------------------------------------------------
  // receive stress

  // Bad VCRC at every position of the VL0 ring of the reset layout, with packets parked
  // for a tag at the ring's start. The four largest packets leave the tail 264 positions
  // in, so the first sweep stops sixteen positions before the wrap. The sixteen requests
  // that follow take every tag while grants are held, and the rest wait from position 0.
  task automatic run_ring_sweep();
    int parked = 40;
    swp_packet p;
    int positions = 2 * region_rows(0);
    int first_sweep = positions - RX_TAGS - 4 * MAX_PACKET_BLOCKS;
    for (int i = 0; i < first_sweep; i++) begin
      p = rx_packet(0, 1, 1);
      corrupt_payload(p);
    end
    wait_quiet(3000, "drain");

    rx_grant_enable = 0;
    for (int i = 0; i < RX_TAGS + parked; i++) begin
      p = rx_packet(0, 1, 1);
      corrupt_payload(p);
    end
    wait_quiet_send(1000);
    wait_cycles(60);
    check(u_xbar.outstanding_count(0) == RX_TAGS && rx_expect_q[0].size() == parked, "rx_tag_limit",
          $sformatf("grants held: VL 0 has %0d requests outstanding and %0d packets not requested, expected %0d and %0d",
          u_xbar.outstanding_count(0), rx_expect_q[0].size(), RX_TAGS, parked));
    rx_grant_enable = 1;
    wait_quiet(3000, "drain");

    for (int i = 0; i < positions - first_sweep - RX_TAGS - parked; i++) begin
      p = rx_packet(0, 1, 1);
      corrupt_payload(p);
    end
    wait_quiet(3000, "drain");
  endtask

  // Every tag of every data VL in use, granted tag by tag from the highest VL down, so that
  // each grant meets waiting requests of the same tag on the lower VLs. The longer first
  // packets keep the reader busy, so the later grants wait in the tile.
  task automatic run_tag_grants();
    swp_packet held[NUM_VLS][RX_TAGS];
    bit requested;
    bit delivered;
    int waited = 0;
    rx_grant_mode = 2;
    for (int k = 0; k < RX_TAGS; k++)
      for (int v = 0; v < NUM_VLS; v++)
        held[v][k] = rx_packet(v, (k == 0) ? 4 : 1, (k == 0) ? 4 : 1);
    do begin
      @(posedge clk);
      waited++;
      requested = 1;
      for (int v = 0; v < NUM_VLS; v++)
        for (int k = 0; k < RX_TAGS; k++)
          if (held[v][k].t_req < 0)
            requested = 0;
    end while (!requested && waited < 400);
    check(requested, "rx_tag_grants", "sixteen packets on every data VL not all requested");
    for (int k = 0; k < RX_TAGS; k++) begin
      for (int v = NUM_VLS - 1; v >= 0; v--) begin
        rx_grant_cmd_vl.push_back(v);
        rx_grant_cmd_tag.push_back(held[v][k].tag);
      end
    end
    wait_quiet(1000, "drain");
    delivered = 1;
    for (int v = 0; v < NUM_VLS; v++)
      for (int k = 0; k < RX_TAGS; k++)
        if (held[v][k].t_first < 0)
          delivered = 0;
    check(delivered, "rx_tag_grants", "a granted packet never left");
    rx_grant_cmd_vl.delete();
    rx_grant_cmd_tag.delete();
    rx_grant_mode = 0;
  endtask

  // VL15 packets arriving while waiting VL0 packets are requested as tags free up.
  // A VL15 packet whose lookup ends in the cycle of such a request has to wait, and
  // the VL15 packets behind it wait too, so that requests alternate between the two
  // VLs. Three rounds move the VL15 ring on by seven blocks each, so that the
  // waiting packets end at different places in the ring. Every request must carry
  // its own packet's length.
  task automatic run_vl15_behind_walk();
    int waiting = 24;
    swp_packet vl15_packets[$];
    bit delivered;
    for (int round = 0; round < 3; round++) begin
      rx_grant_enable = 0;
      for (int i = 0; i < RX_TAGS + waiting; i++)
        void'(rx_packet(0, 1, 1));
      wait_quiet_send(1000);
      wait_cycles(40);
      rx_grant_enable = 1;
      wait_cycles(2 * round);
      for (int i = 0; i < region_credit(VL15_INDEX); i++)
        vl15_packets.push_back(rx_packet(15, 1, 1));
      wait_quiet(2000, "drain");
    end
    delivered = 1;
    foreach (vl15_packets[i])
      if (vl15_packets[i].t_first < 0)
        delivered = 0;
    check(delivered, "rx_vl15_behind_walk", "a VL15 packet sent behind waiting VL0 packets never left");
  endtask

  task automatic run_rxstress();
    swp_packet p;
    swp_packet first;
    swp_packet second;
    longint start;
    longint blocks_start;
    real rate;
    require("rx_back_to_back");
    require("rx_grant_order");
    require("rx_full_credit_use");
    require("rx_one_vl_rate");
    require("region_pending_busy");
    require("region_pending_timing");
    require("region_pending_clear");
    require("region_fccl_hold");
    require("rx_idle_credit");
    require("rx_no_drop_within_credit");
    require("rx_data");
    require("rx_bad");
    require("rx_tag_limit");
    require("rx_tag_grants");
    require("rx_vl15_behind_walk");
    cycle_limit = 30000;
    bring_up(LAYOUT_RESET);

    // the reset layout: VL0 advertises all its rows but the spare one, the empty VLs nothing
    wait_cycles(40);
    for (int v = 0; v < NUM_VLS; v++)
      check_idle_credit(v, "rx_idle_credit");
    for (int i = 0; i < 4; i++)
      rx_send_q.push_back(make_packet(4'd0, 4'($urandom), 16'(random_lid()), pktlen_for_blocks(MAX_PACKET_BLOCKS)));
    wait_quiet(2000, "drain");
    run_ring_sweep();
    configure_layout(LAYOUT_EVEN);
    wait_cycles(40);
    for (int v = 0; v < NUM_VLS; v++)
      check_idle_credit(v, "rx_idle_credit");

    // random VL interleave at full load both ways, grants in random order
    rx_grant_mode = 1;
    for (int i = 0; i < 700; i++)
      void'(rx_packet(($urandom_range(29) == 0) ? 15 : random_data_vl(), 1, 8));
    for (int i = 0; i < 700; i++)
      tx_packets_on(random_data_vl(), 1, 8, 1);
    wait_quiet(6000, "drain");
    rx_grant_mode = 0;

    // one VL of one-block packets through the full request-to-grant loop
    for (int i = 0; i < 1400; i++)
      void'(rx_packet(1, 1, 1));
    wait_cycles(300);
    start = cycle;
    blocks_start = rx_blocks_out;
    wait_cycles(1000);
    rate = real'(rx_blocks_out - blocks_start) / real'(cycle - start);
    $display("one-VL one-block receive rate %0.3f blocks a cycle, %0.1f Gb/s", rate, 512.0 * rate / period_ns);
    check(512.0 * rate / period_ns >= 460.0, "rx_one_vl_rate",
          $sformatf("one VL of one-block packets leaves at %0.3f blocks a cycle", rate));
    wait_quiet(3000, "drain");

    // alternating VLs, one toward a blocked output: no loss and every credit used
    partner_per_vl = 1;
    rx_vl_blocked[NUM_VLS - 2] = 1;
    for (int i = 0; i < 2 * region_rows(NUM_VLS - 2); i++) begin
      void'(rx_packet(NUM_VLS - 2, 1, 1));
      void'(rx_packet(NUM_VLS - 1, 1, 1));
    end
    wait_partner_stall(2000);
    begin
      int stored = u_xbar.outstanding_count(NUM_VLS - 2) + rx_expect_q[NUM_VLS - 2].size();
      check(u_pcs.credit_left(NUM_VLS - 2) == 0 && stored >= region_credit(NUM_VLS - 2) &&
            stored <= 2 * region_rows(NUM_VLS - 2) - 2, "rx_full_credit_use",
            $sformatf("VL %0d: %0d credits left, %0d packets stored, %0d rows", NUM_VLS - 2, u_pcs.credit_left(NUM_VLS - 2),
            stored, region_rows(NUM_VLS - 2)));
    end
    rx_send_q.delete();
    rx_vl_blocked[NUM_VLS - 2] = 0;
    wait_quiet(3000, "drain");

    // the whole buffer in one-block packets toward blocked outputs, then drained;
    // VL15 takes the seven packets that fit in any case
    rx_grant_enable = 0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      int count = (q == VL15_INDEX) ? region_credit(q) : 2 * region_rows(q);
      for (int i = 0; i < count; i++)
        rx_send_q.push_back(make_packet(vl_of_queue(q), 4'($urandom), 16'(random_lid()), random_pktlen(1, 1)));
    end
    rx_send_q.shuffle();
    wait_partner_stall(3000);
    for (int v = 0; v < NUM_VLS; v++)
      check(u_pcs.credit_left(v) == 0 && u_xbar.outstanding_count(v) + rx_expect_q[v].size() >= region_credit(v) &&
            u_xbar.outstanding_count(v) + rx_expect_q[v].size() <= 2 * region_rows(v) - 2,
            "rx_full_credit_use", $sformatf("full buffer: VL %0d has %0d credits left, %0d packets stored, %0d rows",
            v, u_pcs.credit_left(v), u_xbar.outstanding_count(v) + rx_expect_q[v].size(), region_rows(v)));
    rx_send_q.delete();
    rx_grant_enable = 1;
    wait_quiet(3000, "drain");
    partner_per_vl = 0;
    run_vl15_behind_walk();
    run_tag_grants();

    // grants out of request order, one input VL toward two outputs
    rx_grant_mode = 2;
    for (int k = 0; k < 3; k++) begin
      first = rx_packet(0, 1, 3);
      second = rx_packet(0, 2, 4);
      if (k == 2) begin
        second.dlid = first.dlid;
        second.sl = 4'(int'(first.sl) + 1);
        rebuild(second);
        set_vcrc(second);
        bytes_to_blocks(second);
      end
      begin
        int waited = 0;
        while (second.t_req < 0 && waited < 200) begin
          @(posedge clk);
          waited++;
        end
      end
      wait_cycles(10);
      rx_grant_cmd_vl.push_back(0);
      rx_grant_cmd_tag.push_back(second.tag);
      wait_cycles(k * 3);
      rx_grant_cmd_vl.push_back(0);
      rx_grant_cmd_tag.push_back(first.tag);
      wait_cycles(40);
      check(second.t_first >= 0 && first.t_first > second.t_first, "rx_grant_order",
            $sformatf("packets %0d and %0d left at %0d and %0d", second.id, first.id, second.t_first, first.t_first));
    end
    rx_grant_mode = 0;
    wait_quiet(1000, "drain");

    run_region_changes();
    check_counters("counters");
  endtask

  // a range change, with FCCL held for as long as STATUS shows it pending
  // A REGION write followed by STATUS reads back to back, after gap idle cycles.
  // A read takes its value in its first data-phase cycle, which falls delay[k]
  // cycles after the write's data phase: 1, 3, 5 and 7 without a gap and 2, 4, 6
  // and 8 with one. Returns the pending bits that those reads saw and the edge
  // that ended the write's data phase.
  task automatic write_region_then_status(input int q, input int first_row, input int last_row, input int gap,
                                          output logic [NUM_QUEUES-1:0] seen[4], output int delay[4],
                                          output longint write_edge);
    ahb_transfer_t list[$];
    logic [31:0] results[$];
    bit errors[$];
    list.push_back('{1, region_address(q), 3'd2, {16'd0, 8'(last_row), 8'(first_row)}, 2'b10, 3'd0});
    for (int k = 0; k < gap; k++)
      list.push_back('{0, REG_STATUS, 3'd2, 32'h0, 2'b00, 3'd0});
    for (int k = 0; k < 4; k++) begin
      list.push_back('{0, REG_STATUS, 3'd2, 32'h0, 2'b10, 3'd0});
      delay[k] = gap + 1 + k * (AHB_READ_WAITS + 1);
    end
    ahb_transfers(list, results, errors);
    write_edge = cycle - (delay[3] + AHB_READ_WAITS);
    for (int k = 0; k < 4; k++)
      seen[k] = results[gap + k + 1][NUM_QUEUES-1:0];
    foreach (errors[i])
      check(!errors[i], "ahb_okay", $sformatf("REGION write and STATUS reads: transfer %0d answered ERROR", i));
    region_first[q] = first_row;
    region_last[q] = last_row;
    expect_read(region_address(q), {16'd0, 8'(last_row), 8'(first_row)}, "reg_read_write");
  endtask

  // a write of the range in force never shows as pending
  task automatic rewrite_region(input int q);
    logic [NUM_QUEUES-1:0] seen[4];
    int delay[4];
    longint write_edge;
    write_region_then_status(q, region_first[q], region_last[q], 0, seen, delay, write_edge);
    for (int k = 0; k < 4; k++)
      check(!seen[k][q], "region_pending_timing",
            $sformatf("VL %0d pending in a read %0d cycles after a write of the range in force", q, delay[k]));
  endtask

  // A range change. Its STATUS bit reads high from the fourth cycle after the
  // write's data phase and stays high until the range is in force; FCCL holds
  // for as long as it reads high, and from then on the partner holds no more
  // credit than the new range gives. Reads come two cycles apart, so a gap of 0
  // checks the third cycle and a gap of 1 the fourth.
  task automatic region_change(input int q, input int first_row, input int last_row, input bit expect_pending,
                               input int gap);
    logic [NUM_QUEUES-1:0] pending;
    logic [NUM_QUEUES-1:0] seen[4];
    int delay[4];
    longint write_edge;
    longint read_edge;
    int reference;
    int waited = 0;
    fccl_trace.delete();
    fccl_trace_edge.delete();
    region_watch_vl = q;
    region_watch = 1;
    write_region_then_status(q, first_row, last_row, gap, seen, delay, write_edge);
    read_edge = write_edge + delay[3];
    for (int k = 0; k < 4; k++) begin
      bit expected = (delay[k] >= PENDING_READ_DELAY);
      if (delay[k] == PENDING_READ_DELAY || (expected && expect_pending))
        check(seen[k][q], "region_pending_timing",
              $sformatf("VL %0d not pending in a read %0d cycles after the REGION write (data phase ended at %0d)", q,
              delay[k], write_edge));
      if (!expected)
        check(!seen[k][q], "region_pending_timing",
              $sformatf("VL %0d pending in a read %0d cycles after the REGION write (data phase ended at %0d), before the fourth",
              q, delay[k], write_edge));
    end
    if (expect_pending)
      check(seen[3][q], "region_pending_busy", $sformatf("range change of VL %0d applied while its rings hold data", q));
    pending = seen[3];
    while (pending[q] && waited < 3000) begin
      reference = -1;
      foreach (fccl_trace[i]) begin
        if (fccl_trace_edge[i] >= write_edge + 4 && fccl_trace_edge[i] <= read_edge - 3) begin
          if (reference < 0)
            reference = int'(fccl_trace[i]);
          check(int'(fccl_trace[i]) == reference, "region_fccl_hold",
                $sformatf("VL %0d FCCL moved from %0d to %0d at %0d while its range change was pending", q, reference,
                fccl_trace[i], fccl_trace_edge[i]));
        end
      end
      wait_cycles(8);
      waited += 8;
      read_pending(pending);
      // the edge that ended the read's first data-phase cycle
      read_edge = cycle - AHB_READ_WAITS;
    end
    region_watch = 0;
    check(!pending[q], "region_apply", $sformatf("VL %0d range change pending after %0d cycles", q, waited));

    // once clear it stays clear, and the credit fits the new range
    for (int k = 0; k < 12; k++) begin
      int advertised = credit_advertised(q);
      if (advertised >= 2048)
        advertised -= 4096;
      check(advertised <= region_credit(q), "region_pending_clear",
            $sformatf("VL %0d advertises %0d blocks at %0d, after its change to %0d rows read as applied", q, advertised,
            cycle, region_rows(q)));
      wait_cycles(4);
    end
    read_pending(pending);
    check(!pending[q], "region_pending_clear", $sformatf("VL %0d pending again after its change read as applied", q));
  endtask

  task automatic check_region_capacity(input int q);
    wait_cycles(120);
    check_idle_credit(q, "rx_idle_credit");
  endtask

  task automatic run_region_changes();
    check_region_capacity(2);
    rewrite_region(2);

    // VL1 gives up its lower rows while idle; the partner must spend the credit first
    fork
      region_change(1, 42, 55, 0, 1);
      begin
        wait_cycles(40);
        for (int i = 0; i < 80; i++)
          void'(rx_packet(1, 1, 1));
      end
    join
    wait_quiet(2000, "drain");
    check_region_capacity(1);

    // VL0 ring wrapped and holding data when it grows
    for (int i = 0; i < 40; i++)
      void'(rx_packet(0, 1, 1));
    wait_quiet(1000, "drain");
    rx_vl_blocked[0] = 1;
    for (int i = 0; i < 40; i++)
      void'(rx_packet(0, 1, 1));
    wait_cycles(120);
    fork
      region_change(0, 0, 41, 1, 0);
      begin
        wait_cycles(30);
        rx_vl_blocked[0] = 0;
        for (int i = 0; i < 60; i++)
          void'(rx_packet(0, 1, 2));
      end
    join
    wait_quiet(2000, "drain");
    check_region_capacity(0);

    // VL0 holding more than the new range when it shrinks, traffic still running
    rx_vl_blocked[0] = 1;
    for (int i = 0; i < 40; i++)
      void'(rx_packet(0, 1, 1));
    wait_cycles(120);
    fork
      region_change(0, 0, 13, 1, 1);
      begin
        wait_cycles(40);
        rx_vl_blocked[0] = 0;
        for (int i = 0; i < 60; i++)
          void'(rx_packet(0, 1, 2));
      end
    join
    wait_quiet(2000, "drain");
    check_region_capacity(0);

    // Idle VL2 moves to the rows VL0 gave up and back, with one packet sent a few cycles after
    // each write. One of the offsets puts its header in the input register in the cycle where
    // the move is taken, and the packet must still be stored.
    for (int k = 0; k < 12; k++) begin
      fork
        region_change(2, (k % 2 == 0) ? 14 : 56, (k % 2 == 0) ? 41 : 83, 0, 0);
        begin
          wait_cycles(k);
          void'(rx_packet(2, 1, 1));
        end
      join
      wait_quiet(1000, "drain");
    end
    check_region_capacity(2);
  endtask

  // ---------------------------------------------------------------
  // transmit stress

  task automatic run_txstress();
    longint start;
    longint blocks_start;
    real rate;
    longint counts[NUM_QUEUES];
    longint total;
    require("tx_pause_stop");
    require("tx_pause_drain");
    require("tx_no_gap");
    require("tx_pacing");
    require("partner_no_overrun");
    require("tx_granted_bound");
    require("tx_weights");
    require("tx_hp_limit");
    require("tx_vl15_first");
    require("tx_data");
    require("tx_high_entry");
    require("tx_high_rewrite");
    require("tx_entry_weights");
    cycle_limit = 56000;
    bring_up();

    // pause toggling with mixed packets
    pause_random = 1;
    for (int i = 0; i < 500; i++)
      tx_packets_on(random_data_vl(), 1, 20, 1);
    wait_quiet(8000, "drain");
    pause_random = 0;

    // pacing at half rate
    reg_write(REG_PACE, 32'd128);
    tx_packets_on(0, 1, 1, 700);
    tx_packets_on(1, 1, 1, 700);
    wait_cycles(200);
    start = cycle;
    blocks_start = u_xbar.tx_granted_total;
    wait_cycles(1200);
    rate = real'(u_xbar.tx_granted_total - blocks_start) / real'(cycle - start);
    check(rate > 0.497 && rate < 0.503, "tx_pacing", $sformatf("PACE 128 grants %0.4f blocks a cycle", rate));
    reg_write(REG_PACE, 32'd256);
    wait_quiet(3000, "drain");

    // the partner's real buffer against our FCTBS, with delivery delayed so that grants wait on data
    for (int v = 0; v < NUM_VLS; v++)
      partner_capacity[v] = 90;
    partner_drain_period = 2;
    tx_random_delay_max = 150;
    tx_random_delay_percent = 40;
    for (int i = 0; i < 12; i++)
      tx_packets_on(i % 2, 40, MAX_PACKET_BLOCKS, 1);
    for (int i = 0; i < 60; i++)
      tx_packets_on(2 + i % (NUM_VLS - 2), 1, 8, 1);
    for (int i = 0; i < 20; i++)
      tx_packets_on(VL15_INDEX, 1, VL15_MAX_BLOCKS, 1);
    wait_cycles(1500);
    pause_force = 1;
    wait_cycles(300);
    pause_force = 0;
    wait_quiet(12000, "drain");
    tx_random_delay_max = 0;
    partner_drain_period = 1;
    for (int v = 0; v < NUM_VLS; v++)
      partner_capacity[v] = 256;

    // Weights of the low-priority table, every VL backlogged. The crossbar pushes one
    // descriptor a cycle, so only packets longer than one block let the queues fill.
    for (int i = 0; i < ARB_ENTRIES; i++) begin
      int weight = (i < 4) ? 8 >> (i == 0 ? 0 : (i == 1 ? 1 : 2)) : 0;
      reg_write(REG_ARB_LOW + 32'(4 * i), {16'd0, 8'(weight), 4'd0, 4'(i % NUM_VLS)});
      arb_low_vl[i] = i % NUM_VLS;
      arb_low_weight[i] = weight;
    end
    tx_packets_on(0, ARB_PACKET_BLOCKS, ARB_PACKET_BLOCKS, 500);
    tx_packets_on(1, ARB_PACKET_BLOCKS, ARB_PACKET_BLOCKS, 300);
    tx_packets_on(2, ARB_PACKET_BLOCKS, ARB_PACKET_BLOCKS, 200);
    tx_packets_on(3, ARB_PACKET_BLOCKS, ARB_PACKET_BLOCKS, 200);
    wait_cycles(200);
    for (int q = 0; q < NUM_QUEUES; q++)
      counts[q] = u_xbar.grant_blocks_per_vl[q];
    wait_cycles(800);
    total = 0;
    for (int q = 0; q < 4; q++) begin
      counts[q] = u_xbar.grant_blocks_per_vl[q] - counts[q];
      total += counts[q];
    end
    for (int q = 0; q < 4; q++)
      check(total > 0 && real'(counts[q]) / real'(total) > low_share(q) - 0.03 &&
            real'(counts[q]) / real'(total) < low_share(q) + 0.03, "tx_weights",
            $sformatf("VL %0d got %0d of %0d blocks, model share %0.3f", q, counts[q], total, low_share(q)));
    wait_quiet(3000, "drain");

    // high-priority table with its limit
    run_hp_limit(0);
    run_hp_limit(1);
    run_hp_limit(255);
    for (int i = 0; i < ARB_ENTRIES; i++) begin
      reg_write(REG_ARB_HIGH + 32'(4 * i), 32'd0);
      reg_write(REG_ARB_LOW + 32'(4 * i), {16'd0, 8'd4, 4'd0, 4'(i % NUM_VLS)});
    end
    reset_arbitration_model();
    reg_write(REG_HP_LIMIT, 32'd255);
    run_high_entries();
    run_high_rewrite();
    run_entry_weights();

    // VL15 goes ahead of a backlogged data VL
    tx_packets_on(2, 1, 1, 200);
    wait_cycles(20);
    tx_packets_on(VL15_INDEX, 1, 1, 20);
    wait_quiet(3000, "drain");
    check_counters("counters");
  endtask

  // Each high-table entry alone, with one descriptor of its VL and then two. Its VL is
  // granted once a descriptor, and the entry is never taken for its VL once the queue is empty.
  task automatic run_high_entries();
    for (int i = 0; i < ARB_ENTRIES; i++) begin
      int v = i % NUM_VLS;
      longint granted_before = u_xbar.grant_blocks_per_vl[v];
      reg_write(REG_ARB_HIGH + 32'(4 * i), {16'd0, 8'd1, 4'd0, 4'(v)});
      tx_packets_on(v, 1, 1, 1);
      wait_cycles(30);
      tx_packets_on(v, 1, 1, 2);
      wait_cycles(30);
      check(u_xbar.grant_blocks_per_vl[v] == granted_before + 3, "tx_high_entry",
            $sformatf("high-table entry %0d alone: VL %0d granted %0d blocks for three one-block descriptors", i, v,
            u_xbar.grant_blocks_per_vl[v] - granted_before));
      reg_write(REG_ARB_HIGH + 32'(4 * i), 32'd0);
    end
    wait_quiet(1000, "drain");
  endtask

  // Each table alone, its entries alternating between VL0 and VL1, both with one-block
  // packets waiting. A run of grants of one VL is then one entry's stay, which lasts
  // exactly the entry's weight. Pass p gives entry e bits (e + p) % 4 and (e + p) % 4 + 4,
  // so every weight bit of every entry is set in one pass and clear in three.
  task automatic run_entry_weights();
    for (int table_index = 0; table_index < 2; table_index++) begin
      logic [31:0] base = (table_index == 0) ? REG_ARB_HIGH : REG_ARB_LOW;
      logic [31:0] other = (table_index == 0) ? REG_ARB_LOW : REG_ARB_HIGH;

      // One packet on the last entry alone leaves the table there with no weight left,
      // so the first pass starts at entry 0. Each pass ends there again.
      for (int i = 0; i < ARB_ENTRIES; i++) begin
        reg_write(other + 32'(4 * i), 32'd0);
        reg_write(base + 32'(4 * i), (i == ARB_ENTRIES - 1) ? {16'd0, 8'd1, 4'd0, 4'd1} : 32'd0);
      end
      tx_packets_on(1, 1, 1, 1);
      wait_quiet(1000, "drain");

      for (int pass = 0; pass < 4; pass++)
        entry_weight_pass(base, table_index == 0 ? "high" : "low", pass);
    end

    for (int i = 0; i < ARB_ENTRIES; i++) begin
      reg_write(REG_ARB_HIGH + 32'(4 * i), 32'd0);
      reg_write(REG_ARB_LOW + 32'(4 * i), {16'd0, 8'd4, 4'd0, 4'(i % NUM_VLS)});
    end
    reset_arbitration_model();
  endtask

  task automatic entry_weight_pass(input logic [31:0] base, input string table_name, input int pass);
    int weight[ARB_ENTRIES];
    int packets[2];
    int run_vl[$];
    int run_length[$];
    packets[0] = 0;
    packets[1] = 0;
    for (int i = 0; i < ARB_ENTRIES; i++) begin
      int low_bit = (i + pass) % 4;
      weight[i] = (1 << low_bit) | (1 << (low_bit + 4));
      reg_write(base + 32'(4 * i), {16'd0, 8'(weight[i]), 4'd0, 4'(i % 2)});
      packets[i % 2] += weight[i];
    end

    // both queues fill behind pause, so that both VLs are eligible from the first grant
    pause_force = 1;
    tx_packets_on(0, 1, 1, packets[0]);
    tx_packets_on(1, 1, 1, packets[1]);
    wait_cycles(40);
    grant_vl_trace.delete();
    watch_grants = 1;
    pause_force = 0;
    wait_quiet(6000, "drain");
    watch_grants = 0;

    foreach (grant_vl_trace[i]) begin
      if (run_vl.size() > 0 && run_vl[$] == grant_vl_trace[i]) begin
        run_length[$]++;
      end else begin
        run_vl.push_back(grant_vl_trace[i]);
        run_length.push_back(1);
      end
    end
    check(run_vl.size() == ARB_ENTRIES, "tx_entry_weights",
          $sformatf("%s table pass %0d: %0d runs of grants for %0d entries", table_name, pass, run_vl.size(), ARB_ENTRIES));
    for (int i = 0; i < ARB_ENTRIES && i < run_vl.size(); i++)
      check(run_vl[i] == i % 2 && run_length[i] == weight[i], "tx_entry_weights",
            $sformatf("%s table pass %0d entry %0d (VL %0d weight %0d): run %0d is %0d grants of VL %0d", table_name,
            pass, i, i % 2, weight[i], i, run_length[i], run_vl[i]));
  endtask

  // The high table's only entry names VL0 with weight 1, so with VL0 backlogged the
  // table moves to it in every cycle. The entry is rewritten to VL1 with weight 33.
  // The low table is empty, so every grant comes from the high table. A write that
  // lands in cycle W governs the grants from cycle W + 3, and an entry is taken
  // whole at a move, so at most the old entry's one block of VL0 follows.
  task automatic run_high_rewrite();
    longint governs;
    int vl0_before;
    int vl0_after;
    int vl1_after;
    for (int i = 0; i < ARB_ENTRIES; i++) begin
      reg_write(REG_ARB_LOW + 32'(4 * i), {16'd0, 8'd0, 4'd0, 4'(i % NUM_VLS)});
      arb_low_weight[i] = 0;
    end
    reg_write(REG_ARB_HIGH, {16'd0, 8'd1, 4'd0, 4'd0});
    tx_packets_on(0, 1, 1, 300);
    tx_packets_on(1, 1, 1, 100);
    wait_cycles(60);
    grant_vl_trace.delete();
    grant_edge_trace.delete();
    watch_grants = 1;
    write_land_edge = -1;
    watch_write_address = REG_ARB_HIGH;
    watch_write = 1;
    reg_write(REG_ARB_HIGH, {16'd0, 8'd33, 4'd0, 4'd1});
    wait_cycles(80);
    watch_grants = 0;
    watch_write = 0;
    governs = write_land_edge + 3;
    vl0_before = 0;
    vl0_after = 0;
    vl1_after = 0;
    foreach (grant_vl_trace[i]) begin
      if (grant_edge_trace[i] >= governs - 4 && grant_edge_trace[i] < governs - 1 && grant_vl_trace[i] == 0)
        vl0_before++;
      if (grant_edge_trace[i] >= governs && grant_vl_trace[i] == 0)
        vl0_after++;
      if (grant_edge_trace[i] >= governs && grant_vl_trace[i] == 1)
        vl1_after++;
    end
    check(write_land_edge >= 0 && vl0_before == 3, "tx_high_rewrite",
          $sformatf("write landed at %0d, the table moved to VL0 in %0d of cycles %0d to %0d", write_land_edge, vl0_before,
          governs - 4, governs - 2));
    check(vl0_after <= 1 && vl1_after >= 33, "tx_high_rewrite",
          $sformatf("entry rewritten from VL0 weight 1 to VL1 weight 33, landing at %0d: from %0d, %0d VL0 grants and %0d VL1",
          write_land_edge, governs, vl0_after, vl1_after));

    reg_write(REG_ARB_HIGH, 32'd0);
    for (int i = 0; i < ARB_ENTRIES; i++)
      reg_write(REG_ARB_LOW + 32'(4 * i), {16'd0, 8'd4, 4'd0, 4'(i % NUM_VLS)});
    reset_arbitration_model();
    wait_quiet(3000, "drain");
  endtask

  task automatic run_hp_limit(input int hp_limit);
    int run_length;
    int longest;
    int shortest;
    int low_runs;
    int low_run_length;
    bit low_run_bad;
    reg_write(REG_HP_LIMIT, 32'(hp_limit));
    reg_write(REG_ARB_HIGH, {16'd0, 8'd4, 4'd0, 4'(NUM_VLS - 2)});
    reg_write(REG_ARB_HIGH + 32'd4, {16'd0, 8'd4, 4'd0, 4'(NUM_VLS - 1)});

    // the low table serves VL0 alone, so that every other grant belongs to the high table
    for (int i = 0; i < 4; i++) begin
      int weight = (i == 0) ? 8 : 0;
      reg_write(REG_ARB_LOW + 32'(4 * i), {16'd0, 8'(weight), 4'd0, 4'(i % NUM_VLS)});
      arb_low_vl[i] = i % NUM_VLS;
      arb_low_weight[i] = weight;
    end
    tx_packets_on(NUM_VLS - 2, ARB_PACKET_BLOCKS, ARB_PACKET_BLOCKS, 250);
    tx_packets_on(NUM_VLS - 1, ARB_PACKET_BLOCKS, ARB_PACKET_BLOCKS, 250);
    tx_packets_on(0, ARB_PACKET_BLOCKS, ARB_PACKET_BLOCKS, 250);
    wait_cycles(100);
    watch_grants = 1;
    grant_vl_trace.delete();
    wait_cycles(700);
    watch_grants = 0;
    run_length = 0;
    longest = 0;
    shortest = 1 << 20;
    low_runs = 0;
    low_run_length = 0;
    low_run_bad = 0;
    foreach (grant_vl_trace[i]) begin
      if (grant_vl_trace[i] == NUM_VLS - 2 || grant_vl_trace[i] == NUM_VLS - 1) begin
        run_length += ARB_PACKET_BLOCKS;
        if (low_run_length > 1)
          low_run_bad = 1;
        low_run_length = 0;
      end else begin
        if (run_length > 0 && low_runs > 0) begin
          if (run_length > longest)
            longest = run_length;
          if (run_length < shortest)
            shortest = run_length;
        end
        if (run_length > 0)
          low_runs++;
        low_run_length++;
        run_length = 0;
      end
    end
    if (hp_limit == 255) begin
      check(low_runs == 0, "tx_hp_limit", $sformatf("limit 255: %0d low-priority grants while high priority waits", low_runs));
    end else begin
      int bound = (hp_limit == 0) ? ARB_PACKET_BLOCKS : HP_LIMIT_UNIT_BLOCKS * hp_limit;
      check(low_runs > 2 && longest <= bound + ARB_PACKET_BLOCKS - 1 && shortest >= bound && !low_run_bad, "tx_hp_limit",
            $sformatf("limit %0d: high-priority runs %0d..%0d blocks, %0d low-priority turns", hp_limit, shortest,
            longest, low_runs));
    end
    for (int q = 0; q < NUM_QUEUES; q++)
      if (q == 0 || q == NUM_VLS - 2 || q == NUM_VLS - 1)
        tx_source_q[q].clear();
    wait_quiet(3000, "drain");
  endtask

  // ---------------------------------------------------------------
  // link down and up in mid-traffic

  task automatic run_link();
    longint down_edge;
    logic [31:0] status;
    require("link_closed_no_grant");
    require("link_fctbs_restart");
    require("link_closed_drop");
    require("link_status");
    require("tx_credit_2048");
    require("rx_idle_credit");
    require("tx_no_head_blocking");
    require("tx_vl15_no_credit");
    require("partner_no_overrun");
    require("tx_credit_no_overrun");
    require("rx_data");
    require("tx_data");
    require("region_link_down_apply");
    require("region_fccl_link_up");
    cycle_limit = 20000;
    bring_up();
    reg_read(REG_STATUS, status);
    check(status[16] && !status[17], "link_status", $sformatf("STATUS %h with the link open", status));

    // a partner with more than 2048 free blocks advertises exactly ABR + 2048
    for (int v = 0; v < NUM_VLS; v++)
      partner_capacity[v] = 3000;
    wait_cycles(100);
    tx_packets_on(2, 1, 4, 30);
    wait_quiet(1500, "drain");
    check(tx_sent >= 30, "tx_credit_2048", $sformatf("%0d of 30 packets sent against a limit of ABR + 2048", tx_sent));
    for (int cycle_pass = 0; cycle_pass < 3; cycle_pass++) begin
      for (int v = 0; v < NUM_VLS; v++)
        partner_capacity[v] = 80;
      partner_drain_period = 1;
      background_traffic(300, 0);
      for (int i = 0; i < ((cycle_pass == 1) ? 40 : 150); i++)
        tx_packets_on(random_data_vl(), 1, (cycle_pass == 1) ? MAX_PACKET_BLOCKS : 6, 1);
      wait_cycles(500);
      link_force_down = 1;
      while (pcs_link_up)
        @(posedge clk);
      down_edge = cycle;
      rx_send_q.delete();
      wait_cycles(20);
      begin
        swp_packet p = make_packet(4'd0, 4'd0, 16'(random_lid()), random_pktlen(1, 3));
        p.ignore_credits = 1;
        rx_send_q.push_back(p);
      end
      wait_cycles(80);
      check(rx_expect_q[0].size() == 0, "link_closed_drop", "packet accepted while the link is down");
      reg_read(REG_STATUS, status);
      check(!status[16], "link_status", $sformatf("STATUS %h with the link down", status));
      begin
        int waited = 0;
        while ((u_pcs.tx_current != null || tx_expect_q.size() > 0) && waited < 400) begin
          @(posedge clk);
          waited++;
        end
      end
      wait_cycles(4);
      check(pcs_fc_tx_fctbs == '0, "link_fctbs_restart", $sformatf("FCTBS %h with the link down", pcs_fc_tx_fctbs));
      wait_cycles(100);
      if (cycle_pass == 2) begin
        manual_fccl_on[0] = 1;
        manual_fccl[0] = '0;
      end
      link_force_down = 0;
      begin
        int waited = 0;
        while (!pcs_link_up && waited < 200) begin
          @(posedge clk);
          waited++;
        end
      end
      @(posedge clk);
      check(pcs_fc_tx_fctbs == '0, "link_fctbs_restart", $sformatf("FCTBS %h as the link comes up", pcs_fc_tx_fctbs));
      if (cycle_pass == 2) begin
        // VL0 without credit holds back neither VL1 nor VL15, which needs none
        longint vl0_grants = u_xbar.grant_blocks_per_vl[0];
        wait_cycles(40);
        tx_packets_on(0, 1, 2, 10);
        tx_packets_on(1, 1, 2, 10);
        tx_packets_on(VL15_INDEX, 1, 2, 6);
        wait_cycles(120);
        check(u_xbar.grant_blocks_per_vl[0] == vl0_grants, "tx_no_head_blocking", "VL 0 granted without credit");
        check(tx_tile_q[1].size() == 0 && tx_source_q[1].size() == 0, "tx_no_head_blocking",
              "VL 1 held behind a VL without credit");
        check(tx_tile_q[VL15_INDEX].size() == 0 && tx_source_q[VL15_INDEX].size() == 0, "tx_vl15_no_credit",
              "VL15 waits behind a VL without credit");
        manual_fccl[0] = 12'd60;
        u_pcs.request_fc(0, 12'd60, cycle + 2);
        wait_cycles(40);
        manual_fccl_on[0] = 0;
      end
      background_traffic(200, 0);
      wait_quiet(12000, "drain");

      // flow-control packets at packet starts must leave ABR exact
      wait_cycles(100);
      for (int v = 0; v < NUM_VLS; v++)
        check_idle_credit(v, "rx_idle_credit");
    end
    run_shrink_link_down();
    run_ranges_before_link();
  endtask

  // While pcs_link_up is low the partner holds no credit, so a pending range
  // change applies as soon as its queue is empty.
  task automatic wait_applied_link_down(input int q);
    logic [NUM_QUEUES-1:0] pending;
    int waited = 8;
    wait_cycles(8);
    read_pending(pending);
    while (pending[q] && waited < 400) begin
      wait_cycles(8);
      waited += 8;
      read_pending(pending);
    end
    check(!pending[q] && !pcs_link_up, "region_link_down_apply",
          $sformatf("VL %0d change to %0d rows still pending %0d cycles after the link went down (pcs_link_up %0b)", q,
          region_rows(q), waited, pcs_link_up));
  endtask

  // The link comes up, and every FCCL of VL q that the PCS can take from the
  // link's rise until the partner has learned it gives the new range's credit.
  task automatic open_link_new_range(input int q);
    int waited = 0;
    link_force_down = 0;
    while (!(pcs_link_up && u_pcs.known_fccl_valid[q]) && waited < 600) begin
      @(posedge clk);
      waited++;
      if (pcs_link_up)
        check(credit_advertised(q) == region_credit(q), "region_fccl_link_up",
              $sformatf("VL %0d of %0d rows advertises %0d blocks (FCCL %0d) after the link came up, expected %0d", q,
              region_rows(q), credit_advertised(q), pcs_fc_tx_fccl[CREDIT_WIDTH * q +: CREDIT_WIDTH], region_credit(q)));
    end
    check(u_pcs.known_fccl_valid[q] && u_pcs.credit_left(q) == region_credit(q), "region_fccl_link_up",
          $sformatf("partner learned %0d blocks of VL %0d credit, expected %0d", u_pcs.credit_left(q), q,
          region_credit(q)));
    open_link();
  endtask

  // a VL0 shrink written while open with no VL0 traffic, then the link drops
  task automatic run_shrink_link_down();
    logic [NUM_QUEUES-1:0] pending;
    write_region(0, region_first[0], region_first[0] + region_rows(0) / 2 - 1);
    wait_cycles(60);
    read_pending(pending);
    check(pending[0], "region_link_down_apply",
          $sformatf("VL0 shrink to %0d rows applied with the link up while the partner held %0d blocks of credit",
          region_rows(0), u_pcs.credit_left(0)));
    link_force_down = 1;
    while (pcs_link_up)
      @(posedge clk);
    wait_applied_link_down(0);
    open_link_new_range(0);
    for (int i = 0; i < 40; i++)
      void'(rx_packet(0, 1, 1));
    background_traffic(100, 0);
    wait_quiet(3000, "drain");
    wait_regions_applied(400, "region_apply");
    wait_cycles(100);
    for (int v = 0; v < NUM_VLS; v++)
      check_idle_credit(v, "rx_idle_credit");
  endtask

  // Ranges written after rst_n while pcs_link_up is still low: the VL0 shrink
  // applies before the link comes up, and the other VLs take the freed rows.
  task automatic run_ranges_before_link();
    int span = (BUFFER_ROWS - VL15_RESET_ROWS - 100) / (NUM_VLS - 1);
    logic [NUM_QUEUES-1:0] pending;
    int waited = 0;
    link_force_down = 1;
    while (pcs_link_up)
      @(posedge clk);
    apply_reset();
    reset_shadows();
    reset_arbitration_model();
    clear_counter_model();
    write_region(0, 0, 99);
    wait_applied_link_down(0);
    for (int v = 1; v < NUM_VLS; v++)
      write_region(v, 100 + span * (v - 1), (v == NUM_VLS - 1) ? BUFFER_ROWS - VL15_RESET_ROWS - 1 : 99 + span * v);
    read_pending(pending);
    while (pending[NUM_VLS-1:1] != '0 && waited < 200) begin
      wait_cycles(8);
      waited += 8;
      read_pending(pending);
    end
    check(pending[NUM_VLS-1:1] == '0, "region_apply", $sformatf("empty VLs still pending (%b) after %0d cycles", pending,
          waited));
    open_link_new_range(0);

    // traffic on the other VLs only, then on VL0 as well
    for (int i = 0; i < 150; i++)
      void'(rx_packet(1 + int'($urandom_range(NUM_VLS - 2)), 1, 4));
    wait_quiet(3000, "drain");
    for (int i = 0; i < 160; i++)
      void'(rx_packet(0, 1, 1));
    wait_quiet(3000, "drain");
    wait_regions_applied(400, "region_apply");
    wait_cycles(100);
    for (int v = 0; v < NUM_VLS; v++)
      check_idle_credit(v, "rx_idle_credit");
  endtask
