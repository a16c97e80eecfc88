// Self-checking top-level testbench of swp_port

module swp_port_tb;
  import swp_pkg::*;
  import swp_ref_pkg::*;

  // clocks and resets
  logic clk;
  logic rst_n;
  logic test_tck;
  logic test_trst_n;
  real period_ns;
  string test_name;
  longint cycle_limit;

  // PCS
  logic                            pcs_rx_valid;
  logic [BLOCK_BITS-1:0]           pcs_rx_data;
  logic                            pcs_rx_sop;
  logic                            pcs_rx_eop;
  logic [BYTES_WIDTH-1:0]          pcs_rx_bytes;
  logic                            pcs_rx_err;
  logic                            pcs_tx_valid;
  logic [BLOCK_BITS-1:0]           pcs_tx_data;
  logic                            pcs_tx_sop;
  logic                            pcs_tx_eop;
  logic [BYTES_WIDTH-1:0]          pcs_tx_bytes;
  logic                            pcs_tx_bad;
  logic                            pcs_tx_pause;
  logic                            pcs_fc_rx_valid;
  logic [VL_WIDTH-1:0]             pcs_fc_rx_vl;
  logic [CREDIT_WIDTH-1:0]         pcs_fc_rx_fctbs;
  logic [CREDIT_WIDTH-1:0]         pcs_fc_rx_fccl;
  logic [NUM_VLS*CREDIT_WIDTH-1:0] pcs_fc_tx_fctbs;
  logic [NUM_VLS*CREDIT_WIDTH-1:0] pcs_fc_tx_fccl;
  logic                            pcs_link_up;
  logic                            pcs_link_retrain;

  // crossbar
  logic                            xbar_init_req;
  logic                            xbar_init_ack;
  logic                            xbar_rxreq_valid;
  logic [VL_WIDTH-1:0]             xbar_rxreq_vl;
  logic [TAG_WIDTH-1:0]            xbar_rxreq_tag;
  logic [PORT_WIDTH-1:0]           xbar_rxreq_port;
  logic [VL_WIDTH-1:0]             xbar_rxreq_ovl;
  logic [LEN_WIDTH-1:0]            xbar_rxreq_len;
  logic                            xbar_rxgnt_valid;
  logic [VL_WIDTH-1:0]             xbar_rxgnt_vl;
  logic [TAG_WIDTH-1:0]            xbar_rxgnt_tag;
  logic                            xbar_rxd_valid;
  logic [BLOCK_BITS-1:0]           xbar_rxd_data;
  logic                            xbar_rxd_sop;
  logic                            xbar_rxd_eop;
  logic [BYTES_WIDTH-1:0]          xbar_rxd_bytes;
  logic                            xbar_rxd_bad;
  logic                            xbar_txreq_valid;
  logic [VL_WIDTH-1:0]             xbar_txreq_vl;
  logic [PORT_WIDTH-1:0]           xbar_txreq_src;
  logic [LEN_WIDTH-1:0]            xbar_txreq_len;
  logic [NUM_QUEUES-1:0]           xbar_txreq_credit;
  logic                            xbar_txgnt_valid;
  logic [VL_WIDTH-1:0]             xbar_txgnt_vl;
  logic [PORT_WIDTH-1:0]           xbar_txgnt_src;
  logic                            xbar_txd_valid;
  logic [BLOCK_BITS-1:0]           xbar_txd_data;
  logic                            xbar_txd_sop;
  logic                            xbar_txd_eop;
  logic [BYTES_WIDTH-1:0]          xbar_txd_bytes;
  logic                            xbar_txd_bad;

  // AHB-Lite
  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic        ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // test
  logic                   test_mode;
  logic                   scan_en;
  logic                   test_mbist;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   test_tms;
  logic                   test_tdi;
  logic                   test_tdo;

  swp_port dut (.*);

  swp_pcs_bfm u_pcs (.*);
  swp_xbar_bfm u_xbar (.*);
  swp_ahb_bfm u_ahb (.*);
  swp_tap_bfm u_tap (.tck(test_tck), .test_tms, .test_tdi, .test_tdo);

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // ---------------------------------------------------------------
  // clocks

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    test_tck = 0;
    forever #10.0 test_tck = ~test_tck;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // link state as the tile should see it
  always @(posedge clk) begin
    bit open_now;
    open_now = pcs_link_up && !pcs_link_retrain && xbar_init_done && !xbar_init_req && !xbar_init_ack &&
               !test_mbist && !in_reset;
    if (open_now && !link_open)
      link_open_since <= cycle;
    if (!open_now && link_open)
      link_closed_since <= cycle;
    link_open <= open_now;
  end

  // ---------------------------------------------------------------
  // while rst_n is low no output offers a transfer

  int reset_edges;

  always @(posedge clk) begin
    if (!rst_n)
      reset_edges++;
    else
      reset_edges = 0;
    if (reset_edges >= 3) begin
      check(!xbar_rxreq_valid && !xbar_txgnt_valid && !xbar_rxd_valid && !pcs_tx_valid && xbar_txreq_credit == '0,
            "reset_outputs_quiet", "a transfer offered while rst_n is low");
      check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && ahb_hrdata === '0, "reset_outputs_quiet",
            "AHB outputs not at their reset values while rst_n is low");
      check(pcs_fc_tx_fctbs === '0 && pcs_fc_tx_fccl === '0 && pcs_link_retrain === 1'b1 && xbar_init_req === 1'b1,
            "reset_outputs_quiet", "credit or initialization outputs not at their reset values while rst_n is low");
    end
  end

  // ---------------------------------------------------------------
  // watchdog

  always @(posedge clk) begin
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      fail("watchdog", $sformatf("run %s still going after %0d cycles", test_name, cycle_limit));
      finish_run();
    end
  end

  // ---------------------------------------------------------------
  // common steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit rx_quiet();
    for (int q = 0; q < NUM_QUEUES; q++)
      if (rx_expect_q[q].size() > 0)
        return 0;
    return u_pcs.idle() && rx_grant_q.size() == 0;
  endfunction

  function automatic bit all_quiet();
    return rx_quiet() && u_xbar.quiet() && tx_expect_q.size() == 0 && u_pcs.tx_current == null;
  endfunction

  task automatic wait_quiet(input int limit, input string name);
    int waited = 0;
    while (!all_quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(4);

    // a packet sent within the advertised credit is never dropped
    for (int q = 0; q < NUM_QUEUES; q++) begin
      swp_packet_queue waiting = rx_expect_q[q];
      foreach (waiting.items[i]) begin
        swp_packet lost = waiting.items[i];
        if (lost.credit_at_send >= 0 && lost.t_req < 0)
          fail("rx_no_drop_within_credit", $sformatf("packet %0d VL %0d of %0d blocks, sent at %0d with %0d credits, never requested",
               lost.id, lost.vl, lost.exp_len, lost.t_sop, lost.credit_at_send));
      end
    end
    note_check("rx_no_drop_within_credit");
    if (!all_quiet() && rx_send_q.size() > 0) begin
      swp_packet head = rx_send_q[0];
      if (head.vl < 4'(NUM_VLS))
        fail(name, $sformatf("partner holds %0d packets, the first on VL %0d needs %0d blocks with %0d credits left",
             rx_send_q.size(), head.vl, blocks_of(int'(head.pktlen)), u_pcs.credit_left(int'(head.vl))));
    end
    check(all_quiet(), name, $sformatf("traffic not drained after %0d cycles: send %0d, grant %0d, tx expected %0d",
          limit, rx_send_q.size(), rx_grant_q.size(), tx_expect_q.size()));
    // unsent packets would stall every later step
    rx_send_q.delete();
  endtask

  // AHB transfers go through the master's request queue
  task automatic ahb_do(input ahb_request request);
    ahb_queue.push_back(request);
    while (!request.done)
      @(posedge clk);
  endtask

  task automatic ahb_single(input bit write, input logic [31:0] address, input logic [2:0] size, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    ahb_request request = new;
    request.list.push_back('{write, address, size, wdata, 2'b10, 3'd0});
    ahb_do(request);
    rdata = request.results[0];
    error = request.errors[0];
  endtask

  task automatic ahb_transfers(ref ahb_transfer_t list[$], ref logic [31:0] results[$], ref bit errors[$]);
    ahb_request request = new;
    request.pipelined = 1;
    request.list = list;
    ahb_do(request);
    results = request.results;
    errors = request.errors;
  endtask

  task automatic reg_write(input logic [31:0] address, input logic [31:0] value, input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    bit error;
    ahb_single(1, address, size, value, unused, error);
    check(!error, "ahb_okay", $sformatf("write %h size %0d got ERROR", address, size));
  endtask

  task automatic reg_read(input logic [31:0] address, output logic [31:0] value, input logic [2:0] size = 3'd2);
    bit error;
    ahb_single(0, address, size, '0, value, error);
    check(!error, "ahb_okay", $sformatf("read %h size %0d got ERROR", address, size));
  endtask

  task automatic expect_read(input logic [31:0] address, input logic [31:0] expected, input string name,
                             input logic [31:0] mask = 32'hFFFF_FFFF, input logic [2:0] size = 3'd2);
    logic [31:0] value;
    reg_read(address, value, size);
    check((value & mask) == (expected & mask), name,
          $sformatf("read %h = %h expected %h (mask %h)", address, value, expected, mask));
  endtask

  task automatic expect_error(input bit write, input logic [31:0] address, input logic [2:0] size, input string name);
    logic [31:0] value;
    bit error;
    ahb_single(write, address, size, 32'hA5A5_5A5A, value, error);
    check(error, name, $sformatf("%s %h size %0d answered OKAY", write ? "write" : "read", address, size));
  endtask

  function automatic logic [31:0] region_address(int q);
    return (q == VL15_INDEX) ? REG_REGION_VL15 : REG_REGION + 32'(4 * q);
  endfunction

  function automatic logic [31:0] count_address(int q, int field);
    int index = (q == VL15_INDEX) ? 15 : q;
    return REG_COUNT + 32'(16 * index + 4 * field);
  endfunction

  task automatic write_region(input int q, input int first, input int last);
    reg_write(region_address(q), {16'd0, 8'(last), 8'(first)});
    region_first[q] = first;
    region_last[q] = last;
  endtask

  task automatic read_pending(output logic [NUM_QUEUES-1:0] pending);
    logic [31:0] status;
    reg_read(REG_STATUS, status);
    pending = status[NUM_QUEUES-1:0];
  endtask

  task automatic wait_regions_applied(input int limit, input string name);
    logic [NUM_QUEUES-1:0] pending;
    int waited = 0;
    read_pending(pending);
    while (pending != '0 && waited < limit) begin
      wait_cycles(8);
      waited += 8;
      read_pending(pending);
    end
    check(pending == '0, name, $sformatf("region change still pending (%b) after %0d cycles", pending, limit));
  endtask

  // the partner stops once every VL with packets waiting has spent its credit
  task automatic wait_partner_stall(input int limit);
    int waited = 0;
    u_pcs.stall_count = 0;
    while (!(u_pcs.idle() || u_pcs.stalled(40)) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(60);
  endtask

  function automatic int credit_advertised(int v);
    return int'(pcs_fc_tx_fccl[CREDIT_WIDTH * v +: CREDIT_WIDTH] - 12'(u_pcs.fctbs_of(v)));
  endfunction

  // an idle data VL advertises exactly the free rows of either ring less the spare row
  // Credit for the last blocks read out returns a few cycles after the traffic is quiet,
  // later when random traffic sends the last packet late (seed 3 of rxerrors), so the
  // advertised value is read once it has settled, or after CREDIT_SETTLE cycles.
  localparam int CREDIT_SETTLE = 32;
  task automatic check_idle_credit(input int v, input string name);
    for (int waited = 0; waited < CREDIT_SETTLE && credit_advertised(v) != region_credit(v); waited++)
      @(posedge clk);
    check(credit_advertised(v) == region_credit(v), name,
          $sformatf("idle VL %0d with %0d rows advertises %0d blocks, expected %0d", v, region_rows(v),
          credit_advertised(v), region_credit(v)));
  endtask

  // table words that traffic uses, spread over both macros and the word addresses
  // both macros are written at each word address, since every lookup reads both
  task automatic program_table(input int words);
    lid_pool.delete();
    for (int k = 0; k < words; k++) begin
      int word = (k * 173 + 5) % 2048;
      for (int macro_index = 0; macro_index < 2; macro_index++) begin
        int lid = macro_index * 8192 + word * 4;
        logic [31:0] value;
        for (int e = 0; e < 4; e++) begin
          value[8 * e +: 8] = 8'($urandom);
          table_shadow[lid + e] = value[8 * e +: 8];
          table_written[lid + e] = 1;
          lid_pool.push_back(lid + e);
        end
        reg_write(REG_TABLE + 32'(lid), value);
      end
    end
  endtask

  task automatic program_map();
    for (int row = 0; row < MAP_ROWS; row++) begin
      for (int half = 0; half < 2; half++) begin
        logic [31:0] value;
        for (int s = 0; s < 8; s++) begin
          logic [3:0] ovl = 4'($urandom_range(NUM_VLS - 1));
          value[4 * s +: 4] = ovl;
          map_shadow[row][8 * half + s] = ovl;
        end
        reg_write(REG_MAP + 32'(8 * row + 4 * half), value);
      end
    end
  endtask

  // rst_n changes a quarter period after an edge, so that no flip-flop can take
  // the new level at that edge
  task automatic apply_reset();
    in_reset = 1;
    rst_n <= 0;
    wait_cycles(8);
    #(period_ns / 4.0);
    rst_n <= 1;
    in_reset = 0;
    wait_cycles(2);
  endtask

  localparam int LAYOUT_RESET = 0;
  localparam int LAYOUT_EVEN = 1;
  localparam int LAYOUT_LARGE = 2;

  // reset, configuration while the link is held down, then link and crossbar up
  task automatic bring_up(input int layout = LAYOUT_EVEN, input bit read_reset_values = 0);
    link_force_down = 1;
    test_trst_n = 0;
    apply_reset();
    reset_shadows();
    reset_arbitration_model();
    clear_counter_model();
    repeat (2) @(posedge test_tck);
    test_trst_n = 1;
    if (read_reset_values)
      check_reset_values();
    default_port = int'($urandom_range(NUM_PORTS - 1));
    reg_write(REG_DEFAULT_PORT, 32'(default_port));
    program_table(24);
    program_map();
    open_link();
    configure_layout(layout);
  endtask

  task automatic open_link();
    int waited = 0;
    link_force_down = 0;
    while (!(link_open && cycle - link_open_since > 16) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    check(link_open, "link_bring_up", $sformatf("link not open %0d cycles after release", waited));
    waited = 0;
    while (!(u_pcs.known_fccl_valid[0] && u_pcs.known_fccl_valid[NUM_VLS - 1]) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    check(u_pcs.known_fccl_valid[0], "link_bring_up", "partner never learned the tile's credit limits");
  endtask

  // Buffer layouts. EVEN gives every data VL 28 rows and the last one the rest; LARGE
  // gives VL0 the 67 rows that the largest packet needs and the others 24 rows. VL0 gives its rows up
  // first: a shrink waits until the partner has spent the credit already
  // advertised, so VL0 carries filler traffic until it applies, and only then do
  // the other VLs take the freed rows.
  task automatic configure_layout(input int layout);
    logic [NUM_QUEUES-1:0] pending;
    int first_row[NUM_VLS];
    int last_row[NUM_VLS];
    int waited = 0;
    if (layout == LAYOUT_RESET)
      return;
    for (int q = 0; q < NUM_VLS; q++) begin
      if (layout == LAYOUT_EVEN) begin
        first_row[q] = 28 * q;
        last_row[q] = (q == NUM_VLS - 1) ? BUFFER_ROWS - VL15_RESET_ROWS - 1 : 28 * q + 27;
      end else begin
        first_row[q] = (q == 0) ? 0 : MAX_PACKET_BLOCKS + 1 + 24 * (q - 1);
        last_row[q] = (q == 0) ? MAX_PACKET_BLOCKS : MAX_PACKET_BLOCKS + 24 + 24 * (q - 1);
      end
    end
    write_region(0, first_row[0], last_row[0]);
    wait_cycles(8);
    read_pending(pending);
    while (pending[0] && waited < 3000) begin
      if (rx_send_q.size() < 32)
        for (int i = 0; i < 32; i++)
          void'(rx_packet(0, 1, 1));
      wait_cycles(16);
      waited += 16;
      read_pending(pending);
    end
    check(!pending[0], "region_apply", $sformatf("VL0 shrink still pending after %0d cycles", waited));
    wait_quiet(3000, "drain");
    for (int q = 1; q < NUM_VLS; q++)
      write_region(q, first_row[q], last_row[q]);
    wait_regions_applied(200, "region_apply");
  endtask

  // ---------------------------------------------------------------
  // register checks

  task automatic check_reset_values();
    expect_read(REG_ID, {16'h5350, 4'd0, 4'(NUM_VLS), 8'd1}, "reg_reset_values");
    expect_read(REG_DEFAULT_PORT, 32'd0, "reg_reset_values");
    expect_read(REG_PACE, 32'd256, "reg_reset_values");
    expect_read(REG_HP_LIMIT, 32'd255, "reg_reset_values");
    expect_read(REG_ECC_FLIP_DATA, 32'd0, "reg_reset_values");
    expect_read(REG_ECC_FLIP_CHECK, 32'd0, "reg_reset_values");
    expect_read(REG_STATUS, 32'd0, "reg_reset_values", 32'h0001_FFFF);
    expect_read(region_address(0), {16'd0, 8'(BUFFER_ROWS - VL15_RESET_ROWS - 1), 8'd0}, "reg_reset_values");
    expect_read(region_address(VL15_INDEX), {16'd0, 8'(BUFFER_ROWS - 1), 8'(BUFFER_ROWS - VL15_RESET_ROWS)},
                      "reg_reset_values");
    for (int q = 1; q < NUM_VLS; q++) begin
      logic [31:0] value;
      reg_read(region_address(q), value);
      check(value[7:0] > value[15:8] && value[31:16] == '0, "reg_reset_values",
            $sformatf("REGION[%0d] resets to %h, not an empty range", q, value));
    end
    for (int i = 0; i < ARB_ENTRIES; i++) begin
      expect_read(REG_ARB_HIGH + 32'(4 * i), 32'd0, "reg_reset_values");
      expect_read(REG_ARB_LOW + 32'(4 * i), {16'd0, 8'd4, 4'd0, 4'(i % NUM_VLS)}, "reg_reset_values");
    end
    for (int q = 0; q < NUM_QUEUES; q++)
      for (int f = 0; f < 4; f++)
        expect_read(count_address(q, f), 32'd0, "reg_reset_values");
    for (int e = 0; e < NUM_ERROR_COUNTERS; e++)
      expect_read(REG_ERRORS + 32'(4 * e), 32'd0, "reg_reset_values");
  endtask

  task automatic check_counters(input string name);
    logic [31:0] value;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      reg_read(count_address(q, 0), value);
      check(value >= 32'(rx_packets_low[q]) && value <= 32'(rx_packets_high[q]), name,
            $sformatf("queue %0d rx packets %0d expected %0d..%0d", q, value, rx_packets_low[q], rx_packets_high[q]));
      reg_read(count_address(q, 1), value);
      check(value >= 32'(rx_blocks_low[q]) && value <= 32'(rx_blocks_high[q]), name,
            $sformatf("queue %0d rx blocks %0d expected %0d..%0d", q, value, rx_blocks_low[q], rx_blocks_high[q]));
      reg_read(count_address(q, 2), value);
      check(value == 32'(tx_packets[q]), name, $sformatf("queue %0d tx packets %0d expected %0d", q, value, tx_packets[q]));
      reg_read(count_address(q, 3), value);
      check(value == 32'(tx_blocks[q]), name, $sformatf("queue %0d tx blocks %0d expected %0d", q, value, tx_blocks[q]));
    end
    for (int e = 0; e < NUM_ERROR_COUNTERS; e++) begin
      reg_read(REG_ERRORS + 32'(4 * e), value);
      // unused words read by default-port lookups may hold any check bits
      if ((e == ERR_ECC_CORRECTED || e == ERR_ECC_UNCORRECTED) && !ecc_counted_exactly)
        continue;
      check(value >= 32'(error_low[e]) && value <= 32'(error_high[e]), name,
            $sformatf("error counter %0d = %0d expected %0d..%0d", e, value, error_low[e], error_high[e]));
    end
  endtask

  // counters as they stand, after a run has written some of them
  task automatic sync_counter_model();
    logic [31:0] value;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      reg_read(count_address(q, 0), value);
      rx_packets_low[q] = value;
      rx_packets_high[q] = value;
      reg_read(count_address(q, 1), value);
      rx_blocks_low[q] = value;
      rx_blocks_high[q] = value;
      reg_read(count_address(q, 2), value);
      tx_packets[q] = value;
      reg_read(count_address(q, 3), value);
      tx_blocks[q] = value;
    end
    for (int e = 0; e < NUM_ERROR_COUNTERS; e++) begin
      reg_read(REG_ERRORS + 32'(4 * e), value);
      error_low[e] = value;
      error_high[e] = value;
    end
  endtask

  // ---------------------------------------------------------------
  // traffic

  // VL15 has a small range and no credits, so its packets stay short
  function automatic swp_packet rx_packet(int vl, int min_blocks, int max_blocks);
    swp_packet p;
    if (vl == 15) begin
      min_blocks = 1;
      max_blocks = 1;
    end
    p = make_packet(4'(vl), 4'($urandom), 16'(random_lid()), random_pktlen(min_blocks, max_blocks));
    rx_send_q.push_back(p);
    return p;
  endfunction

  function automatic int random_data_vl();
    return int'($urandom_range(NUM_VLS - 1));
  endfunction

  function automatic void tx_packets_on(int q, int min_blocks, int max_blocks, int count);
    for (int i = 0; i < count; i++) begin
      int blocks = min_blocks + int'($urandom_range(max_blocks - min_blocks));
      swp_packet p = make_tx_packet(q, blocks);
      p.tx_bad = ($urandom_range(19) == 0);
      tx_source_q[q].push(p);
    end
  endfunction

  function automatic int tx_backlog();
    int total = 0;
    for (int q = 0; q < NUM_QUEUES; q++)
      total += tx_source_q[q].size() + tx_tile_q[q].size();
    return total;
  endfunction

  // ---------------------------------------------------------------
  // end of a run

  bit finished;

  task automatic finish_run();
    string missing;
    if (finished)
      return;
    finished = 1;
    foreach (required_checks[i])
      if (!check_runs.exists(required_checks[i]))
        fail(required_checks[i], "check never ran in this run");
    foreach (check_runs[name])
      $display("CHECK %s %0d", name, check_runs[name]);
    $display("run %s: %0d cycles, %0d receive packets delivered, %0d transmit packets sent", test_name, cycle,
             rx_delivered, tx_sent);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish(0);
  endtask

  // ---------------------------------------------------------------
  // runs

  `include "swp_port_tb_runs.svh"

  // each run has its own process, which keeps the simulator's code for each one small
  bit run_started;

  initial begin
    create_queues();
    rst_n = 0;
    test_trst_n = 0;
    test_mode = 0;
    scan_en = 0;
    test_mbist = 0;
    scan_in = '0;
    in_reset = 1;
    finished = 0;
    reset_edges = 0;
    cycle = 0;
    cycle_limit = 60000;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!(test_name inside {"workload", "arb", "latency", "rxerrors", "ecc_ahb", "resets", "mbist", "mbist_defect",
                            "rxstress", "txstress", "link"})) begin
      fail("run", $sformatf("unknown run %s", test_name));
      finish_run();
    end
    run_started = 1;
  end

  `define SWP_RUN(NAME, TASK) \
    initial begin \
      wait (run_started); \
      if (test_name == NAME) begin \
        TASK(); \
        finish_run(); \
      end \
    end

  `SWP_RUN("workload", run_workload)
  `SWP_RUN("arb", run_arb)
  `SWP_RUN("latency", run_latency)
  `SWP_RUN("rxerrors", run_rxerrors)
  `SWP_RUN("ecc_ahb", run_ecc_ahb)
  `SWP_RUN("resets", run_resets)
  `SWP_RUN("mbist", run_mbist)
  `SWP_RUN("mbist_defect", run_mbist_defect)
  `SWP_RUN("rxstress", run_rxstress)
  `SWP_RUN("txstress", run_txstress)
  `SWP_RUN("link", run_link)

endmodule
