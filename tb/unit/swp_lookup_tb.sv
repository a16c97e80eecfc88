// Unit bench of the lookup: back-to-back headers with table and map accesses in between, ECC

`timescale 1ns/1ps

module swp_lookup_tb;
  import swp_pkg::*;

  localparam int DEFAULT_PORT = 60;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5555 clk = !clk;

  logic                 header_valid = 0;
  logic [15:0]          header_dlid = '0;
  logic [3:0]           header_sl = '0;
  logic                 header_vl15 = 0;
  logic                 result_valid;
  logic [5:0]           result_port;
  logic [3:0]           result_ovl;
  logic                 tbl_req = 0;
  logic                 tbl_write = 0;
  logic [11:0]          tbl_addr = '0;
  logic [31:0]          tbl_wdata = '0;
  logic [3:0]           tbl_wstrb = '0;
  logic                 tbl_done;
  logic [31:0]          tbl_rdata;
  logic [38:0]          cfg_ecc_flip = '0;
  logic                 ecc_flip_used;
  logic                 map_req = 0;
  logic                 map_write = 0;
  logic [6:0]           map_addr = '0;
  logic [31:0]          map_wdata = '0;
  logic [3:0]           map_wstrb = '0;
  logic                 map_done;
  logic [31:0]          map_rdata;
  logic                 ev_ecc_corrected;
  logic                 ev_ecc_uncorrected;
  logic                 ev_default_port;
  logic [2:0]           bist_fail;

  swp_lookup dut (
    .clk, .rst_n, .test_mode (1'b0),
    .header_valid, .header_dlid, .header_sl, .header_vl15,
    .cfg_default_port (6'(DEFAULT_PORT)),
    .result_valid, .result_port, .result_ovl,
    .tbl_req, .tbl_write, .tbl_addr, .tbl_wdata, .tbl_wstrb, .tbl_done, .tbl_rdata,
    .cfg_ecc_flip, .ecc_flip_used,
    .map_req, .map_write, .map_addr, .map_wdata, .map_wstrb, .map_done, .map_rdata,
    .ev_ecc_corrected, .ev_ecc_uncorrected, .ev_default_port,
    .bist_active (1'b0), .bist_write (1'b0), .bist_read (1'b0), .bist_data (1'b0), .bist_clear (1'b0),
    .bist_addr ('0), .bist_fail
  );

  int cycle = 0;
  int errors = 0;
  int corrected = 0;
  int uncorrected = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string text);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // reference table (LIDs 0 to 1023) and map
  logic [7:0] entry [4096];
  logic [3:0] map_entry [64][16];

  // table and map handshakes; return the cycles from request to done
  task automatic table_access(bit write, int addr, logic [31:0] data, logic [3:0] strobe, output logic [31:0] result, output int wait_cycles);
    int start;
    @(negedge clk);
    tbl_req = 1;
    tbl_write = write;
    tbl_addr = 12'(addr);
    tbl_wdata = data;
    tbl_wstrb = strobe;
    start = cycle;
    do @(negedge clk); while (!tbl_done);
    wait_cycles = cycle - start;
    result = tbl_rdata;
    tbl_req = 0;
  endtask

  task automatic map_access(bit write, int addr, logic [31:0] data, output logic [31:0] result, output int wait_cycles);
    int start;
    @(negedge clk);
    map_req = 1;
    map_write = write;
    map_addr = 7'(addr);
    map_wdata = data;
    map_wstrb = 4'hF;
    start = cycle;
    do @(negedge clk); while (!map_done);
    wait_cycles = cycle - start;
    result = map_rdata;
    map_req = 0;
  endtask

  // headers in, results out in order
  int expect_port [$];
  int expect_ovl [$];
  int header_cycle [$];
  int latency_max = 0;
  int results = 0;
  bit traffic = 0;
  int lid_limit = 512;
  int idle_percent = 0;
  int forced_lid = -1;

  always @(negedge clk) begin
    header_valid <= 0;
    // a 400 Gb/s link leaves about one idle cycle in eight
    if (traffic && (idle_percent == 0 || $urandom % 100 >= idle_percent)) begin
      int lid;
      int sl;
      int port;
      bit vl15;
      lid = ($urandom % 10 == 0) ? 16384 + $urandom % 1000 : $urandom % lid_limit;
      if (forced_lid >= 0)
        lid = forced_lid;
      sl = $urandom % 16;
      vl15 = $urandom % 8 == 0;
      port = (lid >= 16384) ? DEFAULT_PORT : int'(entry[lid][5:0]);
      header_valid <= 1;
      header_dlid <= 16'(lid);
      header_sl <= 4'(sl);
      header_vl15 <= vl15;
      expect_port.push_back(port);
      expect_ovl.push_back(vl15 ? 15 : int'(map_entry[port][sl]));
      header_cycle.push_back(cycle);
    end
  end

  always @(negedge clk) begin
    if (rst_n && result_valid) begin
      if (expect_port.size() == 0) begin
        fail("result without a header");
      end else begin
        int port;
        int ovl;
        int latency;
        port = expect_port.pop_front();
        ovl = expect_ovl.pop_front();
        latency = cycle - header_cycle.pop_front();
        if (latency > latency_max)
          latency_max = latency;
        if (int'(result_port) != port || int'(result_ovl) != ovl)
          fail($sformatf("result port %0d ovl %0d, expected %0d %0d", result_port, result_ovl, port, ovl));
        results++;
      end
    end
    if (ev_ecc_corrected) corrected++;
    if (ev_ecc_uncorrected) uncorrected++;
  end

  initial begin
    logic [31:0] word;
    logic [31:0] data;
    int cycles;
    int worst;
    for (int i = 0; i < 4096; i++) entry[i] = 8'($urandom);
    for (int p = 0; p < 64; p++)
      for (int s = 0; s < 16; s++)
        map_entry[p][s] = 4'($urandom % NUM_VLS);
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (2) @(negedge clk);

    // program LIDs 0 to 1023 and every map row, idle
    for (int w = 0; w < 256; w++)
      table_access(1, w, {entry[4*w+3], entry[4*w+2], entry[4*w+1], entry[4*w]}, 4'hF, data, cycles);
    for (int p = 0; p < 64; p++)
      for (int h = 0; h < 2; h++) begin
        for (int s = 0; s < 8; s++)
          word[4*s +: 4] = map_entry[p][8*h+s];
        map_access(1, 2 * p + h, word, data, cycles);
      end

    // one isolated header: four cycles from the input register to the result, which the request
    // register takes one edge later
    @(negedge clk);
    traffic = 1;
    @(negedge clk);
    traffic = 0;
    repeat (10) @(negedge clk);
    $display("FIGURE header_to_result_cycles %0d", latency_max);
    if (latency_max != 4)
      fail($sformatf("isolated header took %0d cycles to its result", latency_max));

    // back-to-back headers; table reads, byte writes and map reads of rows the headers do not use
    lid_limit = 512;
    idle_percent = 12;
    traffic = 1;
    worst = 0;
    for (int n = 0; n < 40; n++) begin
      int w;
      w = 128 + $urandom % 128;
      table_access(0, w, '0, 4'h0, data, cycles);
      if (data != {entry[4*w+3], entry[4*w+2], entry[4*w+1], entry[4*w]})
        fail($sformatf("table read of word %0d returned %h", w, data));
      if (cycles > worst) worst = cycles;
      entry[4*w+1] = 8'($urandom);
      table_access(1, w, {16'd0, entry[4*w+1], 8'd0}, 4'b0010, data, cycles);
      if (cycles > worst) worst = cycles;
      map_access(0, 2 * (n % 64), '0, data, cycles);
      for (int s = 0; s < 8; s++)
        if (data[4*s +: 4] != map_entry[n % 64][s])
          fail($sformatf("map read of row %0d returned %h", n % 64, data));
      if (cycles > worst) worst = cycles;
      // the header queue drains in an idle cycle
      traffic = 0;
      @(negedge clk);
      traffic = 1;
    end
    traffic = 0;
    repeat (20) @(negedge clk);
    $display("FIGURE access_cycles_under_load %0d", worst);

    // a header every cycle: two table reads in a row, and a word write with its
    // read back, finish without an idle cycle (the queue drains in two idle
    // cycles after each pair); every word read must be its own
    idle_percent = 0;
    traffic = 1;
    repeat (8) @(negedge clk);
    worst = 0;
    for (int n = 0; n < 40; n++) begin
      int w;
      w = 128 + $urandom % 128;
      for (int k = 0; k < 2; k++) begin
        int v;
        v = (w + 17 * k) % 256;
        table_access(0, v, '0, 4'h0, data, cycles);
        if (data != {entry[4*v+3], entry[4*v+2], entry[4*v+1], entry[4*v]})
          fail($sformatf("table read %0d of word %0d at line rate returned %h", k, v, data));
        if (cycles > worst) worst = cycles;
      end
      traffic = 0;
      repeat (2) @(negedge clk);
      traffic = 1;
      entry[4*w+0] = 8'($urandom);
      entry[4*w+2] = 8'($urandom);
      table_access(1, w, {entry[4*w+3], entry[4*w+2], entry[4*w+1], entry[4*w]}, 4'hF, data, cycles);
      if (cycles > worst) worst = cycles;
      table_access(0, w, '0, 4'h0, data, cycles);
      if (data != {entry[4*w+3], entry[4*w+2], entry[4*w+1], entry[4*w]})
        fail($sformatf("table read of word %0d after its write at line rate returned %h", w, data));
      if (cycles > worst) worst = cycles;
      traffic = 0;
      repeat (2) @(negedge clk);
      traffic = 1;
    end
    traffic = 0;
    repeat (20) @(negedge clk);
    $display("FIGURE access_cycles_at_line_rate %0d", worst);

    // ECC: a single flipped data bit is corrected, a double flip sends lookups to the default port
    cfg_ecc_flip = 39'(1) << 9;
    table_access(1, 300, 32'h0102_0304, 4'hF, data, cycles);
    cfg_ecc_flip = '0;
    table_access(0, 300, '0, 4'h0, data, cycles);
    @(negedge clk);
    if (data != 32'h0102_0304 || corrected == 0)
      fail($sformatf("single flip: read %h, corrected %0d", data, corrected));
    cfg_ecc_flip = (39'(1) << 3) | (39'(1) << 20);
    table_access(1, 301, 32'h0505_0505, 4'hF, data, cycles);
    cfg_ecc_flip = '0;
    for (int b = 0; b < 4; b++) entry[4*301+b] = 8'(DEFAULT_PORT);
    lid_limit = 1024;
    forced_lid = 4 * 301 + 2;
    idle_percent = 0;
    @(negedge clk);
    traffic = 1;
    @(negedge clk);
    traffic = 0;
    repeat (10) @(negedge clk);
    if (uncorrected == 0)
      fail("double flip not reported");

    $display("results %0d corrected %0d uncorrected %0d", results, corrected, uncorrected);
    if (errors == 0 && expect_port.size() == 0 && results > 100)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
