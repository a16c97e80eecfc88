// AHB-Lite configuration slave, registers, counters and table access
//
// The slave decodes each address phase into registered flags. A register read
// takes one wait state: its first data-phase cycle multiplexes the selected
// word into a read register, and the second drives it out, so ahb_hrdata comes
// from flip-flops. Register writes take no wait state, are captured at the end
// of the data phase and land one cycle later, and a read capturing the same word
// in that cycle takes the written bits of its fields from the capture register.
// Table and map accesses hold hreadyout low while the request runs on the tbl_
// or map_ handshake, and an unmapped address, an unsupported size or a window
// access during memory BIST gets the two-cycle ERROR response.

module swp_ahb_regs
  import swp_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 mbist_mode,

  // AHB-Lite slave
  input  logic                                 ahb_hsel,
  input  logic [16:0]                          ahb_haddr,
  input  logic [1:0]                           ahb_htrans,
  input  logic                                 ahb_hwrite,
  input  logic [2:0]                           ahb_hsize,
  input  logic [31:0]                          ahb_hwdata,
  input  logic                                 ahb_hready,
  output logic                                 ahb_hreadyout,
  output logic                                 ahb_hresp,
  output logic [31:0]                          ahb_hrdata,

  // configuration
  output logic [PORT_WIDTH-1:0]                cfg_default_port,
  output logic [NUM_QUEUES*ROW_WIDTH-1:0]      cfg_region_first,
  output logic [NUM_QUEUES*ROW_WIDTH-1:0]      cfg_region_last,
  output logic [8:0]                           cfg_pace_rate,
  output logic [7:0]                           cfg_hp_limit,
  output logic [ARB_ENTRIES*VL_WIDTH-1:0]      cfg_arb_high_vl,
  output logic [ARB_ENTRIES*WEIGHT_WIDTH-1:0]  cfg_arb_high_weight,
  output logic [ARB_ENTRIES*VL_WIDTH-1:0]      cfg_arb_low_vl,
  output logic [ARB_ENTRIES*WEIGHT_WIDTH-1:0]  cfg_arb_low_weight,
  output logic [TABLE_WORD_BITS-1:0]           cfg_ecc_flip,
  input  logic                                 ecc_flip_used,

  // status
  input  logic [NUM_QUEUES-1:0]                region_pending,
  input  logic                                 link_open,
  input  logic                                 xbar_init_req,

  // counter events
  input  logic [NUM_QUEUES-1:0]                ev_rx_packet,
  input  logic [NUM_QUEUES-1:0]                ev_rx_block,
  input  logic [NUM_QUEUES-1:0]                ev_tx_packet,
  input  logic [NUM_QUEUES-1:0]                ev_tx_block,
  input  logic                                 ev_vcrc_error,
  input  logic                                 ev_ecc_corrected,
  input  logic                                 ev_ecc_uncorrected,
  input  logic                                 ev_length_error,
  input  logic                                 ev_credit_overrun,
  input  logic                                 ev_default_port,
  input  logic                                 ev_header_error,

  // forwarding table window
  output logic                                 tbl_req,
  output logic                                 tbl_write,
  output logic [TABLE_WORD_ADDR_WIDTH:0]       tbl_addr,
  output logic [31:0]                          tbl_wdata,
  output logic [3:0]                           tbl_wstrb,
  input  logic                                 tbl_done,
  input  logic [31:0]                          tbl_rdata,

  // SL-to-VL map window
  output logic                                 map_req,
  output logic                                 map_write,
  output logic [6:0]                           map_addr,
  output logic [31:0]                          map_wdata,
  output logic [3:0]                           map_wstrb,
  input  logic                                 map_done,
  input  logic [31:0]                          map_rdata
);

  localparam int NUM_ERRORS = 7;
  localparam int VL15_ROWS = 8;

  // miscellaneous register words at 0x00000
  localparam logic [3:0] ID_WORD = 4'd0;
  localparam logic [3:0] DEFAULT_PORT_WORD = 4'd1;
  localparam logic [3:0] PACE_WORD = 4'd2;
  localparam logic [3:0] HP_LIMIT_WORD = 4'd3;
  localparam logic [3:0] STATUS_WORD = 4'd4;
  localparam logic [3:0] ECC_DATA_WORD = 4'd5;
  localparam logic [3:0] ECC_CHECK_WORD = 4'd6;

  localparam logic [31:0] ID_VALUE = {16'h5350, 4'd0, 4'(NUM_VLS), 8'd1};

  // counter kinds within a queue's block of four
  localparam int RX_PACKETS = 0;
  localparam int RX_BLOCKS = 1;
  localparam int TX_PACKETS = 2;
  localparam int TX_BLOCKS = 3;

  // data phase kinds
  typedef enum logic [2:0] {
    PHASE_OKAY,
    PHASE_READ,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_LAST,
    PHASE_WINDOW
  } phase_t;

  // address decode of the current address phase
  logic        transfer;
  logic        low_page;
  logic        hit_table;
  logic        hit_map;
  logic        hit_misc;
  logic        hit_region;
  logic        hit_high;
  logic        hit_low;
  logic        hit_count;
  logic        hit_errors;
  logic        aligned;
  logic        read_only;
  logic        fault;
  logic [3:0]  strobe;

  // registered address phase
  phase_t      phase;
  logic [14:0] word;
  logic        writing;
  logic [3:0]  lanes;
  logic        select_misc;
  logic        select_region;
  logic        select_high;
  logic        select_low;
  logic        select_count;
  logic        select_errors;
  logic        select_table;
  logic        writable;

  // pending register write
  logic        apply;
  logic [14:0] apply_word;
  logic [3:0]  apply_lanes;
  logic [31:0] apply_data;
  logic [31:0] apply_value;
  logic        apply_event;
  logic [31:0] apply_mask;
  logic        apply_misc;
  logic        apply_region;
  logic        apply_high;
  logic        apply_low;
  logic        apply_count;
  logic        apply_errors;

  // registered inputs
  logic [NUM_QUEUES-1:0] pending;
  logic                  open;
  logic                  init_req;
  logic [NUM_QUEUES-1:0] rx_packet;
  logic [NUM_QUEUES-1:0] rx_block;
  logic [NUM_QUEUES-1:0] tx_packet;
  logic [NUM_QUEUES-1:0] tx_block;
  logic [NUM_ERRORS-1:0] error_event;

  // counter event held back for a full-word counter write
  logic                  count_write;
  logic                  errors_write;
  logic [3:0]            held_count [NUM_QUEUES];
  logic [NUM_ERRORS-1:0] held_error;

  // register contents
  logic [8:0]                 pace_rate;
  logic [31:0]                ecc_flip_data;
  logic [6:0]                 ecc_flip_check;
  logic [2*ROW_WIDTH-1:0]     region [NUM_QUEUES];
  logic [VL_WIDTH-1:0]        high_vl [ARB_ENTRIES];
  logic [WEIGHT_WIDTH-1:0]    high_weight [ARB_ENTRIES];
  logic [VL_WIDTH-1:0]        low_vl [ARB_ENTRIES];
  logic [WEIGHT_WIDTH-1:0]    low_weight [ARB_ENTRIES];
  logic [31:0]                counter [NUM_QUEUES][4];
  logic [31:0]                error_counter [NUM_ERRORS];

  // read path
  logic [31:0] window_data;
  logic        window_last;
  logic [31:0] misc_data;
  logic [31:0] region_data;
  logic [31:0] high_data;
  logic [31:0] low_data;
  logic [31:0] count_data;
  logic [31:0] errors_data;
  logic [31:0] read_data;
  logic [31:0] misc_used;
  logic [31:0] used_mask;
  logic [31:0] forward_mask;
  logic [31:0] read_value;

  // queue number of a 4-bit queue field, VL15 at code 15
  function automatic logic queue_valid(logic [3:0] code);
    return code < 4'(NUM_VLS) || code == 4'd15;
  endfunction

  function automatic int queue_of(logic [3:0] code);
    return code == 4'd15 ? NUM_VLS : int'(code);
  endfunction

  // address phase decode
  assign transfer = ahb_hsel && ahb_hready && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11);
  assign low_page = ahb_haddr[16:10] == '0;
  assign hit_table = ahb_haddr[16] && ahb_haddr[15:14] == '0;
  assign hit_map = ahb_haddr[16:9] == 8'b0000_0100;
  assign hit_misc = low_page && ahb_haddr[9:6] == 4'd0 && ahb_haddr[5:2] <= ECC_CHECK_WORD;
  assign hit_region = low_page && ahb_haddr[9:6] == 4'd1 && queue_valid(ahb_haddr[5:2]);
  assign hit_high = low_page && ahb_haddr[9:7] == 3'd1;
  assign hit_low = low_page && ahb_haddr[9:7] == 3'd2;
  assign hit_count = low_page && ahb_haddr[9:8] == 2'd2 && queue_valid(ahb_haddr[7:4]);
  assign hit_errors = low_page && ahb_haddr[9:5] == 5'b11000 && ahb_haddr[4:2] < 3'(NUM_ERRORS);
  assign read_only = hit_misc && (ahb_haddr[5:2] == ID_WORD || ahb_haddr[5:2] == STATUS_WORD);

  always_comb begin
    case (ahb_hsize)
      3'd0: aligned = 1'b1;
      3'd1: aligned = !ahb_haddr[0];
      3'd2: aligned = ahb_haddr[1:0] == 2'd0;
      default: aligned = 1'b0;
    endcase
  end

  assign fault = !aligned
              || !(hit_table || hit_map || hit_misc || hit_region || hit_high || hit_low || hit_count || hit_errors)
              || ((hit_table || hit_map) && mbist_mode);

  // little-endian byte lanes
  always_comb begin
    case (ahb_hsize)
      3'd0: strobe = 4'b0001 << ahb_haddr[1:0];
      3'd1: strobe = ahb_haddr[1] ? 4'b1100 : 4'b0011;
      default: strobe = 4'b1111;
    endcase
  end

  // response state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_OKAY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (phase == PHASE_READ) begin
      phase <= PHASE_OKAY;
      ahb_hreadyout <= 1'b1;
    end else if (phase == PHASE_ERROR_FIRST) begin
      phase <= PHASE_ERROR_LAST;
      ahb_hreadyout <= 1'b1;
    end else if (phase == PHASE_WINDOW) begin
      if (tbl_done || map_done) begin
        phase <= PHASE_OKAY;
        ahb_hreadyout <= 1'b1;
      end
    end else if (transfer && fault) begin
      phase <= PHASE_ERROR_FIRST;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b1;
    end else if (transfer && (hit_table || hit_map)) begin
      phase <= PHASE_WINDOW;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else if (transfer && !ahb_hwrite) begin
      phase <= PHASE_READ;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      phase <= PHASE_OKAY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  // Address phase flags. They stay set for the data phase of a register access,
  // one cycle for a write and two for a read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_misc <= 1'b0;
      select_region <= 1'b0;
      select_high <= 1'b0;
      select_low <= 1'b0;
      select_count <= 1'b0;
      select_errors <= 1'b0;
      select_table <= 1'b0;
      writable <= 1'b0;
    end else if (ahb_hreadyout) begin
      select_misc <= transfer && !fault && hit_misc;
      select_region <= transfer && !fault && hit_region;
      select_high <= transfer && !fault && hit_high;
      select_low <= transfer && !fault && hit_low;
      select_count <= transfer && !fault && hit_count;
      select_errors <= transfer && !fault && hit_errors;
      select_table <= transfer && !fault && hit_table;
      writable <= transfer && !fault && ahb_hwrite && !read_only && !hit_table && !hit_map;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer && ahb_hreadyout) begin
      word <= ahb_haddr[16:2];
      writing <= ahb_hwrite;
      lanes <= strobe;
    end
  end

  // register write, landing the cycle after the data phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else begin
      apply <= writable;
    end
  end

  always_ff @(posedge clk) begin
    if (writable || (phase == PHASE_WINDOW && !tbl_req && !map_req)) begin
      apply_data <= ahb_hwdata;
    end
    apply_word <= word;
    apply_lanes <= lanes;
    apply_misc <= select_misc;
    apply_region <= select_region;
    apply_high <= select_high;
    apply_low <= select_low;
    apply_count <= select_count;
    apply_errors <= select_errors;
  end

  assign apply_mask = {{8{apply_lanes[3]}}, {8{apply_lanes[2]}}, {8{apply_lanes[1]}}, {8{apply_lanes[0]}}};

  // A full-word counter write takes effect from its address phase, but its data
  // lands two cycles later. The target counter's event of the address-phase
  // cycle is held back in the data phase and added to the written value in the
  // apply cycle, so the write data pins only feed the capture register.
  assign count_write = writable && select_count && lanes == 4'hF;
  assign errors_write = writable && select_errors && lanes == 4'hF;

  logic held_any;

  always_comb begin
    held_any = held_error != '0;
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      held_any = held_any || held_count[queue] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_event <= 1'b0;
    end else begin
      apply_event <= held_any;
    end
  end

  assign apply_value = apply_data + 32'(apply_event);

  // status and event inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      open <= 1'b0;
      init_req <= 1'b0;
      rx_packet <= '0;
      rx_block <= '0;
      tx_packet <= '0;
      tx_block <= '0;
      error_event <= '0;
    end else begin
      pending <= region_pending;
      open <= link_open;
      init_req <= xbar_init_req;
      rx_packet <= ev_rx_packet;
      rx_block <= ev_rx_block;
      tx_packet <= ev_tx_packet;
      tx_block <= ev_tx_block;
      error_event <= {ev_header_error, ev_default_port, ev_credit_overrun, ev_length_error,
                      ev_ecc_uncorrected, ev_ecc_corrected, ev_vcrc_error};
    end
  end

  // miscellaneous registers
  swp_config_register #(
    .WIDTH       (PORT_WIDTH),
    .RESET_VALUE ('0)
  ) u_default_port (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (apply && apply_misc && apply_word[3:0] == DEFAULT_PORT_WORD),
    .write_mask (apply_mask[PORT_WIDTH-1:0]),
    .wdata      (apply_data[PORT_WIDTH-1:0]),
    .clear      (1'b0),
    .value      (cfg_default_port)
  );

  swp_config_register #(
    .WIDTH       (9),
    .RESET_VALUE (9'd256)
  ) u_pace (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (apply && apply_misc && apply_word[3:0] == PACE_WORD),
    .write_mask (apply_mask[8:0]),
    .wdata      (apply_data[8:0]),
    .clear      (1'b0),
    .value      (pace_rate)
  );

  assign cfg_pace_rate = pace_rate;

  swp_config_register #(
    .WIDTH       (8),
    .RESET_VALUE (8'd255)
  ) u_hp_limit (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (apply && apply_misc && apply_word[3:0] == HP_LIMIT_WORD),
    .write_mask (apply_mask[7:0]),
    .wdata      (apply_data[7:0]),
    .clear      (1'b0),
    .value      (cfg_hp_limit)
  );

  // ECC flip masks clear themselves once a table write has used them
  swp_config_register #(
    .WIDTH       (32),
    .RESET_VALUE ('0)
  ) u_ecc_flip_data (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (apply && apply_misc && apply_word[3:0] == ECC_DATA_WORD),
    .write_mask (apply_mask),
    .wdata      (apply_data),
    .clear      (ecc_flip_used),
    .value      (ecc_flip_data)
  );

  swp_config_register #(
    .WIDTH       (TABLE_CHECK_BITS),
    .RESET_VALUE ('0)
  ) u_ecc_flip_check (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (apply && apply_misc && apply_word[3:0] == ECC_CHECK_WORD),
    .write_mask (apply_mask[TABLE_CHECK_BITS-1:0]),
    .wdata      (apply_data[TABLE_CHECK_BITS-1:0]),
    .clear      (ecc_flip_used),
    .value      (ecc_flip_check)
  );

  assign cfg_ecc_flip = {ecc_flip_check, ecc_flip_data};

  // buffer regions, queue NUM_VLS is VL15 at word 15
  for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_region
    localparam logic [3:0] CODE = (queue == NUM_VLS) ? 4'd15 : 4'(queue);
    // Reset ranges give VL0 all rows but the last eight, which hold VL15 (a
    // largest VL15 packet is six blocks, plus the spare row). The other data VLs
    // start empty (first above last), since an equal split leaves a VL less room
    // than one largest packet.
    localparam logic [ROW_WIDTH-1:0] FIRST = (queue == 0) ? ROW_WIDTH'(0)
                                           : (queue == NUM_VLS) ? ROW_WIDTH'(BUFFER_ROWS - VL15_ROWS)
                                           : ROW_WIDTH'(1);
    localparam logic [ROW_WIDTH-1:0] LAST = (queue == 0) ? ROW_WIDTH'(BUFFER_ROWS - VL15_ROWS - 1)
                                          : (queue == NUM_VLS) ? ROW_WIDTH'(BUFFER_ROWS - 1)
                                          : ROW_WIDTH'(0);

    swp_config_register #(
      .WIDTH       (2 * ROW_WIDTH),
      .RESET_VALUE ({LAST, FIRST})
    ) u_region (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (apply && apply_region && apply_word[3:0] == CODE),
      .write_mask (apply_mask[2*ROW_WIDTH-1:0]),
      .wdata      (apply_data[2*ROW_WIDTH-1:0]),
      .clear      (1'b0),
      .value      (region[queue])
    );

    assign cfg_region_first[ROW_WIDTH*queue +: ROW_WIDTH] = region[queue][ROW_WIDTH-1:0];
    assign cfg_region_last[ROW_WIDTH*queue +: ROW_WIDTH] = region[queue][2*ROW_WIDTH-1:ROW_WIDTH];
  end

  // arbitration tables, VL in [3:0] and weight in [15:8]
  for (genvar entry = 0; entry < ARB_ENTRIES; entry++) begin : g_arbitration
    localparam logic [VL_WIDTH-1:0] LOW_VL = VL_WIDTH'(entry % NUM_VLS);

    swp_config_register #(
      .WIDTH       (WEIGHT_WIDTH + VL_WIDTH),
      .RESET_VALUE ('0)
    ) u_high (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (apply && apply_high && apply_word[4:0] == 5'(entry)),
      .write_mask ({apply_mask[15:8], apply_mask[3:0]}),
      .wdata      ({apply_data[15:8], apply_data[3:0]}),
      .clear      (1'b0),
      .value      ({high_weight[entry], high_vl[entry]})
    );

    swp_config_register #(
      .WIDTH       (WEIGHT_WIDTH + VL_WIDTH),
      .RESET_VALUE ({8'd4, LOW_VL})
    ) u_low (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .write      (apply && apply_low && apply_word[4:0] == 5'(entry)),
      .write_mask ({apply_mask[15:8], apply_mask[3:0]}),
      .wdata      ({apply_data[15:8], apply_data[3:0]}),
      .clear      (1'b0),
      .value      ({low_weight[entry], low_vl[entry]})
    );

    assign cfg_arb_high_vl[VL_WIDTH*entry +: VL_WIDTH] = high_vl[entry];
    assign cfg_arb_high_weight[WEIGHT_WIDTH*entry +: WEIGHT_WIDTH] = high_weight[entry];
    assign cfg_arb_low_vl[VL_WIDTH*entry +: VL_WIDTH] = low_vl[entry];
    assign cfg_arb_low_weight[WEIGHT_WIDTH*entry +: WEIGHT_WIDTH] = low_weight[entry];
  end

  // per-queue counters
  for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_queue_counters
    localparam logic [3:0] CODE = (queue == NUM_VLS) ? 4'd15 : 4'(queue);

    for (genvar kind = 0; kind < 4; kind++) begin : g_kind
      logic event_in;
      logic hold;
      logic count;

      if (kind == RX_PACKETS) begin : g_rx_packets
        assign event_in = rx_packet[queue];
      end else if (kind == RX_BLOCKS) begin : g_rx_blocks
        assign event_in = rx_block[queue];
      end else if (kind == TX_PACKETS) begin : g_tx_packets
        assign event_in = tx_packet[queue];
      end else begin : g_tx_blocks
        assign event_in = tx_block[queue];
      end

      assign hold = count_write && word[5:2] == CODE && word[1:0] == 2'(kind);
      assign held_count[queue][kind] = event_in && hold;
      assign count = event_in && !hold;

      swp_counter u_counter (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .count      (count),
        .write      (apply && apply_count && apply_word[5:2] == CODE && apply_word[1:0] == 2'(kind)),
        .write_mask (apply_mask),
        .wdata      (apply_value),
        .value      (counter[queue][kind])
      );
    end
  end

  // error counters
  for (genvar index = 0; index < NUM_ERRORS; index++) begin : g_error_counters
    logic hold;

    assign hold = errors_write && word[2:0] == 3'(index);
    assign held_error[index] = error_event[index] && hold;

    swp_counter u_counter (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .count      (error_event[index] && !hold),
      .write      (apply && apply_errors && apply_word[2:0] == 3'(index)),
      .write_mask (apply_mask),
      .wdata      (apply_value),
      .value      (error_counter[index])
    );
  end

  // table and map requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req <= 1'b0;
      map_req <= 1'b0;
    end else if (tbl_done || map_done) begin
      tbl_req <= 1'b0;
      map_req <= 1'b0;
    end else if (phase == PHASE_WINDOW && !tbl_req && !map_req) begin
      tbl_req <= select_table;
      map_req <= !select_table;
    end
  end

  assign tbl_write = writing;
  assign tbl_addr = word[TABLE_WORD_ADDR_WIDTH:0];
  assign tbl_wdata = apply_data;
  assign tbl_wstrb = lanes;
  assign map_write = writing;
  assign map_addr = word[6:0];
  assign map_wdata = apply_data;
  assign map_wstrb = lanes;

  always_ff @(posedge clk) begin
    if (tbl_done) begin
      window_data <= tbl_rdata;
    end else if (map_done) begin
      window_data <= map_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_last <= 1'b0;
    end else begin
      window_last <= phase == PHASE_WINDOW && (tbl_done || map_done);
    end
  end

  // read data per group
  always_comb begin
    case (word[3:0])
      ID_WORD:           misc_data = ID_VALUE;
      DEFAULT_PORT_WORD: misc_data = 32'(cfg_default_port);
      PACE_WORD:         misc_data = 32'(pace_rate);
      HP_LIMIT_WORD:     misc_data = 32'(cfg_hp_limit);
      STATUS_WORD:       misc_data = {14'd0, init_req, open, 16'(pending)};
      ECC_DATA_WORD:     misc_data = ecc_flip_data;
      ECC_CHECK_WORD:    misc_data = 32'(ecc_flip_check);
      default:           misc_data = '0;
    endcase
  end

  assign region_data = 32'(region[queue_of(word[3:0])]);
  assign high_data = {16'd0, high_weight[word[4:0]], 4'd0, high_vl[word[4:0]]};
  assign low_data = {16'd0, low_weight[word[4:0]], 4'd0, low_vl[word[4:0]]};
  assign count_data = counter[queue_of(word[5:2])][word[1:0]];
  assign errors_data = error_counter[word[2:0]];

  assign read_data = ({32{select_misc}} & misc_data)
                   | ({32{select_region}} & region_data)
                   | ({32{select_high}} & high_data)
                   | ({32{select_low}} & low_data)
                   | ({32{select_count}} & count_data)
                   | ({32{select_errors}} & errors_data);

  // bits held by the word being read, a constant per word
  always_comb begin
    case (word[3:0])
      DEFAULT_PORT_WORD: misc_used = 32'((64'd1 << PORT_WIDTH) - 1);
      PACE_WORD:         misc_used = 32'h0000_01FF;
      HP_LIMIT_WORD:     misc_used = 32'h0000_00FF;
      ECC_DATA_WORD:     misc_used = 32'hFFFF_FFFF;
      ECC_CHECK_WORD:    misc_used = 32'((64'd1 << TABLE_CHECK_BITS) - 1);
      default:           misc_used = '0;
    endcase
  end

  assign used_mask = ({32{select_misc}} & misc_used)
                   | ({32{select_region}} & 32'((64'd1 << (2 * ROW_WIDTH)) - 1))
                   | ({32{select_high || select_low}} & 32'h0000_FF0F)
                   | {32{select_count || select_errors}};

  // A read right after a write of the same word takes the written bytes, but only in the word's
  // own fields, so that unused bits still read as zero.
  assign forward_mask = (apply && apply_word == word) ? apply_mask & used_mask : '0;

  // read register, loaded in the wait state of a register read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_value <= '0;
    end else if (phase == PHASE_READ) begin
      read_value <= (read_data & ~forward_mask) | (apply_value & forward_mask);
    end
  end

  assign ahb_hrdata = window_last ? window_data : read_value;

endmodule
