// Configuration register with bit-masked writes behind a clock gate

module swp_config_register #(
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_mask,
  input  logic [WIDTH-1:0] wdata,
  input  logic             clear,
  output logic [WIDTH-1:0] value
);

  logic             gated_clk;
  logic [WIDTH-1:0] mask;
  logic [WIDTH-1:0] merged;

  // The next value is right with the gate open in every cycle, so the gate
  // only saves power.
  assign mask = write ? write_mask : '0;
  assign merged = (value & ~mask) | (wdata & mask);

  swp_clock_gate u_gate (
    .clk         (clk),
    .enable      (write || clear || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // a write wins over a clear in the same cycle
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      value <= RESET_VALUE;
    end else if (clear && !write) begin
      value <= '0;
    end else begin
      value <= merged;
    end
  end

endmodule
