// IEEE 1149.1 test access port for memory BIST
//
// A standard TAP controller on test_tck with a 4-bit instruction register.
// IDCODE is selected after reset, MBIST_CTRL holds the level that starts the
// engine in the clk domain, and MBIST_STATUS reads back done and busy, decoded
// from the engine's synchronized status count, together with the fail flags,
// which the engine keeps stable while done is high. Every other code selects
// BYPASS.

module swp_tap
  import swp_pkg::*;
(
  input  logic                  tck,
  input  logic                  rst_n,
  input  logic                  tms,
  input  logic                  tdi,
  output logic                  tdo,

  // memory BIST engine in the clk domain
  output logic                  mbist_start,
  input  logic [2:0]            mbist_status,
  input  logic [NUM_MACROS-1:0] mbist_fail
);

  // instructions
  localparam logic [3:0] IDCODE_CODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL_CODE = 4'b1000;
  localparam logic [3:0] MBIST_STATUS_CODE = 4'b1001;

  localparam int STATUS_BITS = NUM_MACROS + 2;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;
  logic [2:0]  status;
  logic        done;
  logic        busy;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (!rst_n || state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE_CODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  assign select_idcode = instruction == IDCODE_CODE;
  assign select_ctrl = instruction == MBIST_CTRL_CODE;
  assign select_status = instruction == MBIST_STATUS_CODE;

  // Engine status from the clk domain. The count changes one bit per step, so
  // the bits may resolve in different tck cycles.
  swp_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_status),
    .q     (status)
  );

  assign done = status[2] != status[1] && status[1] == status[0];
  assign busy = status[2] == status[1] && status[1] != status[0];

  // Data registers share one shift register, and TDI enters at the selected
  // register's last bit. The fail flags are read only while done is high,
  // because the engine holds them stable then.
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift <= IDCODE;
      end else if (select_status) begin
        data_shift <= 32'({mbist_fail & {NUM_MACROS{done}}, busy, done});
      end else if (select_ctrl) begin
        data_shift <= 32'(mbist_start);
      end else begin
        data_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      data_shift[31] <= tdi;
      data_shift[30:STATUS_BITS] <= data_shift[31:STATUS_BITS+1];
      data_shift[STATUS_BITS-1] <= select_status ? tdi : data_shift[STATUS_BITS];
      data_shift[STATUS_BITS-2:1] <= data_shift[STATUS_BITS-1:2];
      data_shift[0] <= select_idcode || select_status ? data_shift[1] : tdi;
    end
  end

  // start level
  always_ff @(posedge tck) begin
    if (!rst_n || state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      mbist_start <= data_shift[0];
    end
  end

  // TDO changes on the falling edge and is low outside the shift states, where
  // the standard leaves it inactive
  always_ff @(negedge tck) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
