// Four-state reset check of swp_port

`timescale 1ns / 1ps

module swp_port_fourstate_tb;

  import swp_pkg::*;

  localparam real CLK_HALF = 0.5555;
  localparam real TCK_HALF = 10.0;
  localparam real RESET_START = 50.0;
  localparam real RESET_END = 150.0;
  localparam int  CHECK_CYCLES = 300;

  // A run takes about 20,500 clk cycles (23 us) from the start level's rise, so we
  // read done after 24 us.
  localparam real RUN_TIME = 24000.0;

  localparam int STATUS_BITS = NUM_MACROS + 2;
  localparam logic [3:0] MBIST_CTRL_CODE = 4'b1000;
  localparam logic [3:0] MBIST_STAT_CODE = 4'b1001;
  localparam logic [STATUS_BITS-1:0] STATUS_IDLE = '0;
  localparam logic [STATUS_BITS-1:0] STATUS_BUSY = STATUS_BITS'(2'b10);
  localparam logic [STATUS_BITS-1:0] STATUS_DONE = STATUS_BITS'(2'b01);

  logic clk = 1'b0;
  logic test_tck = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(TCK_HALF) test_tck = ~test_tck;

  // inputs
  logic                            rst_n = 'x;
  logic                            pcs_rx_valid = 'x;
  logic [BLOCK_BITS-1:0]           pcs_rx_data = 'x;
  logic                            pcs_rx_sop = 'x;
  logic                            pcs_rx_eop = 'x;
  logic [BYTES_WIDTH-1:0]          pcs_rx_bytes = 'x;
  logic                            pcs_rx_err = 'x;
  logic                            pcs_tx_pause = 'x;
  logic                            pcs_fc_rx_valid = 'x;
  logic [VL_WIDTH-1:0]             pcs_fc_rx_vl = 'x;
  logic [CREDIT_WIDTH-1:0]         pcs_fc_rx_fctbs = 'x;
  logic [CREDIT_WIDTH-1:0]         pcs_fc_rx_fccl = 'x;
  logic                            pcs_link_up = 'x;
  logic                            xbar_init_ack = 'x;
  logic                            xbar_rxgnt_valid = 'x;
  logic [VL_WIDTH-1:0]             xbar_rxgnt_vl = 'x;
  logic [TAG_WIDTH-1:0]            xbar_rxgnt_tag = 'x;
  logic                            xbar_txreq_valid = 'x;
  logic [VL_WIDTH-1:0]             xbar_txreq_vl = 'x;
  logic [PORT_WIDTH-1:0]           xbar_txreq_src = 'x;
  logic [LEN_WIDTH-1:0]            xbar_txreq_len = 'x;
  logic                            xbar_txd_valid = 'x;
  logic [BLOCK_BITS-1:0]           xbar_txd_data = 'x;
  logic                            xbar_txd_sop = 'x;
  logic                            xbar_txd_eop = 'x;
  logic [BYTES_WIDTH-1:0]          xbar_txd_bytes = 'x;
  logic                            xbar_txd_bad = 'x;
  logic                            ahb_hsel = 'x;
  logic [31:0]                     ahb_haddr = 'x;
  logic [1:0]                      ahb_htrans = 'x;
  logic                            ahb_hwrite = 'x;
  logic [2:0]                      ahb_hsize = 'x;
  logic [2:0]                      ahb_hburst = 'x;
  logic [3:0]                      ahb_hprot = 'x;
  logic                            ahb_hmastlock = 'x;
  logic [31:0]                     ahb_hwdata = 'x;
  logic                            ahb_hready = 'x;
  logic                            test_mode = 'x;
  logic                            scan_en = 'x;
  logic                            test_mbist = 'x;
  logic [SCAN_CHAINS-1:0]          scan_in = 'x;
  logic                            test_trst_n = 'x;
  logic                            test_tms = 'x;
  logic                            test_tdi = 'x;

  // outputs
  wire                             pcs_tx_valid;
  wire  [BLOCK_BITS-1:0]           pcs_tx_data;
  wire                             pcs_tx_sop;
  wire                             pcs_tx_eop;
  wire  [BYTES_WIDTH-1:0]          pcs_tx_bytes;
  wire                             pcs_tx_bad;
  wire  [NUM_VLS*CREDIT_WIDTH-1:0] pcs_fc_tx_fctbs;
  wire  [NUM_VLS*CREDIT_WIDTH-1:0] pcs_fc_tx_fccl;
  wire                             pcs_link_retrain;
  wire                             xbar_init_req;
  wire                             xbar_rxreq_valid;
  wire  [VL_WIDTH-1:0]             xbar_rxreq_vl;
  wire  [TAG_WIDTH-1:0]            xbar_rxreq_tag;
  wire  [PORT_WIDTH-1:0]           xbar_rxreq_port;
  wire  [VL_WIDTH-1:0]             xbar_rxreq_ovl;
  wire  [LEN_WIDTH-1:0]            xbar_rxreq_len;
  wire                             xbar_rxd_valid;
  wire  [BLOCK_BITS-1:0]           xbar_rxd_data;
  wire                             xbar_rxd_sop;
  wire                             xbar_rxd_eop;
  wire  [BYTES_WIDTH-1:0]          xbar_rxd_bytes;
  wire                             xbar_rxd_bad;
  wire  [NUM_QUEUES-1:0]           xbar_txreq_credit;
  wire                             xbar_txgnt_valid;
  wire  [VL_WIDTH-1:0]             xbar_txgnt_vl;
  wire  [PORT_WIDTH-1:0]           xbar_txgnt_src;
  wire                             ahb_hreadyout;
  wire                             ahb_hresp;
  wire  [31:0]                     ahb_hrdata;
  wire  [SCAN_CHAINS-1:0]          scan_out;
  wire                             test_tdo;

  swp_port dut (.*);

  // control outputs, by name for the report
  localparam int CONTROLS = 16;

  function automatic logic [CONTROLS-1:0] unknown_controls();
    unknown_controls[0] = $isunknown(pcs_tx_valid);
    unknown_controls[1] = $isunknown(pcs_tx_sop);
    unknown_controls[2] = $isunknown(pcs_tx_eop);
    unknown_controls[3] = $isunknown(pcs_fc_tx_fctbs);
    unknown_controls[4] = $isunknown(pcs_fc_tx_fccl);
    unknown_controls[5] = $isunknown(pcs_link_retrain);
    unknown_controls[6] = $isunknown(xbar_init_req);
    unknown_controls[7] = $isunknown(xbar_rxreq_valid);
    unknown_controls[8] = $isunknown(xbar_rxd_valid);
    unknown_controls[9] = $isunknown(xbar_rxd_sop);
    unknown_controls[10] = $isunknown(xbar_rxd_eop);
    unknown_controls[11] = $isunknown(xbar_txreq_credit);
    unknown_controls[12] = $isunknown(xbar_txgnt_valid);
    unknown_controls[13] = $isunknown(ahb_hreadyout);
    unknown_controls[14] = $isunknown(ahb_hresp);
    unknown_controls[15] = $isunknown(test_tdo);
  endfunction

  function automatic string control_name(input int index);
    case (index)
      0: return "pcs_tx_valid";
      1: return "pcs_tx_sop";
      2: return "pcs_tx_eop";
      3: return "pcs_fc_tx_fctbs";
      4: return "pcs_fc_tx_fccl";
      5: return "pcs_link_retrain";
      6: return "xbar_init_req";
      7: return "xbar_rxreq_valid";
      8: return "xbar_rxd_valid";
      9: return "xbar_rxd_sop";
      10: return "xbar_rxd_eop";
      11: return "xbar_txreq_credit";
      12: return "xbar_txgnt_valid";
      13: return "ahb_hreadyout";
      14: return "ahb_hresp";
      default: return "test_tdo";
    endcase
  endfunction

  // reset with idle handshakes; data and qualified fields stay X
  initial begin
    #(RESET_START);
    rst_n = 1'b0;
    test_trst_n = 1'b0;
    pcs_rx_valid = 1'b0;
    pcs_tx_pause = 1'b0;
    pcs_fc_rx_valid = 1'b0;
    pcs_link_up = 1'b0;
    xbar_init_ack = 1'b0;
    xbar_rxgnt_valid = 1'b0;
    xbar_txreq_valid = 1'b0;
    xbar_txd_valid = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    test_mbist = 1'b0;
    test_tms = 1'b1;

    #(RESET_END - RESET_START);
    rst_n = 1'b1;
    test_trst_n = 1'b1;
  end

  // TAP access from Run-Test/Idle back to Run-Test/Idle. TMS and TDI change on the
  // falling edge of test_tck and TDO is taken on the rising edge, so a shift edge
  // samples the bit that the previous falling edge put out.
  task automatic tap_clock(input logic tms, input logic tdi, output logic tdo);
    @(negedge test_tck);
    test_tms = tms;
    test_tdi = tdi;
    @(posedge test_tck);
    tdo = test_tdo;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic unused;

    // to Shift-IR
    tap_clock(1'b1, 1'bx, unused);
    tap_clock(1'b1, 1'bx, unused);
    tap_clock(1'b0, 1'bx, unused);
    tap_clock(1'b0, 1'bx, unused);

    // code, LSB first
    for (int index = 0; index < 4; index++) begin
      tap_clock(index == 3, code[index], unused);
    end

    // Update-IR, Run-Test/Idle
    tap_clock(1'b1, 1'bx, unused);
    tap_clock(1'b0, 1'bx, unused);
  endtask

  task automatic tap_data(input logic [STATUS_BITS-1:0] value, input int length,
                          output logic [STATUS_BITS-1:0] captured);
    logic unused;
    logic tdo;
    captured = 'x;

    // to Shift-DR
    tap_clock(1'b1, 1'bx, unused);
    tap_clock(1'b0, 1'bx, unused);
    tap_clock(1'b0, 1'bx, unused);

    // shift, LSB first
    for (int index = 0; index < length; index++) begin
      tap_clock(index == length - 1, value[index], tdo);
      captured[index] = tdo;
    end

    // Update-DR, Run-Test/Idle
    tap_clock(1'b1, 1'bx, unused);
    tap_clock(1'b0, 1'bx, unused);
  endtask

  int status_failures = 0;

  task automatic read_status(input string state, input logic [STATUS_BITS-1:0] expected);
    logic [STATUS_BITS-1:0] captured;
    tap_data('x, STATUS_BITS, captured);
    $display("four-state: MBIST_STAT %s read %b", state, captured);
    if (captured !== expected) begin
      status_failures++;
      $display("FOURSTATE FAIL MBIST_STAT %s read %b at %0t ps, expected %b", state, captured, $time, expected);
    end
  endtask

  // MBIST_STAT after the resets, in a run and at its end
  logic tap_finished = 1'b0;

  initial begin
    logic unused;
    logic [STATUS_BITS-1:0] captured;
    realtime start_time;

    // Test-Logic-Reset, then Run-Test/Idle
    #(RESET_END);
    repeat (6) begin
      tap_clock(1'b1, 1'bx, unused);
    end
    tap_clock(1'b0, 1'bx, unused);

    // idle after the resets
    tap_instruction(MBIST_STAT_CODE);
    read_status("idle", STATUS_IDLE);

    // start a run
    test_mbist = 1'b1;
    tap_instruction(MBIST_CTRL_CODE);
    tap_data(STATUS_BITS'(1), 1, captured);
    start_time = $realtime;

    // busy in the run
    tap_instruction(MBIST_STAT_CODE);
    read_status("busy", STATUS_BUSY);

    // the netlist mode stops here to keep its run short
    if (!$test$plusargs("skip_mbist_done")) begin
      #(start_time + RUN_TIME - $realtime);
      read_status("done", STATUS_DONE);
    end

    tap_finished = 1'b1;
  end

  // control outputs until the last TAP access ends
  int checks = 0;
  int failures = 0;
  logic [CONTROLS-1:0] reported = '0;

  initial begin
    #(RESET_END - 10.0);
    @(negedge clk);
    while (checks < CHECK_CYCLES + 10 || !tap_finished) begin
      logic [CONTROLS-1:0] unknown;
      unknown = unknown_controls();
      checks++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (unknown[index]) begin
          failures++;
          if (!reported[index]) begin
            $display("FOURSTATE FAIL %s unknown at %0t ps", control_name(index), $time);
            reported[index] = 1'b1;
          end
        end
      end
      @(negedge clk);
    end

    $display("four-state: %0d control outputs checked on %0d clk cycles, %0d unknown samples", CONTROLS, checks,
             failures);
    if (failures == 0 && status_failures == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
