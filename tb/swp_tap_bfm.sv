// IEEE 1149.1 TAP driver for the swp_port testbench

module swp_tap_bfm
  import swp_ref_pkg::*;
(
  input  logic tck,
  output logic test_tms,
  output logic test_tdi,
  input  logic test_tdo
);

  initial begin
    test_tms = 1;
    test_tdi = 0;
  end

  // one TCK cycle: TMS and TDI change on the falling at_edge, TDO is taken on the rising at_edge
  task automatic clock(input bit tms, input bit tdi, output bit tdo);
    @(negedge tck);
    test_tms = tms;
    test_tdi = tdi;
    @(posedge tck);
    tdo = test_tdo;
  endtask

  task automatic idle(input int count);
    bit unused;
    for (int i = 0; i < count; i++)
      clock(0, 0, unused);
  endtask

  // five TMS ones reach Test-Logic-Reset from any state, then Run-Test/Idle
  task automatic reset_state();
    bit unused;
    for (int i = 0; i < 5; i++)
      clock(1, 0, unused);
    clock(0, 0, unused);
  endtask

  task automatic shift(input logic [63:0] value, input int length, output logic [63:0] captured);
    bit tdo;
    captured = '0;
    for (int i = 0; i < length; i++) begin
      clock(i == length - 1, value[i], tdo);
      captured[i] = tdo;
    end
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [63:0] value, input int length, output logic [63:0] captured);
    bit unused;
    clock(1, 0, unused);
    clock(1, 0, unused);
    clock(0, 0, unused);
    clock(0, 0, unused);
    shift(value, length, captured);
    clock(1, 0, unused);
    clock(0, 0, unused);
  endtask

  task automatic shift_dr(input logic [63:0] value, input int length, output logic [63:0] captured);
    bit unused;
    clock(1, 0, unused);
    clock(0, 0, unused);
    clock(0, 0, unused);
    shift(value, length, captured);
    clock(1, 0, unused);
    clock(0, 0, unused);
  endtask

  // A shift that stops in Pause after split bits and resumes through Exit2, or goes
  // from Exit2 to Update when split equals length. Zero bits go from Capture to Exit1.
  task automatic shift_paused(input bit ir, input logic [63:0] value, input int length, input int split,
                              output logic [63:0] captured);
    bit unused;
    logic [63:0] first_part;
    logic [63:0] second_part;
    clock(1, 0, unused);
    if (ir)
      clock(1, 0, unused);
    clock(0, 0, unused);
    if (length == 0) begin
      captured = '0;
      clock(1, 0, unused);
      clock(1, 0, unused);
      clock(0, 0, unused);
      return;
    end
    clock(0, 0, unused);
    shift(value, split, first_part);
    clock(0, 0, unused);
    clock(0, 0, unused);
    clock(0, 0, unused);
    clock(1, 0, unused);
    captured = first_part;
    if (split < length) begin
      clock(0, 0, unused);
      shift(value >> split, length - split, second_part);
      captured = first_part | (second_part << split);
    end
    clock(1, 0, unused);
    clock(0, 0, unused);
  endtask

  task automatic instruction(input logic [TAP_IR_LENGTH-1:0] code);
    logic [63:0] captured;
    shift_ir(64'(code), TAP_IR_LENGTH, captured);
    check(captured[1:0] == 2'b01, "tap_ir_capture", $sformatf("IR captured %b, expected ..01", captured[TAP_IR_LENGTH-1:0]));
  endtask

  task automatic read_idcode(input string name);
    logic [63:0] captured;
    shift_dr(64'hFFFF_FFFF, 32, captured);
    check(captured[31:0] == swp_pkg::IDCODE, name, $sformatf("IDCODE %h expected %h", captured[31:0], swp_pkg::IDCODE));
  endtask

endmodule
