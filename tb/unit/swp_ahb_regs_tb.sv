// Unit bench of the AHB-Lite register slave, with a stand-in for the table and
// map handshakes that answers after a random delay.

`timescale 1ns/1ps

module swp_ahb_regs_tb;
  import swp_pkg::*;

  localparam int NQ = NUM_QUEUES;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mbist = 1'b0;
  int          errors = 0;

  always #0.5555 clk = ~clk;

  // AHB
  logic        hsel = 1'b0;
  logic [16:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;

  // configuration and status
  logic [PORT_WIDTH-1:0]                cfg_default_port;
  logic [NQ*ROW_WIDTH-1:0]              cfg_region_first;
  logic [NQ*ROW_WIDTH-1:0]              cfg_region_last;
  logic [8:0]                           cfg_pace_rate;
  logic [7:0]                           cfg_hp_limit;
  logic [ARB_ENTRIES*VL_WIDTH-1:0]      cfg_arb_high_vl;
  logic [ARB_ENTRIES*WEIGHT_WIDTH-1:0]  cfg_arb_high_weight;
  logic [ARB_ENTRIES*VL_WIDTH-1:0]      cfg_arb_low_vl;
  logic [ARB_ENTRIES*WEIGHT_WIDTH-1:0]  cfg_arb_low_weight;
  logic [TABLE_WORD_BITS-1:0]           cfg_ecc_flip;
  logic                                 ecc_flip_used = 1'b0;
  logic [NQ-1:0]                        region_pending = '0;
  logic                                 link_open = 1'b0;
  logic                                 xbar_init_req = 1'b0;

  // events
  logic [NQ-1:0] ev_rx_packet = '0;
  logic [NQ-1:0] ev_rx_block = '0;
  logic [NQ-1:0] ev_tx_packet = '0;
  logic [NQ-1:0] ev_tx_block = '0;
  logic [6:0]    ev_error = '0;

  // windows
  logic        tbl_req;
  logic        tbl_write;
  logic [11:0] tbl_addr;
  logic [31:0] tbl_wdata;
  logic [3:0]  tbl_wstrb;
  logic        tbl_done = 1'b0;
  logic [31:0] tbl_rdata = '0;
  logic        map_req;
  logic        map_write;
  logic [6:0]  map_addr;
  logic [31:0] map_wdata;
  logic [3:0]  map_wstrb;
  logic        map_done = 1'b0;
  logic [31:0] map_rdata = '0;

  swp_ahb_regs dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .mbist_mode (test_mbist),
    .ahb_hsel (hsel), .ahb_haddr (haddr), .ahb_htrans (htrans), .ahb_hwrite (hwrite), .ahb_hsize (hsize),
    .ahb_hwdata (hwdata), .ahb_hready (hreadyout), .ahb_hreadyout (hreadyout), .ahb_hresp (hresp), .ahb_hrdata (hrdata),
    .cfg_default_port (cfg_default_port), .cfg_region_first (cfg_region_first), .cfg_region_last (cfg_region_last),
    .cfg_pace_rate (cfg_pace_rate), .cfg_hp_limit (cfg_hp_limit),
    .cfg_arb_high_vl (cfg_arb_high_vl), .cfg_arb_high_weight (cfg_arb_high_weight),
    .cfg_arb_low_vl (cfg_arb_low_vl), .cfg_arb_low_weight (cfg_arb_low_weight),
    .cfg_ecc_flip (cfg_ecc_flip), .ecc_flip_used (ecc_flip_used),
    .region_pending (region_pending), .link_open (link_open), .xbar_init_req (xbar_init_req),
    .ev_rx_packet (ev_rx_packet), .ev_rx_block (ev_rx_block), .ev_tx_packet (ev_tx_packet), .ev_tx_block (ev_tx_block),
    .ev_vcrc_error (ev_error[0]), .ev_ecc_corrected (ev_error[1]), .ev_ecc_uncorrected (ev_error[2]),
    .ev_length_error (ev_error[3]), .ev_credit_overrun (ev_error[4]), .ev_default_port (ev_error[5]),
    .ev_header_error (ev_error[6]),
    .tbl_req (tbl_req), .tbl_write (tbl_write), .tbl_addr (tbl_addr), .tbl_wdata (tbl_wdata), .tbl_wstrb (tbl_wstrb),
    .tbl_done (tbl_done), .tbl_rdata (tbl_rdata),
    .map_req (map_req), .map_write (map_write), .map_addr (map_addr), .map_wdata (map_wdata), .map_wstrb (map_wstrb),
    .map_done (map_done), .map_rdata (map_rdata)
  );

  task automatic fail(string text);
    errors++;
    $display("MISMATCH %s", text);
  endtask

  // ---------------------------------------------------------------------------
  // reference model of the register words

  logic [31:0] model [logic [14:0]];
  logic [31:0] table_memory [4096];
  logic [31:0] map_memory [128];

  function automatic logic [3:0] queue_code(int queue);
    return queue == NUM_VLS ? 4'd15 : 4'(queue);
  endfunction

  // implemented bits of a word; 0 for an unmapped word
  function automatic logic [31:0] word_mask(logic [16:0] address);
    logic [14:0] word = address[16:2];
    if (address[16]) return address[15:14] == 0 ? 32'hFFFF_FFFF : 32'h0;
    if (address[16:9] == 8'h04) return 32'hFFFF_FFFF;
    if (address[16:10] != 0) return 0;
    if (address[9:6] == 0) begin
      case (word[3:0])
        0: return 32'hFFFF_FFFF;
        1: return 32'h3F;
        2: return 32'h1FF;
        3: return 32'hFF;
        4: return 32'hFFFF_FFFF;
        5: return 32'hFFFF_FFFF;
        6: return 32'h7F;
        default: return 0;
      endcase
    end
    if (address[9:6] == 1) return (word[3:0] < NUM_VLS || word[3:0] == 15) ? 32'hFFFF : 0;
    if (address[9:7] == 1 || address[9:7] == 2) return 32'hFF0F;
    if (address[9:8] == 2) return (address[7:4] < NUM_VLS || address[7:4] == 15) ? 32'hFFFF_FFFF : 0;
    if (address[9:8] == 3) return (address[7:5] == 0 && address[4:2] < 7) ? 32'hFFFF_FFFF : 0;
    return 0;
  endfunction

  function automatic bit read_only(logic [16:0] address);
    return address[16:6] == 0 && (address[5:2] == 0 || address[5:2] == 4);
  endfunction

  function automatic bit is_window(logic [16:0] address);
    return address[16] || address[16:9] == 8'h04;
  endfunction

  function automatic logic [31:0] status_value();
    return {14'd0, xbar_init_req, link_open, 16'(region_pending)};
  endfunction

  task automatic model_reset();
    model.delete();
    model[0] = {16'h5350, 4'd0, 4'(NUM_VLS), 8'd1};
    model[1] = 0;
    model[2] = 256;
    model[3] = 255;
    model[5] = 0;
    model[6] = 0;
    for (int queue = 0; queue < NQ; queue++) begin
      // VL0 owns rows 0..247, VL15 rows 248..255, other VLs start empty
      logic [7:0] first;
      logic [7:0] last;
      first = (queue == 0) ? 8'd0 : (queue == NQ - 1) ? 8'd248 : 8'd1;
      last = (queue == 0) ? 8'd247 : (queue == NQ - 1) ? 8'd255 : 8'd0;
      model[15'h10 + 15'(queue_code(queue))] = {16'd0, last, first};
      for (int kind = 0; kind < 4; kind++) model[15'h80 + 15'(queue_code(queue)) * 4 + 15'(kind)] = 0;
    end
    for (int entry = 0; entry < 32; entry++) begin
      model[15'h20 + 15'(entry)] = 0;
      model[15'h40 + 15'(entry)] = {16'd0, 8'd4, 4'd0, 4'(entry % NUM_VLS)};
    end
    for (int index = 0; index < 7; index++) model[15'hC0 + 15'(index)] = 0;
  endtask

  function automatic logic [31:0] lane_mask(logic [1:0] offset, logic [2:0] size);
    case (size)
      0: return 32'hFF << (8 * offset);
      1: return offset[1] ? 32'hFFFF_0000 : 32'h0000_FFFF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // pipelined AHB-Lite master

  typedef struct {
    logic [16:0] address;
    bit          write;
    logic [2:0]  size;
    logic [31:0] data;
    bit          error;
    bit          check;
    logic [31:0] expected;
    logic [31:0] compare;
    int          waits;
    int          busy;
    bit          sequential;
    int          address_cycle;
  } transfer_t;

  transfer_t queue [$];
  int        idle_percent = 0;
  int        edges = 0;

  always @(posedge clk) edges <= edges + 1;

  // completed transfers, for checks that the model cannot make
  transfer_t   done_log [$];
  logic [31:0] done_data [$];

  // expected outcome from the model, at the time the transfer completes
  task automatic complete(ref transfer_t item, input logic response, input logic [31:0] data);
    logic [31:0] lanes = lane_mask(item.address[1:0], item.size);
    logic [14:0] word = item.address[16:2];
    bit          expect_error = item.error;
    done_log.push_back(item);
    done_data.push_back(data);
    if (response !== expect_error) begin
      fail($sformatf("response at %h: hresp %b expected %b", item.address, response, expect_error));
      return;
    end
    if (expect_error) return;
    if (is_window(item.address) && item.waits < 2) fail($sformatf("window access at %h took %0d waits", item.address, item.waits));
    // a register read takes one wait state and a register write none
    if (!is_window(item.address) && item.waits != (item.write ? 0 : 1))
      fail($sformatf("register %s at %h took %0d waits", item.write ? "write" : "read", item.address, item.waits));
    if (item.write) begin
      if (!read_only(item.address) && !is_window(item.address)) begin
        logic [31:0] mask = lanes & word_mask(item.address);
        model[word] = (model[word] & ~mask) | (item.data & mask);
      end
    end else if (item.check) begin
      if (((data ^ item.expected) & item.compare) != 0) fail($sformatf("read %h: %h expected %h", item.address, data, item.expected));
    end else if (!is_window(item.address)) begin
      // unused bits read as zero, and the model keeps them zero
      logic [31:0] expected = (word[14:0] == 4) ? status_value() : model[word];
      if (((data ^ expected) & lanes) != 0) fail($sformatf("read %h: %h expected %h", item.address, data, expected));
    end
  endtask

  // The master runs all the time and takes transfers from the queue. An ERROR
  // must take two cycles. hwdata carries random data in every cycle that is not
  // the data phase of a write, and a transfer may be preceded by BUSY cycles
  // that show its own address, as inside a burst.
  transfer_t presented;
  transfer_t data_phase;
  bit        presenting = 0;
  bit        in_data = 0;
  bit        error_first = 0;
  bit        master_reset = 0;
  int        busy_left = 0;

  initial begin
    forever begin
      logic ready;
      @(negedge clk);
      if (master_reset) begin
        presenting = 0;
        in_data = 0;
        error_first = 0;
        queue.delete();
      end
      ready = hreadyout;

      // data phase of this cycle
      hwdata = $urandom;
      if (in_data) begin
        if (data_phase.write) hwdata = data_phase.data;
        if (hresp && !ready) begin
          if (error_first) fail("ERROR first cycle repeated");
          error_first = 1;
        end else if (ready) begin
          if (data_phase.error && !error_first) fail($sformatf("ERROR at %h without its first cycle", data_phase.address));
          error_first = 0;
          complete(data_phase, hresp, hrdata);
          in_data = 0;
        end else begin
          data_phase.waits++;
        end
      end

      // address phase of this cycle
      if (!master_reset) begin
        if (!presenting && queue.size() > 0 && $urandom_range(99) >= idle_percent) begin
          presented = queue.pop_front();
          presenting = 1;
          busy_left = presented.busy;
        end
        hsel = presenting ? 1'b1 : 1'($urandom);
        htrans = presenting ? (presented.sequential ? 2'b11 : 2'b10) : ($urandom_range(1) ? 2'b01 : 2'b00);
        haddr = presenting ? presented.address : 17'($urandom);
        hwrite = presenting ? presented.write : 1'($urandom);
        hsize = presenting ? presented.size : 3'($urandom);
        if (presenting && busy_left > 0) htrans = 2'b01;
      end

      if (ready && presenting) begin
        if (busy_left > 0) begin
          busy_left--;
        end else begin
          data_phase = presented;
          data_phase.waits = 0;
          data_phase.address_cycle = edges;
          in_data = 1;
          presenting = 0;
        end
      end
    end
  end

  // wait until every queued transfer has completed
  task automatic run_queue();
    int guard = 0;
    while (queue.size() > 0 || presenting || in_data) begin
      @(negedge clk);
      guard++;
      if (guard > 100000) begin
        fail("master stuck");
        return;
      end
    end
  endtask

  function automatic transfer_t access(logic [16:0] address, bit write, logic [2:0] size, logic [31:0] data);
    transfer_t item;
    item.address = address;
    item.write = write;
    item.size = size;
    item.data = data;
    item.error = word_mask(address) == 0 || size > 2 || (size == 1 && address[0]) || (size == 2 && address[1:0] != 0)
              || (test_mbist && is_window(address));
    item.check = 0;
    item.waits = 0;
    item.busy = 0;
    item.sequential = 0;
    item.address_cycle = 0;
    return item;
  endfunction

  task automatic push(logic [16:0] address, bit write, logic [2:0] size, logic [31:0] data);
    queue.push_back(access(address, write, size, data));
  endtask

  task automatic push_read_check(logic [16:0] address, logic [31:0] expected, logic [31:0] compare);
    transfer_t item = access(address, 0, 2, 0);
    item.check = 1;
    item.expected = expected;
    item.compare = compare;
    queue.push_back(item);
  endtask

  // a random mapped register address
  function automatic logic [16:0] register_address();
    logic [16:0] address;
    do begin
      case ($urandom_range(5))
        0: address = 17'(4 * $urandom_range(6));
        1: address = 17'h40 + 17'(4 * $urandom_range(15));
        2: address = 17'h80 + 17'(4 * $urandom_range(63));
        3: address = 17'h200 + 17'(4 * $urandom_range(63));
        4: address = 17'h300 + 17'(4 * $urandom_range(6));
        default: address = 17'(4 * $urandom_range(6));
      endcase
    end while (word_mask(address) == 0);
    return address;
  endfunction

  // ---------------------------------------------------------------------------
  // table and map stand-in

  int  window_accesses = 0;
  int  window_delay_max = 4;
  bit  window_blocked = 0;

  initial begin
    forever begin
      @(negedge clk);
      tbl_done = 1'b0;
      map_done = 1'b0;
      if ((tbl_req || map_req) && !window_blocked) begin
        bit          is_table;
        logic        write;
        logic [11:0] address;
        logic [31:0] data;
        logic [3:0]  strobe;
        logic [31:0] mask;
        int          delay;
        is_table = tbl_req;
        write = is_table ? tbl_write : map_write;
        address = is_table ? tbl_addr : 12'(map_addr);
        data = is_table ? tbl_wdata : map_wdata;
        strobe = is_table ? tbl_wstrb : map_wstrb;
        mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
        delay = $urandom_range(window_delay_max);
        if (tbl_req && map_req) fail("table and map requests together");
        repeat (delay) begin
          @(negedge clk);
          if ((is_table ? tbl_req : map_req) !== 1'b1) fail("request dropped early");
          if ((is_table ? tbl_addr : 12'(map_addr)) !== address) fail("request address moved");
          if ((is_table ? tbl_write : map_write) !== write) fail("request direction moved");
          if (write && (is_table ? tbl_wdata : map_wdata) !== data) fail("request data moved");
        end
        if (is_table) begin
          tbl_rdata = table_memory[address];
          if (write) table_memory[address] = (table_memory[address] & ~mask) | (data & mask);
          tbl_done = 1'b1;
        end else begin
          map_rdata = map_memory[address[6:0]];
          if (write) map_memory[address[6:0]] = (map_memory[address[6:0]] & ~mask) | (data & mask);
          map_done = 1'b1;
        end
        window_accesses++;
        @(negedge clk);
        tbl_done = 1'b0;
        map_done = 1'b0;
        if (tbl_req || map_req) fail("request still high the cycle after done");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // checks of the configuration outputs against the model

  task automatic check_outputs();
    if (cfg_default_port !== model[1][5:0]) fail("cfg_default_port");
    if (cfg_pace_rate !== model[2][8:0]) fail("cfg_pace_rate");
    if (cfg_hp_limit !== model[3][7:0]) fail("cfg_hp_limit");
    if (cfg_ecc_flip !== {model[6][6:0], model[5]}) fail("cfg_ecc_flip");
    for (int queue = 0; queue < NQ; queue++) begin
      logic [31:0] value = model[15'h10 + 15'(queue_code(queue))];
      if (cfg_region_first[8*queue +: 8] !== value[7:0]) fail($sformatf("cfg_region_first %0d", queue));
      if (cfg_region_last[8*queue +: 8] !== value[15:8]) fail($sformatf("cfg_region_last %0d", queue));
    end
    for (int entry = 0; entry < 32; entry++) begin
      logic [31:0] high = model[15'h20 + 15'(entry)];
      logic [31:0] low = model[15'h40 + 15'(entry)];
      if (cfg_arb_high_vl[4*entry +: 4] !== high[3:0]) fail($sformatf("cfg_arb_high_vl %0d", entry));
      if (cfg_arb_high_weight[8*entry +: 8] !== high[15:8]) fail($sformatf("cfg_arb_high_weight %0d", entry));
      if (cfg_arb_low_vl[4*entry +: 4] !== low[3:0]) fail($sformatf("cfg_arb_low_vl %0d", entry));
      if (cfg_arb_low_weight[8*entry +: 8] !== low[15:8]) fail($sformatf("cfg_arb_low_weight %0d", entry));
    end
  endtask

  // every mapped register word, read back
  task automatic read_all();
    for (int word = 0; word < 15'h100; word++) begin
      if (word_mask(17'(4 * word)) != 0) push(17'(4 * word), 0, 2, 0);
    end
    run_queue();
  endtask

  // ---------------------------------------------------------------------------
  // directed parts

  task automatic reset_pulse();
    master_reset = 1;
    @(negedge clk);
    rst_n = 1'b0;
    // transfers presented in reset are ignored
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b1;
    hsize = 3'd2;
    haddr = 17'h4;
    hwdata = 32'h2A;
    repeat (3) begin
      @(negedge clk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("hreadyout low or ERROR in reset");
    end
    hsel = 1'b0;
    htrans = 2'b00;
    rst_n = 1'b1;
    master_reset = 0;
    model_reset();
  endtask

  task automatic test_reset_values();
    read_all();
    check_outputs();
  endtask

  task automatic test_sizes();
    // every size and lane on RW registers, each followed by a read
    for (int round = 0; round < 400; round++) begin
      logic [16:0] address = register_address();
      logic [2:0]  size = 3'($urandom_range(2));
      logic [1:0]  offset = size == 0 ? 2'($urandom) : (size == 1 ? {1'($urandom), 1'b0} : 2'b00);
      push(address | 17'(offset), 1, size, $urandom);
      if ($urandom_range(1)) push(address | 17'(offset), 0, size, 0);
      if ($urandom_range(3) == 0) push(register_address(), 0, 2, 0);
    end
    run_queue();
    read_all();
    check_outputs();
  endtask

  task automatic test_errors();
    logic [16:0] unmapped [$] = '{17'h1C, 17'h3C, 17'h60, 17'h78, 17'h180, 17'h1FC, 17'h280, 17'h2E0,
                                   17'h31C, 17'h37C, 17'h400, 17'h7FC, 17'hA00, 17'hFFFC, 17'h14000, 17'h1FFFC};
    foreach (unmapped[index]) begin
      push(unmapped[index], index % 2, 2, $urandom);
      push(17'h4, 0, 2, 0);
    end
    // unsupported sizes and misaligned
    push(17'h8, 0, 3, 0);
    push(17'h8, 1, 4, 32'h1);
    push(17'h9, 0, 1, 0);
    push(17'hA, 1, 2, 32'h1);
    push(17'h10002, 0, 2, 0);
    push(17'h8, 0, 2, 0);
    run_queue();
    // windows during memory BIST
    test_mbist = 1'b1;
    repeat (2) @(negedge clk);
    push(17'h10000, 0, 2, 0);
    push(17'h800, 1, 2, 32'h5);
    push(17'h8, 0, 2, 0);
    run_queue();
    test_mbist = 1'b0;
    repeat (2) @(negedge clk);
    read_all();
  endtask

  task automatic test_windows();
    logic [11:0] table_words [$];
    for (int round = 0; round < 300; round++) begin
      bit          table_side = $urandom_range(1);
      logic [16:0] address = table_side ? 17'h10000 + 17'(4 * $urandom_range(4095)) : 17'h800 + 17'(4 * $urandom_range(127));
      logic [2:0]  size = 3'($urandom_range(2));
      logic [1:0]  offset = size == 0 ? 2'($urandom) : (size == 1 ? {1'($urandom), 1'b0} : 2'b00);
      logic [31:0] data = $urandom;
      logic [31:0] lanes = lane_mask(offset, size);
      logic [31:0] previous;
      if (table_side) previous = table_memory[address[13:2]];
      else previous = map_memory[address[8:2]];
      push(address | 17'(offset), 1, size, data);
      push_read_check(address, (previous & ~lanes) | (data & lanes), 32'hFFFF_FFFF);
      if (table_side) table_memory[address[13:2]] = (previous & ~lanes) | (data & lanes);
      else map_memory[address[8:2]] = (previous & ~lanes) | (data & lanes);
      // back-to-back with a register access
      if ($urandom_range(1)) push(register_address(), $urandom_range(1), 2, $urandom);
      run_queue();
    end
    // the stand-in applies writes itself; undo the bench's own update
  endtask

  // counters: write versus event, and reads previous the event
  task automatic test_counters();
    logic [16:0] address;
    // events only, one queue and kind at a time
    for (int queue = 0; queue < NQ; queue++) begin
      for (int kind = 0; kind < 4; kind++) begin
        int count = $urandom_range(1, 20);
        for (int pulse = 0; pulse < count; pulse++) begin
          @(negedge clk);
          case (kind)
            0: ev_rx_packet[queue] = 1'b1;
            1: ev_rx_block[queue] = 1'b1;
            2: ev_tx_packet[queue] = 1'b1;
            default: ev_tx_block[queue] = 1'b1;
          endcase
          @(negedge clk);
          ev_rx_packet = '0;
          ev_rx_block = '0;
          ev_tx_packet = '0;
          ev_tx_block = '0;
        end
        model[15'h80 + 15'(queue_code(queue)) * 4 + 15'(kind)] += 32'(count);
      end
    end
    for (int index = 0; index < 7; index++) begin
      int count = $urandom_range(1, 20);
      repeat (count) begin
        @(negedge clk);
        ev_error[index] = 1'b1;
        @(negedge clk);
        ev_error = '0;
      end
      model[15'hC0 + 15'(index)] += 32'(count);
    end
    repeat (3) @(negedge clk);
    read_all();

    // back-to-back events count every cycle
    @(negedge clk);
    ev_rx_block[0] = 1'b1;
    repeat (100) @(negedge clk);
    ev_rx_block[0] = 1'b0;
    model[15'h81] += 100;
    repeat (3) @(negedge clk);
    read_all();

    // An event in the write's address-phase cycle or later adds on top of the
    // written value. The transfer is queued after a rising edge, so the master
    // presents it in the cycle of the next falling edge: that cycle is the
    // address phase.
    address = 17'h204;
    for (int lag = -3; lag <= 3; lag++) begin
      logic [31:0] value = $urandom;
      for (int cycle = 1; cycle <= 10; cycle++) begin
        @(negedge clk);
        ev_rx_block[0] = (cycle == 5 + lag);
        if (cycle == 3) begin
          @(posedge clk);
          push(address, 1, 2, value);
        end
      end
      ev_rx_block[0] = 1'b0;
      run_queue();
      repeat (3) @(negedge clk);
      model[15'h81] = value + (lag >= -1 ? 1 : 0);
      push(address, 0, 2, 0);
      run_queue();
    end

    // a read returns the count as it was before its address phase cycle
    for (int lag = -3; lag <= 3; lag++) begin
      logic [31:0] previous = model[15'h81];
      for (int cycle = 1; cycle <= 10; cycle++) begin
        @(negedge clk);
        ev_rx_block[0] = (cycle == 4 + lag);
        if (cycle == 3) begin
          @(posedge clk);
          push_read_check(address, previous + (lag < 0 ? 1 : 0), 32'hFFFF_FFFF);
        end
      end
      ev_rx_block[0] = 1'b0;
      run_queue();
      model[15'h81] = previous + 1;
      repeat (3) @(negedge clk);
    end

    // byte write of a counter keeps the other lanes
    push(17'h301, 1, 0, 32'hAB00);
    push(17'h302, 1, 1, 32'h1234_0000);
    run_queue();
    read_all();
  endtask

  task automatic test_ecc_clear();
    push(17'h14, 1, 2, 32'hDEAD_BEEF);
    push(17'h18, 1, 2, 32'h55);
    run_queue();
    repeat (2) @(negedge clk);
    if (cfg_ecc_flip !== {7'h55, 32'hDEAD_BEEF}) fail("ECC flip masks not set");
    @(negedge clk);
    ecc_flip_used = 1'b1;
    @(negedge clk);
    ecc_flip_used = 1'b0;
    @(negedge clk);
    if (cfg_ecc_flip !== '0) fail("ECC flip masks not cleared");
    model[5] = 0;
    model[6] = 0;
    read_all();
  endtask

  task automatic test_status();
    region_pending = NQ'($urandom);
    link_open = 1'b1;
    xbar_init_req = 1'b1;
    repeat (2) @(negedge clk);
    push(17'h10, 0, 2, 0);
    push(17'h10, 1, 2, 32'hFFFF_FFFF);
    push(17'h0, 1, 2, 32'hFFFF_FFFF);
    push(17'h10, 0, 2, 0);
    push(17'h0, 0, 2, 0);
    run_queue();
    link_open = 1'b0;
    repeat (2) @(negedge clk);
    push(17'h10, 0, 2, 0);
    run_queue();
  endtask

  task automatic push_beat(logic [16:0] address, bit write, logic [31:0] data, bit sequential, int busy);
    transfer_t item = access(address, write, 2, data);
    item.sequential = sequential;
    item.busy = busy;
    queue.push_back(item);
  endtask

  // back-to-back transfers: bursts with BUSY beats, a read right behind a write
  // of every register kind, registers next to table and map waits, and a counter
  // written and read while it counts every cycle
  task automatic test_pipeline();
    logic [16:0] kinds [$] = '{17'h4, 17'h8, 17'hC, 17'h14, 17'h18, 17'h40, 17'h7C, 17'h84, 17'hFC, 17'h100, 17'h17C,
                               17'h200, 17'h20C, 17'h2F4, 17'h300, 17'h318};
    logic [16:0] address;
    logic [31:0] data;
    int          event_cycles [$];
    int          first;
    int          base;
    transfer_t   read_first;
    transfer_t   written;
    transfer_t   read_second;
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [31:0] final_data;
    int          seen;

    // INCR4 write with a BUSY beat, then INCR4 read with two
    push_beat(17'h100, 1, 32'h0203, 0, 0);
    push_beat(17'h104, 1, 32'h0302, 1, 0);
    push_beat(17'h108, 1, 32'h0401, 1, 1);
    push_beat(17'h10C, 1, 32'h0500, 1, 0);
    push_beat(17'h100, 0, 0, 0, 0);
    push_beat(17'h104, 0, 0, 1, 0);
    push_beat(17'h108, 0, 0, 1, 2);
    push_beat(17'h10C, 0, 0, 1, 0);
    run_queue();
    if (model[15'h40] != 32'h0203 || model[15'h43] != 32'h0500) fail("burst model");
    check_outputs();

    // write then read of the same word, back to back, for every kind; then two
    // writes of different words followed by reads of both
    for (int round = 0; round < 20; round++) begin
      foreach (kinds[index]) begin
        push(kinds[index], 1, 2, $urandom);
        push(kinds[index], 0, 2, 0);
      end
      for (int pair = 0; pair < 8; pair++) begin
        logic [16:0] other = kinds[$urandom_range(kinds.size() - 1)];
        address = kinds[$urandom_range(kinds.size() - 1)];
        push(address, 1, 2, $urandom);
        push(other, 1, 2, $urandom);
        push(address, 0, 2, 0);
        push(other, 0, 2, 0);
      end
      run_queue();
    end
    check_outputs();

    // registers right before and after table and map accesses
    for (int round = 0; round < 40; round++) begin
      bit table_side = round % 2;
      logic [16:0] window = table_side ? 17'h10000 + 17'(4 * $urandom_range(4095)) : 17'h800 + 17'(4 * $urandom_range(127));
      address = kinds[$urandom_range(kinds.size() - 1)];
      data = $urandom;
      push(address, 1, 2, $urandom);
      push(window, 1, 2, data);
      push(address, 0, 2, 0);
      push_read_check(window, data, 32'hFFFF_FFFF);
      push(address, 1, 2, $urandom);
      push(address, 0, 2, 0);
      if (table_side) table_memory[window[13:2]] = data;
      else map_memory[window[8:2]] = data;
      run_queue();
    end

    // tx packets of queue 1 count every cycle while the counter is read,
    // written and read again
    address = 17'h218;
    base = model[15'h86];
    fork
      begin
        repeat (200) begin
          @(negedge clk);
          ev_tx_packet[1] = 1'b1;
          event_cycles.push_back(edges);
        end
        @(negedge clk);
        ev_tx_packet[1] = 1'b0;
      end
      begin
        repeat (40) @(negedge clk);
        first = done_log.size();
        push_read_check(address, 0, 0);
        push(address, 1, 2, 32'd5000);
        push_read_check(address, 0, 0);
        run_queue();
      end
    join
    repeat (3) @(negedge clk);
    push_read_check(address, 0, 0);
    run_queue();
    read_first = done_log[first];
    written = done_log[first + 1];
    read_second = done_log[first + 2];
    first_data = done_data[first];
    second_data = done_data[first + 2];
    final_data = done_data[first + 3];
    seen = 0;
    foreach (event_cycles[index]) if (event_cycles[index] < read_first.address_cycle) seen++;
    if (first_data != 32'(base + seen))
      fail($sformatf("counter read before the write %0d, expected %0d", first_data, base + seen));
    seen = 0;
    foreach (event_cycles[index]) if (event_cycles[index] >= written.address_cycle && event_cycles[index] < read_second.address_cycle) seen++;
    if (second_data != 32'(5000 + seen))
      fail($sformatf("counter read after the write %0d, expected %0d", second_data, 5000 + seen));
    seen = 0;
    foreach (event_cycles[index]) if (event_cycles[index] >= written.address_cycle) seen++;
    if (final_data != 32'(5000 + seen))
      fail($sformatf("counter after the events %0d, expected %0d", final_data, 5000 + seen));
    if (written.address_cycle != read_first.address_cycle + 2 || read_second.address_cycle != written.address_cycle + 1)
      fail("counter transfers not back to back");
    model[15'h86] = final_data;
    read_all();
  endtask

  // A write of ones with a read of the same word right behind it, so that the read's first
  // data-phase cycle is the cycle in which the write lands. The read shows the word's fields only.
  task automatic write_then_read(logic [16:0] address, logic [2:0] size, logic [31:0] data);
    logic [14:0] word = address[16:2];
    logic [31:0] mask = lane_mask(address[1:0], size) & word_mask(address);
    logic [31:0] expected = (model[word] & ~mask) | (data & mask);
    int          first = done_log.size();
    push(address, 1, size, data);
    push_read_check({address[16:2], 2'b00}, expected, 32'hFFFF_FFFF);
    run_queue();
    if (done_log[first + 1].address_cycle != done_log[first].address_cycle + 1)
      fail($sformatf("read of %h not right behind the write", address));
  endtask

  task automatic test_forward_unused();
    // DEFAULT_PORT: every byte lane, then a full word
    for (int lane = 0; lane < 4; lane++)
      write_then_read(17'h4 + 17'(lane), 0, 32'hFFFF_FFFF);
    write_then_read(17'h4, 2, 32'h0000_0015);
    write_then_read(17'h4, 2, 32'hFFFF_FFFF);

    // PACE: ones to the upper half, then the lower half
    write_then_read(17'hA, 1, 32'hFFFF_FFFF);
    write_then_read(17'h8, 1, 32'hFFFF_FFFF);
    write_then_read(17'h8, 2, 32'h0000_00DE);

    // HP_LIMIT, the ECC flip masks, a range, and entries of both tables
    write_then_read(17'hC, 2, 32'hFFFF_FFFF);
    write_then_read(17'hE, 1, 32'hFFFF_FFFF);
    write_then_read(17'h14, 2, 32'hFFFF_FFFF);
    write_then_read(17'h18, 2, 32'hFFFF_FFFF);
    write_then_read(17'h14, 2, 32'h0);
    write_then_read(17'h18, 2, 32'h0);
    write_then_read(17'h44, 2, 32'hFFFF_FFFF);
    write_then_read(17'h7C, 1, 32'hFFFF_FFFF);
    write_then_read(17'h7E, 1, 32'hFFFF_FFFF);
    for (int lane = 0; lane < 4; lane++) begin
      write_then_read(17'h88 + 17'(lane), 0, 32'hFFFF_FFFF);
      write_then_read(17'h104 + 17'(lane), 0, 32'hFFFF_FFFF);
    end
    write_then_read(17'hFC, 2, 32'hFFFF_FFFF);
    write_then_read(17'h17C, 2, 32'hFFFF_FFFF);

    // counters hold every bit
    write_then_read(17'h20C, 2, 32'hFFFF_FFFF);
    write_then_read(17'h304, 2, 32'hFFFF_FFFF);
    check_outputs();
  endtask

  // random mix of everything with idle cycles
  task automatic test_random();
    idle_percent = 30;
    for (int round = 0; round < 2000; round++) begin
      case ($urandom_range(9))
        0: push(17'($urandom) & 17'h1FFFC, $urandom_range(1), 3'($urandom_range(2)), $urandom);
        1: push(17'h10000 + 17'(4 * $urandom_range(4095)), 0, 2, 0);
        2: push(17'h800 + 17'(4 * $urandom_range(127)), 0, 2, 0);
        default: push(register_address(), $urandom_range(1), 2, $urandom);
      endcase
    end
    run_queue();
    idle_percent = 0;
    read_all();
    check_outputs();
  endtask

  initial begin
    foreach (table_memory[index]) table_memory[index] = $urandom;
    foreach (map_memory[index]) map_memory[index] = $urandom;
    model_reset();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // first cycle after reset: a write then a read
    push(17'h4, 1, 2, 32'h15);
    push(17'h4, 0, 2, 0);
    run_queue();

    test_reset_values();
    test_sizes();
    test_errors();
    test_windows();
    test_counters();
    test_ecc_clear();
    test_status();
    test_pipeline();
    test_forward_unused();
    test_random();

    // reset in mid-traffic, then a write in the first cycle after it
    push(17'h8, 1, 2, 32'h33);
    repeat (2) @(negedge clk);
    reset_pulse();
    // the synchronous reset is released at the next edge
    push(17'hC, 1, 2, 32'h77);
    push(17'hC, 0, 2, 0);
    push(17'h8, 0, 2, 0);
    run_queue();
    test_reset_values();

    // reset during a window wait
    window_blocked = 1;
    push(17'h10000, 0, 2, 0);
    repeat (6) @(negedge clk);
    if (!tbl_req || hreadyout) fail("window wait not seen");
    reset_pulse();
    window_blocked = 0;
    @(negedge clk);
    if (tbl_req || !hreadyout) fail("window wait survived reset");
    test_reset_values();

    $display("window accesses %0d", window_accesses);
    if (window_accesses < 600) fail("too few window accesses");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
