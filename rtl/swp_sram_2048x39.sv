// fakeram7_2048x39 wrapper with BIST collar, scan observation and output bypass

module swp_sram_2048x39 (
  input  logic        clk,
  input  logic        test_mode,

  // access port
  input  logic        ce,
  input  logic        write,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata,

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
  logic [10:0] collar_addr;
  logic [38:0] collar_wdata;
  logic        macro_ce;
  logic        macro_write;
  logic [10:0] macro_addr;
  logic [38:0] macro_wdata;
  logic [38:0] macro_rdata;
  logic        observe_clk;
  logic [38:0] observation;

  swp_bist_collar #(
    .ADDR_WIDTH (11),
    .DATA_WIDTH (39)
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

  // the collar owns the macro during BIST
  assign macro_ce = collar_active ? (collar_write | collar_read) : ce;
  assign macro_write = collar_active ? collar_write : write;
  assign macro_addr = collar_active ? collar_addr : addr;
  assign macro_wdata = collar_active ? collar_wdata : wdata;

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_write),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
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
    observation <= macro_wdata ^ 39'({macro_ce, macro_write, macro_addr});
  end

  // output bypass
  assign rdata = test_mode ? observation : macro_rdata;

endmodule
