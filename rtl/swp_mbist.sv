// March C- memory BIST engine
//
// The engine runs March C- on all eleven macros at once over a broadcast bus.
// It sweeps word addresses 0 to 2047 upwards and 2047 to 0 downwards, one read
// or write a cycle, and each collar acts only on the addresses of its own macro.
// A run starts when the TAP's start level is high while the synchronized
// test_mbist is high, and done stays high with the fail flags frozen until the
// start level falls. The TAP reads the engine's state as a Johnson count that
// changes one bit at a time.

module swp_mbist
  import swp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       mbist_mode,

  // TAP side
  input  logic                       mbist_start,
  output logic [2:0]                 mbist_status,
  output logic [NUM_MACROS-1:0]      mbist_fail,

  // broadcast bus to the collars
  output logic                       bist_active,
  output logic                       bist_write,
  output logic                       bist_read,
  output logic                       bist_data,
  output logic                       bist_clear,
  output logic [BIST_ADDR_WIDTH-1:0] bist_addr,
  input  logic [NUM_MACROS-1:0]      bist_fail
);

  localparam logic [BIST_ADDR_WIDTH-1:0] LAST_ADDRESS = '1;
  localparam int DRAIN_CYCLES = 8;

  // March C- elements, in order: up w0; up r0 w1; up r1 w0; down r0 w1;
  // down r1 w0; up r0
  localparam logic [2:0] WRITE_ZERO = 3'd0;
  localparam logic [2:0] UP_READ_ONE = 3'd2;
  localparam logic [2:0] DOWN_READ_ZERO = 3'd3;
  localparam logic [2:0] DOWN_READ_ONE = 3'd4;
  localparam logic [2:0] READ_ZERO = 3'd5;

  logic                       start;
  logic                       running;
  logic                       draining;
  logic [2:0]                 element;
  logic [BIST_ADDR_WIDTH-1:0] address;
  logic                       second;
  logic [3:0]                 drain_count;
  logic                       two_ops;
  logic                       downward;
  logic                       element_end;
  logic                       op_write;
  logic                       read_one;
  logic                       op_data;
  logic                       mbist_busy;
  logic                       mbist_done;
  logic                       status_idle;
  logic                       status_busy;
  logic                       status_done;

  // start level from the TCK domain
  swp_sync u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_start),
    .q     (start)
  );

  // element decode
  assign two_ops = element != WRITE_ZERO && element != READ_ZERO;
  assign downward = element == DOWN_READ_ZERO || element == DOWN_READ_ONE;
  assign element_end = (downward ? address == '0 : address == LAST_ADDRESS) && (second || !two_ops);
  assign op_write = element == WRITE_ZERO || (two_ops && second);
  assign read_one = element == UP_READ_ONE || element == DOWN_READ_ONE;
  assign op_data = two_ops && (read_one ^ second);

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n || !mbist_mode || !start) begin
      running <= 1'b0;
      draining <= 1'b0;
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
      element <= WRITE_ZERO;
      address <= '0;
      second <= 1'b0;
      drain_count <= '0;
    end else if (!running && !draining && !mbist_done) begin
      running <= 1'b1;
      mbist_busy <= 1'b1;
    end else if (running) begin
      if (element_end && element == READ_ZERO) begin
        running <= 1'b0;
        draining <= 1'b1;
      end else if (element_end) begin
        element <= element + 3'd1;
        address <= (element == UP_READ_ONE || element == DOWN_READ_ZERO) ? LAST_ADDRESS : '0;
        second <= 1'b0;
      end else if (two_ops && !second) begin
        second <= 1'b1;
      end else begin
        address <= downward ? address - 1'b1 : address + 1'b1;
        second <= 1'b0;
      end
    end else if (draining) begin
      drain_count <= drain_count + 4'd1;
      if (drain_count == 4'(DRAIN_CYCLES - 1)) begin
        draining <= 1'b0;
        mbist_busy <= 1'b0;
        mbist_done <= 1'b1;
      end
    end
  end

  // Status for the TAP. The count runs 000 idle, 001 busy, 011 done, 111 idle,
  // 110 busy, 100 done and back to 000, so a run steps it forward one bit at a
  // time and a stop in mid-run steps it back by one. The TAP synchronizes each bit
  // on its own, and a sample taken across a step is still the state before or
  // after it. A reset loads 000, a value that does not depend on the count, so the
  // count is known after reset from any start. From 111, 110 or 100 that step
  // changes more than one bit, so TAP captures taken while rst_n is low or in the
  // two test_tck edges after the step may show idle, busy or done.
  assign status_idle = mbist_status[2] == mbist_status[1] && mbist_status[1] == mbist_status[0];
  assign status_busy = mbist_status[2] == mbist_status[1] && mbist_status[1] != mbist_status[0];
  assign status_done = mbist_status[2] != mbist_status[1] && mbist_status[1] == mbist_status[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_status <= '0;
    end else if ((status_idle && mbist_busy) || (status_busy && mbist_done) || (status_done && !mbist_done)) begin
      mbist_status <= {mbist_status[1:0], !mbist_status[2]};
    end else if (status_busy && !mbist_busy) begin
      mbist_status <= {!mbist_status[0], mbist_status[2:1]};
    end
  end

  // bus registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_data <= 1'b0;
      bist_clear <= 1'b1;
      bist_addr <= '0;
    end else begin
      bist_active <= running || draining;
      bist_write <= running && op_write;
      bist_read <= running && !op_write;
      bist_data <= op_data;
      bist_clear <= !running && !draining && !mbist_done;
      bist_addr <= address;
    end
  end

  // Fail flags, loaded as done rises. They are neither reset nor cleared, so they
  // still hold while the TAP's copy of the status shows done after a stop or a
  // reset, and the TAP masks them outside done.
  always_ff @(posedge clk) begin
    if (draining && drain_count == 4'(DRAIN_CYCLES - 1)) begin
      mbist_fail <= bist_fail;
    end
  end

endmodule
