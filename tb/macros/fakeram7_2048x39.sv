// Simulation model of the fakeram7_2048x39 macro, with the pin names of its LEF.
// A write also drives the written word onto rd_out, and a cycle without
// ce_in holds rd_out.

module fakeram7_2048x39 (
  input  logic           clk,
  input  logic           ce_in,
  input  logic           we_in,
  input  logic [10:0]    addr_in,
  input  logic [38:0]    wd_in,
  output logic [38:0]    rd_out
);

  logic [38:0] memory [2048];

  // test-only read fault
  // With +macro_defect=fakeram7_2048x39 every instance holds rd_out[0] low, until
  // +macro_defect_end_ns if that is given, so that a bench can make BIST fail.
  logic  defect;
  string defect_name;
  real   defect_end_ns;

  initial begin
    defect = $value$plusargs("macro_defect=%s", defect_name) && defect_name == "fakeram7_2048x39";
    if (defect && $value$plusargs("macro_defect_end_ns=%f", defect_end_ns)) begin
      #(defect_end_ns * 1ns);
      defect = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
      if (defect) begin
        rd_out[0] <= 1'b0;
      end
    end
  end

endmodule
