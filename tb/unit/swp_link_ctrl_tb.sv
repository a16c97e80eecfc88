// Unit bench of the link and crossbar initialization after reset

`timescale 1ns/1ps

module swp_link_ctrl_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mbist = 1'b0;
  logic pcs_link_up = 1'b1;
  logic xbar_init_ack = 1'b0;
  logic pcs_link_retrain;
  logic xbar_init_req;
  logic link_open;
  logic init_busy;
  int   errors = 0;

  always #0.5555 clk = ~clk;

  swp_link_ctrl dut (
    .clk (clk), .rst_n (rst_n), .mbist_mode (test_mbist),
    .pcs_link_up (pcs_link_up), .pcs_link_retrain (pcs_link_retrain),
    .xbar_init_req (xbar_init_req), .xbar_init_ack (xbar_init_ack),
    .link_open (link_open), .init_busy (init_busy)
  );

  task automatic expect_state(string what, logic retrain, logic request, logic open, logic busy);
    if ({pcs_link_retrain, xbar_init_req, link_open, init_busy} !== {retrain, request, open, busy}) begin
      errors++;
      $display("MISMATCH %s: retrain %b req %b open %b busy %b", what, pcs_link_retrain, xbar_init_req, link_open, init_busy);
    end
  endtask

  // reset, link retrain and crossbar handshake in a given order
  task automatic bring_up(bit ack_first);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    expect_state("in reset", 1, 1, 0, 1);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    expect_state("waiting", 1, 1, 0, 1);
    if (ack_first) begin
      xbar_init_ack = 1'b1;
      repeat (3) @(negedge clk);
      expect_state("acknowledged", 1, 0, 0, 1);
      xbar_init_ack = 1'b0;
      repeat (3) @(negedge clk);
      expect_state("crossbar done", 1, 0, 0, 0);
    end
    pcs_link_up = 1'b0;
    repeat (3) @(negedge clk);
    expect_state("link down", 0, !ack_first, 0, !ack_first);
    pcs_link_up = 1'b1;
    repeat (3) @(negedge clk);
    if (!ack_first) begin
      expect_state("link up, crossbar busy", 0, 1, 0, 1);
      xbar_init_ack = 1'b1;
      repeat (3) @(negedge clk);
      expect_state("acknowledged", 0, 0, 0, 1);
      xbar_init_ack = 1'b0;
      repeat (3) @(negedge clk);
    end
    expect_state("open", 0, 0, 1, 0);
  endtask

  // push or grant filter of the tile, which takes an input at edge c when init_busy is low then
  logic push = 1'b0;
  logic push_taken = 1'b0;

  always @(posedge clk)
    push_taken <= push && !init_busy;

  // A push in the last cycle with xbar_init_ack high is ignored, and one in the cycle in which it
  // is seen low is taken.
  task automatic push_at_ack_fall();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    xbar_init_ack = 1'b1;
    while (xbar_init_req)
      @(negedge clk);
    repeat (2) @(negedge clk);
    push = 1'b1;
    @(negedge clk);
    if (push_taken) begin
      errors++;
      $display("MISMATCH push taken with xbar_init_ack high");
    end
    xbar_init_ack = 1'b0;
    @(negedge clk);
    push = 1'b0;
    if (!push_taken) begin
      errors++;
      $display("MISMATCH push ignored in the cycle xbar_init_ack is low");
    end
    pcs_link_up = 1'b0;
    repeat (3) @(negedge clk);
    pcs_link_up = 1'b1;
    repeat (3) @(negedge clk);
    expect_state("open after the push", 0, 0, 1, 0);
  endtask

  initial begin
    repeat (3) @(negedge clk);
    bring_up(1);
    bring_up(0);

    // link loss closes and reopens without a new handshake
    pcs_link_up = 1'b0;
    repeat (3) @(negedge clk);
    expect_state("link lost", 0, 0, 0, 0);
    pcs_link_up = 1'b1;
    repeat (3) @(negedge clk);
    expect_state("link back", 0, 0, 1, 0);

    // memory BIST closes the link
    test_mbist = 1'b1;
    repeat (3) @(negedge clk);
    expect_state("BIST", 0, 0, 0, 0);
    test_mbist = 1'b0;
    repeat (3) @(negedge clk);
    expect_state("after BIST", 0, 0, 0, 0);
    repeat (20) @(negedge clk);
    expect_state("long after BIST", 0, 0, 0, 0);

    // reset in the open state starts over
    bring_up(1);
    push_at_ack_fall();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
