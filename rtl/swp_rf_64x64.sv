// fakeregfile_64x64 wrapper with BIST collar, scan observation and output bypass

module swp_rf_64x64 (
  input  logic        clk,
  input  logic        test_mode,

  // write port
  input  logic        write,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  // read port
  input  logic        read,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  // memory BIST
  input  logic        bist_active,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_data,
  input  logic        bist_clear,
  input  logic [10:0] bist_addr,
  output logic        bist_fail
);

  logic        collar_active;
  logic        collar_write;
  logic        collar_read;
  logic [5:0]  collar_addr;
  logic [63:0] collar_wdata;
  logic        macro_write;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        macro_read;
  logic [5:0]  macro_raddr;
  logic [63:0] macro_rdata;
  logic        observe_clk;
  logic [63:0] observation;

  swp_bist_collar #(
    .ADDR_WIDTH (6),
    .DATA_WIDTH (64)
  ) u_collar (
    .clk         (clk),
    .bist_active (bist_active),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_addr   (bist_addr),
    .bist_fail   (bist_fail),
    .active      (collar_active),
    .write       (collar_write),
    .read        (collar_read),
    .addr        (collar_addr),
    .wdata       (collar_wdata),
    .rdata       (macro_rdata)
  );

  // the collar owns both ports during BIST and writes whole rows
  assign macro_write = collar_active ? collar_write : write;
  assign macro_waddr = collar_active ? collar_addr : waddr;
  assign macro_wdata = collar_active ? collar_wdata : wdata;
  assign macro_wmask = collar_active ? '1 : wmask;
  assign macro_read = collar_active ? collar_read : read;
  assign macro_raddr = collar_active ? collar_addr : raddr;

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask),
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata)
  );

  // Scan observation of the macro inputs. test_mode is high through shift and
  // capture, so it opens the gate in both and the register never toggles in
  // functional operation.
  swp_clock_gate u_observe_gate (
    .clk         (clk),
    .enable      (test_mode),
    .test_enable (test_mode),
    .gated_clk   (observe_clk)
  );

  always_ff @(posedge observe_clk) begin
    observation <= macro_wdata ^ macro_wmask ^ 64'({macro_read, macro_raddr, macro_write, macro_waddr});
  end

  // output bypass
  assign rdata = test_mode ? observation : macro_rdata;

endmodule
