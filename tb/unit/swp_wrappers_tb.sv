// Unit bench of the three memory wrappers: access, bypass and BIST collar.
// With +fault the 256x128 model has a stuck bit and only its collar must fail.

`timescale 1ns/1ps

module swp_wrappers_tb;

  logic clk = 1'b0;
  logic test_mode = 1'b0;
  int   errors = 0;
  bit   fault_expected;

  always #0.5555 clk = ~clk;

  // buffer macro wrapper
  logic         buffer_ce = 1'b0;
  logic         buffer_write = 1'b0;
  logic [7:0]   buffer_addr = '0;
  logic [127:0] buffer_wdata = '0;
  logic [127:0] buffer_rdata;

  // table macro wrapper
  logic         table_ce = 1'b0;
  logic         table_write = 1'b0;
  logic [10:0]  table_addr = '0;
  logic [38:0]  table_wdata = '0;
  logic [38:0]  table_rdata;

  // map macro wrapper
  logic         map_write = 1'b0;
  logic [5:0]   map_waddr = '0;
  logic [63:0]  map_wdata = '0;
  logic [63:0]  map_wmask = '0;
  logic         map_read = 1'b0;
  logic [5:0]   map_raddr = '0;
  logic [63:0]  map_rdata;

  // BIST bus
  logic         bist_active = 1'b0;
  logic         bist_write = 1'b0;
  logic         bist_read = 1'b0;
  logic         bist_data = 1'b0;
  logic         bist_clear = 1'b1;
  logic [10:0]  bist_addr = '0;
  logic [2:0]   bist_fail;

  swp_sram_256x128 u_buffer (
    .clk (clk), .test_mode (test_mode),
    .ce (buffer_ce), .write (buffer_write), .addr (buffer_addr), .wdata (buffer_wdata), .rdata (buffer_rdata),
    .bist_active (bist_active), .bist_write (bist_write), .bist_read (bist_read), .bist_data (bist_data),
    .bist_clear (bist_clear), .bist_addr (bist_addr), .bist_fail (bist_fail[0])
  );

  swp_sram_2048x39 u_table (
    .clk (clk), .test_mode (test_mode),
    .ce (table_ce), .write (table_write), .addr (table_addr), .wdata (table_wdata), .rdata (table_rdata),
    .bist_active (bist_active), .bist_write (bist_write), .bist_read (bist_read), .bist_data (bist_data),
    .bist_clear (bist_clear), .bist_addr (bist_addr), .bist_fail (bist_fail[1])
  );

  swp_rf_64x64 u_map (
    .clk (clk), .test_mode (test_mode),
    .write (map_write), .waddr (map_waddr), .wdata (map_wdata), .wmask (map_wmask),
    .read (map_read), .raddr (map_raddr), .rdata (map_rdata),
    .bist_active (bist_active), .bist_write (bist_write), .bist_read (bist_read), .bist_data (bist_data),
    .bist_clear (bist_clear), .bist_addr (bist_addr), .bist_fail (bist_fail[2])
  );

  // reference contents
  logic [127:0] buffer_model [256];
  logic [38:0]  table_model [2048];
  logic [63:0]  map_model [64];
  bit           buffer_known [256];
  bit           table_known [2048];
  bit           map_known [64];

  task automatic check(string what, logic [127:0] seen, logic [127:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("MISMATCH %s: seen %h expected %h", what, seen, expected);
    end
  endtask

  task automatic idle_inputs();
    buffer_ce = 1'b0;
    buffer_write = 1'b0;
    table_ce = 1'b0;
    table_write = 1'b0;
    map_write = 1'b0;
    map_read = 1'b0;
  endtask

  // contents written behind the reference model
  task automatic forget();
    buffer_known = '{default: 1'b0};
    table_known = '{default: 1'b0};
    map_known = '{default: 1'b0};
  endtask

  // random accesses on every wrapper at once, checked the cycle after each read
  task automatic random_traffic(int cycles);
    bit           buffer_pending;
    bit           table_pending;
    bit           map_pending;
    logic [127:0] buffer_expected;
    logic [38:0]  table_expected;
    logic [63:0]  map_expected;
    int           checked = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (buffer_pending) begin
        check("buffer read", buffer_rdata, buffer_expected);
        checked++;
      end
      if (table_pending) begin
        check("table read", 128'(table_rdata), 128'(table_expected));
        checked++;
      end
      if (map_pending) begin
        check("map read", 128'(map_rdata), 128'(map_expected));
        checked++;
      end
      buffer_pending = 1'b0;
      table_pending = 1'b0;
      map_pending = 1'b0;

      // buffer: small address range so reads hit written rows
      buffer_ce = ($urandom_range(3) != 0);
      buffer_addr = 8'($urandom_range(15)) | (cycle[0] ? 8'hF0 : 8'h00);
      buffer_write = buffer_ce && (!buffer_known[buffer_addr] || $urandom_range(1) == 1);
      buffer_wdata = {$urandom, $urandom, $urandom, $urandom};
      if (buffer_ce && buffer_write) begin
        buffer_model[buffer_addr] = buffer_wdata;
        buffer_known[buffer_addr] = 1'b1;
      end else if (buffer_ce) begin
        buffer_pending = 1'b1;
        buffer_expected = buffer_model[buffer_addr];
      end

      // table
      table_ce = ($urandom_range(3) != 0);
      table_addr = 11'($urandom_range(7)) | (cycle[1] ? 11'h7F8 : 11'h000);
      table_write = table_ce && (!table_known[table_addr] || $urandom_range(1) == 1);
      table_wdata = 39'({$urandom, $urandom});
      if (table_ce && table_write) begin
        table_model[table_addr] = table_wdata;
        table_known[table_addr] = 1'b1;
      end else if (table_ce) begin
        table_pending = 1'b1;
        table_expected = table_model[table_addr];
      end

      // map: masked writes, reads of the same row in the same cycle return old data
      map_waddr = 6'($urandom_range(3));
      map_raddr = 6'($urandom_range(3));
      map_wdata = {$urandom, $urandom};
      map_wmask = map_known[map_waddr] ? {$urandom, $urandom} : '1;
      map_write = !map_known[map_waddr] || $urandom_range(1) == 1;
      map_read = map_known[map_raddr] && $urandom_range(1) == 1;
      if (map_read) begin
        map_pending = 1'b1;
        map_expected = map_model[map_raddr];
      end
      if (map_write) begin
        map_model[map_waddr] = (map_model[map_waddr] & ~map_wmask) | (map_wdata & map_wmask);
        map_known[map_waddr] = 1'b1;
      end
    end
    @(negedge clk);
    idle_inputs();
    if (checked < cycles) begin
      errors++;
      $display("MISMATCH too few reads checked: %0d", checked);
    end
  endtask

  // a held output after idle cycles
  task automatic read_hold();
    logic [127:0] buffer_seen;
    logic [63:0]  map_seen;
    @(negedge clk);
    buffer_ce = 1'b1;
    buffer_write = 1'b0;
    buffer_addr = 8'h03;
    map_read = 1'b1;
    map_raddr = 6'h2;
    @(negedge clk);
    idle_inputs();
    buffer_seen = buffer_rdata;
    map_seen = map_rdata;
    buffer_addr = 8'h04;
    map_raddr = 6'h1;
    repeat (3) @(negedge clk);
    check("buffer hold", buffer_rdata, buffer_seen);
    check("map hold", 128'(map_rdata), 128'(map_seen));
  endtask

  // under test_mode rdata shows the fold of the inputs of the previous edge
  task automatic bypass();
    logic [127:0] buffer_fold;
    logic [38:0]  table_fold;
    logic [63:0]  map_fold;
    test_mode = 1'b1;
    for (int cycle = 0; cycle < 50; cycle++) begin
      @(negedge clk);
      if (cycle > 0) begin
        check("buffer bypass", buffer_rdata, buffer_fold);
        check("table bypass", 128'(table_rdata), 128'(table_fold));
        check("map bypass", 128'(map_rdata), 128'(map_fold));
      end
      buffer_ce = 1'($urandom);
      buffer_write = 1'($urandom);
      buffer_addr = 8'($urandom);
      buffer_wdata = {$urandom, $urandom, $urandom, $urandom};
      table_ce = 1'($urandom);
      table_write = 1'($urandom);
      table_addr = 11'($urandom);
      table_wdata = 39'({$urandom, $urandom});
      map_write = 1'($urandom);
      map_waddr = 6'($urandom);
      map_wdata = {$urandom, $urandom};
      map_wmask = {$urandom, $urandom};
      map_read = 1'($urandom);
      map_raddr = 6'($urandom);
      buffer_fold = buffer_wdata ^ 128'({buffer_ce, buffer_write, buffer_addr});
      table_fold = table_wdata ^ 39'({table_ce, table_write, table_addr});
      map_fold = map_wdata ^ map_wmask ^ 64'({map_read, map_raddr, map_write, map_waddr});
    end
    @(negedge clk);
    idle_inputs();
    test_mode = 1'b0;
    forget();
  endtask

  // one BIST operation on the broadcast bus
  task automatic bist_op(bit do_write, bit background, int address);
    @(negedge clk);
    bist_write = do_write;
    bist_read = !do_write;
    bist_data = background;
    bist_addr = 11'(address);
  endtask

  // March C- over 0..2047, driven by the bench
  task automatic march();
    @(negedge clk);
    bist_active = 1'b1;
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    for (int a = 0; a < 2048; a++) bist_op(1, 0, a);
    for (int a = 0; a < 2048; a++) begin bist_op(0, 0, a); bist_op(1, 1, a); end
    for (int a = 0; a < 2048; a++) begin bist_op(0, 1, a); bist_op(1, 0, a); end
    for (int a = 2047; a >= 0; a--) begin bist_op(0, 0, a); bist_op(1, 1, a); end
    for (int a = 2047; a >= 0; a--) begin bist_op(0, 1, a); bist_op(1, 0, a); end
    for (int a = 0; a < 2048; a++) bist_op(0, 0, a);
    @(negedge clk);
    bist_write = 1'b0;
    bist_read = 1'b0;
    repeat (5) @(negedge clk);
  endtask

  // a mismatch on an address out of a collar's range must not count
  task automatic out_of_range();
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_op(0, 1, 300);
    bist_op(0, 1, 2000);
    @(negedge clk);
    bist_read = 1'b0;
    repeat (5) @(negedge clk);
    check("out of range fails", 128'(bist_fail), 128'(3'b010));
  endtask

  initial begin
    fault_expected = $test$plusargs("fault");
    repeat (4) @(negedge clk);
    bist_clear = 1'b0;
    repeat (2) @(negedge clk);
    check("fails after clear", 128'(bist_fail), 128'(0));

    random_traffic(3000);
    read_hold();
    bypass();
    random_traffic(500);

    // functional inputs are ignored while the collar owns the macro
    march();
    check("March C- fails", 128'(bist_fail), fault_expected ? 128'(3'b001) : 128'(0));

    // sticky until clear
    repeat (20) @(negedge clk);
    check("fails held", 128'(bist_fail), fault_expected ? 128'(3'b001) : 128'(0));
    bist_clear = 1'b1;
    repeat (3) @(negedge clk);
    check("fails cleared", 128'(bist_fail), 128'(0));
    bist_clear = 1'b0;

    out_of_range();
    bist_active = 1'b0;
    repeat (3) @(negedge clk);
    forget();

    // functional access works again after BIST
    random_traffic(500);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
