// Reset synchronizer: asynchronous assert, synchronous deassert

module swp_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage;
  logic synced;

  // the only flops of the design with an asynchronous reset
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 1'b0;
      synced <= 1'b0;
    end else begin
      stage <= 1'b1;
      synced <= stage;
    end
  end

  // scan controls the reset straight from the pin
  assign rst_n_out = test_mode ? rst_n_in : synced;

endmodule
