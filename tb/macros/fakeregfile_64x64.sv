// Simulation model of the fakeregfile_64x64 macro, with the pin names of its LEF.
// A set bit of wmask_in writes that bit. A read and a write of one row at the
// same edge read the old data, and a cycle without ren_in holds rdata_out.

module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [64];

  // test-only read fault
  // With +macro_defect=fakeregfile_64x64 every instance holds rdata_out[0] low, until
  // +macro_defect_end_ns if that is given, so that a bench can make BIST fail.
  logic  defect;
  string defect_name;
  real   defect_end_ns;

  initial begin
    defect = $value$plusargs("macro_defect=%s", defect_name) && defect_name == "fakeregfile_64x64";
    if (defect && $value$plusargs("macro_defect_end_ns=%f", defect_end_ns)) begin
      #(defect_end_ns * 1ns);
      defect = 1'b0;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
      if (defect) begin
        rdata_out[0] <= 1'b0;
      end
    end
  end

endmodule
