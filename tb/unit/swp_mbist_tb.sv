// Unit bench of the TAP, the March C- engine and the eleven memory wrappers.
// With +fault the buffer macro model has a stuck bit, so the fail flags of the
// eight buffer macros must be set and no other. The status bits can be skewed
// on their way to the TAP, to model synchronizer flops that resolve apart.

`timescale 1ns/1ps

module swp_mbist_tb;
  import swp_pkg::*;

  localparam logic [3:0] IDCODE_CODE = 4'b0001;
  localparam logic [3:0] CTRL_CODE = 4'b1000;
  localparam logic [3:0] STATUS_CODE = 4'b1001;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n_pin = 1'b0;
  logic trst_n_pin = 1'b0;
  logic test_mbist = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  int   errors = 0;
  bit   fault_expected;

  always #0.5555 clk = ~clk;
  always #10 tck = ~tck;

  logic                       rst_n;
  logic                       tck_rst_n;
  logic                       mbist_start;
  logic [2:0]                 mbist_status;
  logic                       mbist_done;
  logic                       mbist_busy;
  logic [NUM_MACROS-1:0]      mbist_fail;
  logic                       bist_active;
  logic                       bist_write;
  logic                       bist_read;
  logic                       bist_data;
  logic                       bist_clear;
  logic [BIST_ADDR_WIDTH-1:0] bist_addr;
  logic [NUM_MACROS-1:0]      bist_fail;

  swp_reset_sync u_reset_sync (.clk (clk), .rst_n_in (rst_n_pin), .test_mode (1'b0), .rst_n_out (rst_n));
  swp_reset_sync u_test_reset_sync (.clk (tck), .rst_n_in (trst_n_pin), .test_mode (1'b0), .rst_n_out (tck_rst_n));

  // engine state as the count shows it
  assign mbist_busy = mbist_status == 3'b001 || mbist_status == 3'b110;
  assign mbist_done = mbist_status == 3'b011 || mbist_status == 3'b100;

  // Synchronizer skew: status bit skew_bit reaches the TAP one tck cycle late,
  // as when its first stage resolves to the old value. -1 skews no bit.
  localparam int STATUS_WIDTH = $bits(mbist_status);

  int                      skew_bit = -1;
  logic [STATUS_WIDTH-1:0] status_late;
  logic [STATUS_WIDTH-1:0] status_at_tap;

  always @(posedge tck) status_late <= mbist_status;

  always_comb begin
    for (int index = 0; index < STATUS_WIDTH; index++) begin
      status_at_tap[index] = index == skew_bit ? status_late[index] : mbist_status[index];
    end
  end

  swp_tap u_tap (
    .tck (tck), .rst_n (tck_rst_n), .tms (tms), .tdi (tdi), .tdo (tdo),
    .mbist_start (mbist_start), .mbist_status (status_at_tap), .mbist_fail (mbist_fail)
  );

  swp_mbist u_mbist (
    .clk (clk), .rst_n (rst_n), .mbist_mode (test_mbist),
    .mbist_start (mbist_start), .mbist_status (mbist_status), .mbist_fail (mbist_fail),
    .bist_active (bist_active), .bist_write (bist_write), .bist_read (bist_read), .bist_data (bist_data),
    .bist_clear (bist_clear), .bist_addr (bist_addr), .bist_fail (bist_fail)
  );

  // the eleven wrappers, functional ports idle
  for (genvar index = 0; index < 8; index++) begin : g_buffer
    logic [127:0] rdata;
    swp_sram_256x128 u_wrapper (
      .clk (clk), .test_mode (1'b0), .ce (1'b0), .write (1'b0), .addr ('0), .wdata ('0), .rdata (rdata),
      .bist_active (bist_active), .bist_write (bist_write), .bist_read (bist_read), .bist_data (bist_data),
      .bist_clear (bist_clear), .bist_addr (bist_addr), .bist_fail (bist_fail[index])
    );
  end

  for (genvar index = 0; index < 2; index++) begin : g_table
    logic [38:0] rdata;
    swp_sram_2048x39 u_wrapper (
      .clk (clk), .test_mode (1'b0), .ce (1'b0), .write (1'b0), .addr ('0), .wdata ('0), .rdata (rdata),
      .bist_active (bist_active), .bist_write (bist_write), .bist_read (bist_read), .bist_data (bist_data),
      .bist_clear (bist_clear), .bist_addr (bist_addr), .bist_fail (bist_fail[8 + index])
    );
  end

  logic [63:0] map_rdata;
  swp_rf_64x64 u_map (
    .clk (clk), .test_mode (1'b0), .write (1'b0), .waddr ('0), .wdata ('0), .wmask ('0),
    .read (1'b0), .raddr ('0), .rdata (map_rdata),
    .bist_active (bist_active), .bist_write (bist_write), .bist_read (bist_read), .bist_data (bist_data),
    .bist_clear (bist_clear), .bist_addr (bist_addr), .bist_fail (bist_fail[10])
  );

  task automatic fail(string text);
    errors++;
    $display("MISMATCH %s", text);
  endtask

  // run length, from the bus going active to done
  int  active_cycles = 0;
  int  last_run_cycles = 0;
  int  write_count = 0;
  int  read_count = 0;

  always @(posedge clk) begin
    if (bist_active) active_cycles++;
    if (bist_write) write_count++;
    if (bist_read) read_count++;
    if (mbist_done && active_cycles != 0) begin
      last_run_cycles = active_cycles;
      active_cycles = 0;
    end
    if (!bist_active && !mbist_done) active_cycles = 0;
  end

  // ---------------------------------------------------------------------------
  // TAP driver: TMS and TDI change on the falling edge, TDO is read on the rising edge

  task automatic tap_step(bit tms_value, bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    bit unused;
    repeat (5) tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic shift_ir(logic [3:0] code, output logic [3:0] captured);
    bit unused;
    tap_step(1, 0, unused);
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      bit out;
      tap_step(bit_index == 3, code[bit_index], out);
      captured[bit_index] = out;
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic shift_dr(int length, logic [63:0] data, output logic [63:0] captured);
    bit unused;
    captured = '0;
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
    tap_step(0, 0, unused);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      bit out;
      tap_step(bit_index == length - 1, data[bit_index], out);
      captured[bit_index] = out;
    end
    tap_step(1, 0, unused);
    tap_step(0, 0, unused);
  endtask

  task automatic instruction(logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured !== 4'b0001) fail($sformatf("IR capture %b", captured));
  endtask

  task automatic read_status(output logic done, output logic busy, output logic [NUM_MACROS-1:0] flags);
    logic [63:0] captured;
    shift_dr(NUM_MACROS + 2, '0, captured);
    done = captured[0];
    busy = captured[1];
    flags = captured[NUM_MACROS+1:2];
  endtask

  task automatic set_start(bit level);
    logic [63:0] captured;
    instruction(CTRL_CODE);
    shift_dr(1, 64'(level), captured);
  endtask

  // poll STATUS until done; the IR stays at MBIST_STATUS
  task automatic wait_done(output logic [NUM_MACROS-1:0] flags, output bit busy_seen);
    logic done;
    logic busy;
    int   polls = 0;
    busy_seen = 0;
    instruction(STATUS_CODE);
    do begin
      read_status(done, busy, flags);
      if (busy) busy_seen = 1;
      if (!done && flags != 0) fail("fail flags visible before done");
      polls++;
    end while (!done && polls < 400);
    if (!done) fail("BIST did not finish");
  endtask

  // Capture done and busy every seven tck cycles, once in each phase of the
  // cadence per skewed bit, and check that the captures follow the engine: idle,
  // busy and done in that order, and from done to idle when test_mbist falls.
  task automatic skew_sweep();
    logic [63:0] captured;
    int          order;
    int          state;
    int          polls;
    for (int bit_index = 0; bit_index < STATUS_WIDTH; bit_index++) begin
      for (int phase = 0; phase < 7; phase++) begin
        skew_bit = bit_index;
        set_start(1);
        instruction(STATUS_CODE);
        repeat (phase) @(negedge tck);
        order = 0;
        polls = 0;
        do begin
          shift_dr(2, '0, captured);
          state = captured[0] ? 2 : captured[1] ? 1 : 0;
          if (captured[1:0] == 2'b11) fail($sformatf("skew on bit %0d, phase %0d: busy and done together", bit_index, phase));
          if (state < order) fail($sformatf("skew on bit %0d, phase %0d: %0s after %0s", bit_index, phase,
                                            state == 0 ? "idle" : "busy", order == 1 ? "busy" : "done"));
          if (state > order) order = state;
          polls++;
        end while (order < 2 && polls < 400);
        if (order < 2) fail($sformatf("skew on bit %0d, phase %0d: done never captured", bit_index, phase));

        // stop while done
        test_mbist = 1'b0;
        order = 0;
        repeat (8) begin
          shift_dr(2, '0, captured);
          if (captured[1]) fail($sformatf("skew on bit %0d, phase %0d: busy after the stop", bit_index, phase));
          if (order == 1 && captured[0]) fail($sformatf("skew on bit %0d, phase %0d: done after idle", bit_index, phase));
          if (!captured[0]) order = 1;
        end
        if (order == 0) fail($sformatf("skew on bit %0d, phase %0d: done held after the stop", bit_index, phase));
        set_start(0);
        test_mbist = 1'b1;
      end
    end
    skew_bit = -1;
  endtask

  task automatic check_idcode();
    logic [63:0] captured;
    shift_dr(32, 64'hFFFF_FFFF, captured);
    if (captured[31:0] !== IDCODE) fail($sformatf("IDCODE %h", captured[31:0]));
  endtask

  task automatic check_bypass(logic [3:0] code);
    logic [63:0] captured;
    logic [15:0] pattern = 16'($urandom);
    instruction(code);
    shift_dr(16, 64'(pattern), captured);
    if (captured[15:0] !== {pattern[14:0], 1'b0}) fail($sformatf("BYPASS code %b: %h for %h", code, captured[15:0], pattern));
  endtask

  // ---------------------------------------------------------------------------

  logic [NUM_MACROS-1:0] expected_flags;

  initial begin
    logic [NUM_MACROS-1:0] flags;
    logic [63:0]           captured;
    logic                  done;
    logic                  busy;
    bit                    busy_seen;

    fault_expected = $test$plusargs("fault");
    expected_flags = fault_expected ? NUM_MACROS'(8'hFF) : '0;
    repeat (3) @(negedge tck);
    trst_n_pin = 1'b1;
    rst_n_pin = 1'b1;
    repeat (3) @(negedge tck);

    // IDCODE is selected after reset, and again after five TMS ones
    tap_step(0, 0, done);
    check_idcode();
    instruction(4'b1111);
    tap_reset();
    check_idcode();
    instruction(IDCODE_CODE);
    check_idcode();

    // BYPASS for all ones and for unused codes
    check_bypass(4'b1111);
    check_bypass(4'b0000);
    check_bypass(4'b0110);
    check_bypass(4'b1010);

    // start without test_mbist does nothing
    set_start(1);
    shift_dr(1, 64'd1, captured);
    if (captured[0] !== 1'b1) fail("MBIST_CTRL does not read back");
    repeat (200) @(negedge clk);
    if (bist_active || mbist_busy || mbist_done) fail("BIST ran without test_mbist");
    instruction(STATUS_CODE);
    read_status(done, busy, flags);
    if (done || busy) fail("status shows a run without test_mbist");
    set_start(0);
    repeat (10) @(negedge clk);

    // full run
    test_mbist = 1'b1;
    write_count = 0;
    read_count = 0;
    set_start(1);
    wait_done(flags, busy_seen);
    if (!busy_seen) fail("busy never seen");
    if (flags !== expected_flags) fail($sformatf("fail flags %b expected %b", flags, expected_flags));
    $display("FIGURE bist_run_cycles %0d", last_run_cycles);
    $display("BIST operations: %0d writes, %0d reads", write_count, read_count);
    if (write_count != 5 * 2048 || read_count != 5 * 2048) fail("operation count is not 10 per address");

    // skewed status bits at the end of a run and at a stop
    set_start(0);
    skew_sweep();
    set_start(1);
    wait_done(flags, busy_seen);

    // flags hold while done
    repeat (50) @(negedge tck);
    read_status(done, busy, flags);
    if (!done || busy || flags !== expected_flags) fail("status moved while done");

    // dropping start clears done
    set_start(0);
    instruction(STATUS_CODE);
    read_status(done, busy, flags);
    if (done || busy || flags != 0) fail("done not cleared by start low");
    if (bist_fail != 0) fail("collar fails not cleared when idle");

    // fabric reset alone in mid-run: the run starts again and finishes
    set_start(1);
    repeat (3000) @(negedge clk);
    if (!bist_active) fail("run not under way");
    rst_n_pin = 1'b0;
    repeat (3) @(negedge clk);
    if (bist_active || mbist_busy || mbist_done) fail("engine still active in reset");
    rst_n_pin = 1'b1;
    wait_done(flags, busy_seen);
    if (flags !== expected_flags) fail($sformatf("fail flags after fabric reset %b", flags));
    if (last_run_cycles < 20480) fail("run after fabric reset was short");
    set_start(0);

    // test clock reset alone in mid-run: start falls and the engine stops
    set_start(1);
    repeat (3000) @(negedge clk);
    if (!bist_active) fail("second run not under way");
    @(negedge tck);
    trst_n_pin = 1'b0;
    repeat (2) @(negedge tck);
    trst_n_pin = 1'b1;
    repeat (20) @(negedge clk);
    if (bist_active || mbist_busy || mbist_done) fail("engine still running after test reset");
    if (!bist_clear) fail("collars not held clear after test reset");
    tap_step(0, 0, done);
    check_idcode();

    // test_mbist falling in mid-run stops the engine too
    set_start(1);
    repeat (3000) @(negedge clk);
    test_mbist = 1'b0;
    repeat (5) @(negedge clk);
    if (bist_active || mbist_busy) fail("engine still running without test_mbist");
    set_start(0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #4ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
