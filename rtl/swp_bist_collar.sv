// Memory BIST collar of one macro
//
// The collar registers the broadcast BIST bus once, because the bus runs the
// length of the tile, and drives the macro from that register. It writes a solid
// word equal to the background bit and compares read data in two steps: the
// cycle after the read it registers one mismatch bit per group of 16 data bits,
// and the cycle after that it sets the sticky fail flag.

module swp_bist_collar #(
  parameter int ADDR_WIDTH = 8,
  parameter int DATA_WIDTH = 128
) (
  input  logic                  clk,

  // broadcast bus
  input  logic                  bist_active,
  input  logic                  bist_write,
  input  logic                  bist_read,
  input  logic                  bist_data,
  input  logic                  bist_clear,
  input  logic [10:0]           bist_addr,
  output logic                  bist_fail,

  // macro side
  output logic                  active,
  output logic                  write,
  output logic                  read,
  output logic [ADDR_WIDTH-1:0] addr,
  output logic [DATA_WIDTH-1:0] wdata,
  input  logic [DATA_WIDTH-1:0] rdata
);

  localparam int GROUP_BITS = 16;
  localparam int GROUPS = (DATA_WIDTH + GROUP_BITS - 1) / GROUP_BITS;

  logic                  in_range;
  logic                  background;
  logic                  clear;
  logic                  compare;
  logic                  expected;
  logic                  check;
  logic [GROUPS*GROUP_BITS-1:0] difference;
  logic [GROUPS-1:0]     mismatch;

  // bus register
  assign in_range = (bist_addr >> ADDR_WIDTH) == '0;

  always_ff @(posedge clk) begin
    active <= bist_active;
    write <= bist_active & bist_write & in_range;
    read <= bist_active & bist_read & in_range;
    addr <= bist_addr[ADDR_WIDTH-1:0];
    background <= bist_data;
    clear <= bist_clear;
  end

  assign wdata = {DATA_WIDTH{background}};

  // read data is valid the cycle after the macro access
  always_ff @(posedge clk) begin
    compare <= read;
    expected <= background;
  end

  // mismatch per group
  assign difference = (GROUPS*GROUP_BITS)'(rdata ^ {DATA_WIDTH{expected}});

  always_ff @(posedge clk) begin
    check <= compare;
    for (int group = 0; group < GROUPS; group++) begin
      mismatch[group] <= |difference[group*GROUP_BITS +: GROUP_BITS];
    end
  end

  // sticky fail
  always_ff @(posedge clk) begin
    if (clear) begin
      bist_fail <= 1'b0;
    end else if (check && mismatch != '0) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
