// 32-bit event counter with bit-masked writes behind a clock gate

module swp_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        count,
  input  logic        write,
  input  logic [31:0] write_mask,
  input  logic [31:0] wdata,
  output logic [31:0] value
);

  logic        gated_clk;
  logic [31:0] mask;
  logic [31:0] merged;

  // an event in the cycle of a write counts on top of the written value
  assign mask = write ? write_mask : '0;
  assign merged = (value & ~mask) | (wdata & mask);

  swp_clock_gate u_gate (
    .clk         (clk),
    .enable      (count || write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= merged + 32'(count);
    end
  end

endmodule
