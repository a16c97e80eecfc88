// Receive ingress: input registers, framing, header checks and buffer write requests

// The first stage registers the PCS block and feeds the header to the lookup and the block to
// the VCRC. The second stage parses the LRH, and the third decides a packet's fate at its first
// block (header checks, credit overrun) and turns each stored block into a write request. A
// packet that ends early, runs long or carries a PCS error gets an end mark on its last stored
// block, and a complete one waits for its VCRC result, which marks it later if it fails.

module swp_rx_ingress
  import swp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                link_open,

  // PCS receive
  input  logic                                pcs_rx_valid,
  input  logic [BLOCK_BITS-1:0]               pcs_rx_data,
  input  logic                                pcs_rx_sop,
  input  logic                                pcs_rx_eop,
  input  logic [BYTES_WIDTH-1:0]              pcs_rx_bytes,
  input  logic                                pcs_rx_err,

  // header to the lookup
  output logic                                header_valid,
  output logic [LID_WIDTH-1:0]                header_dlid,
  output logic [3:0]                          header_sl,
  output logic                                header_vl15,

  // VCRC check
  output logic                                crc_valid,
  output logic                                crc_sop,
  output logic                                crc_eop,
  output logic [BYTES_WIDTH-1:0]              crc_bytes,
  output logic [BLOCK_BITS-1:0]               crc_data,
  input  logic                                crc_out_valid,
  input  logic [15:0]                         crc_out,

  // blocks each queue may still admit, one cycle old
  input  logic [NUM_QUEUES*8-1:0]             admit_limit,

  // header of each queue in the input or parse stage
  output logic [NUM_QUEUES-1:0]               arriving,

  // accept, in the cycle of the decision
  output logic                                accept_valid,
  output logic [3:0]                          accept_queue,
  output logic [LEN_WIDTH-1:0]                accept_len,

  // one decision per header
  output logic                                decide_valid,
  output logic                                decide_accept,
  output logic [3:0]                          decide_queue,
  output logic [LEN_WIDTH-1:0]                decide_len,

  // block write request
  output logic                                write_valid,
  output logic [3:0]                          write_queue,
  output logic                                write_first,
  output logic                                write_last,
  output logic                                write_end,
  output logic                                write_check,
  output logic [LEN_WIDTH-1:0]                write_len,
  output logic [BLOCK_BITS-1:0]               write_data,

  // late VCRC result
  output logic                                check_valid,
  output logic                                check_bad,

  // counter events
  output logic [NUM_QUEUES-1:0]               ev_rx_packet,
  output logic [NUM_QUEUES-1:0]               ev_rx_block,
  output logic                                ev_vcrc_error,
  output logic                                ev_length_error,
  output logic                                ev_credit_overrun,
  output logic                                ev_header_error
);

  localparam int LW = LEN_WIDTH;
  localparam int CHECK_DEPTH = 8;
  localparam int CW = $clog2(CHECK_DEPTH);

  // ---------------------------------------------------------------------------------------------
  // input registers

  logic                   in_valid;
  logic [BLOCK_BITS-1:0]  in_data;
  logic                   in_sop;
  logic                   in_eop;
  logic [BYTES_WIDTH-1:0] in_bytes;
  logic                   in_err;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= pcs_rx_valid;
    in_data <= pcs_rx_data;
    in_sop <= pcs_rx_sop;
    in_eop <= pcs_rx_eop;
    in_bytes <= pcs_rx_bytes;
    in_err <= pcs_rx_err;
  end

  // A range change must not arm while a header of its queue is still ahead of its accept, because
  // the arm clears the limit that the accept reads. The flags are registers to keep the arm short.
  logic [NUM_QUEUES-1:0]  in_arriving;
  logic [NUM_QUEUES-1:0]  parse_arriving;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_arriving <= '0;
      parse_arriving <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++)
        in_arriving[q] <= pcs_rx_valid && pcs_rx_sop && pcs_rx_data[BLOCK_BITS-1 -: 4] == ((q == NUM_VLS) ? 4'd15 : 4'(q));
      parse_arriving <= in_arriving;
    end
  end

  assign arriving = in_arriving | parse_arriving;

  assign header_valid = in_valid && in_sop;
  assign header_dlid = in_data[BLOCK_BITS-17 -: 16];
  assign header_sl = in_data[BLOCK_BITS-9 -: 4];
  assign header_vl15 = in_data[BLOCK_BITS-1 -: 4] == 4'd15;

  assign crc_valid = in_valid;
  assign crc_sop = in_sop;
  assign crc_eop = in_eop;
  assign crc_bytes = in_bytes;
  assign crc_data = in_data;

  // ---------------------------------------------------------------------------------------------
  // framing and parse

  logic                   open;
  logic                   start_block;
  logic                   next_block;

  assign start_block = in_valid && in_sop;
  assign next_block = in_valid && !in_sop && open;

  always_ff @(posedge clk) begin
    if (!rst_n)
      open <= 1'b0;
    else if (start_block || next_block)
      open <= !in_eop;
    else if (!in_valid)
      open <= 1'b0;
  end

  logic [3:0]             field_vl;
  logic [10:0]            field_pktlen;
  logic [7:0]             field_blocks;
  logic [15:0]            vcrc_field;

  assign field_vl = in_data[BLOCK_BITS-1 -: 4];
  assign field_pktlen = in_data[BLOCK_BITS-38 -: 11];
  assign field_blocks = {1'b0, field_pktlen[10:4]} + 8'd1;

  // the VCRC field sits in the last two valid bytes of the last block
  always_comb begin
    vcrc_field = '0;
    for (int n = 2; n <= 64; n++) begin
      if (in_bytes == BYTES_WIDTH'(n))
        vcrc_field = in_data[BLOCK_BITS+15-8*n -: 16];
    end
  end

  logic                   parse_valid;
  logic                   parse_first;
  logic                   parse_eop;
  logic                   parse_fed_eop;
  logic [BYTES_WIDTH-1:0] parse_bytes;
  logic                   parse_err;
  logic [BLOCK_BITS-1:0]  parse_data;
  logic                   parse_header_ok;
  logic [3:0]             parse_queue;
  logic [LW-1:0]          parse_len;
  logic [3:0]             parse_tail;
  logic [15:0]            parse_field;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_valid <= 1'b0;
      parse_first <= 1'b0;
      parse_fed_eop <= 1'b0;
    end else begin
      parse_valid <= start_block || next_block;
      parse_first <= start_block;
      parse_fed_eop <= in_valid && in_eop;
    end
    parse_eop <= in_eop;
    parse_bytes <= in_bytes;
    parse_err <= in_err;
    parse_data <= in_data;
    parse_field <= vcrc_field;
    parse_header_ok <= in_data[BLOCK_BITS-5 -: 4] == 4'd0
                       && (field_vl < 4'(NUM_VLS) || field_vl == 4'd15)
                       && field_pktlen >= 11'd6
                       && field_blocks <= 8'(MAX_PACKET_BLOCKS);
    parse_queue <= (field_vl == 4'd15) ? 4'(NUM_VLS) : field_vl;
    parse_len <= LW'(field_blocks);
    parse_tail <= field_pktlen[3:0];
  end

  // ---------------------------------------------------------------------------------------------
  // decision and write request

  logic                   packet_accept;
  logic [3:0]             packet_queue;
  logic [LW-1:0]          packet_len;
  logic [LW-1:0]          packet_index;
  logic                   packet_err;
  logic [3:0]             packet_tail;

  logic                   fits;
  logic                   accept;
  logic                   current_accept;
  logic [3:0]             current_queue;
  logic [LW-1:0]          current_len;
  logic [LW-1:0]          current_index;
  logic                   current_err;
  logic [3:0]             current_tail;
  logic                   arrival_last;
  logic                   store;
  logic                   at_len;
  logic                   last_stored;
  logic                   length_error;
  logic                   mark;
  logic [BYTES_WIDTH-1:0] expected_bytes;
  logic [BLOCK_BITS-1:0]  stored_data;

  // The limit is a cycle old, so an accept of the same queue in the previous cycle is taken
  // off here; every other change in that cycle can only raise it.
  logic                   previous_accept;
  logic [3:0]             previous_queue;
  logic [LW-1:0]          previous_len;
  logic [8:0]             admit_need;

  assign admit_need = {2'b00, parse_len} + ((previous_accept && previous_queue == parse_queue) ? {2'b00, previous_len} : 9'd0);
  assign fits = {1'b0, admit_limit[parse_queue*8 +: 8]} >= admit_need;
  assign accept = parse_valid && parse_first && link_open && parse_header_ok && fits;

  always_ff @(posedge clk) begin
    if (!rst_n)
      previous_accept <= 1'b0;
    else
      previous_accept <= accept;
    previous_queue <= parse_queue;
    previous_len <= parse_len;
  end

  assign current_accept = parse_first ? accept : packet_accept;
  assign current_queue = parse_first ? parse_queue : packet_queue;
  assign current_len = parse_first ? parse_len : packet_len;
  assign current_index = parse_first ? '0 : packet_index;
  assign current_err = parse_err || (!parse_first && packet_err);
  assign current_tail = parse_first ? parse_tail : packet_tail;

  // the packet has no more blocks when the next stage holds no continuation
  assign arrival_last = parse_eop || !next_block;
  assign store = parse_valid && current_accept && current_index < current_len;
  assign at_len = current_index == current_len - LW'(1);
  assign last_stored = store && (at_len || arrival_last);
  assign expected_bytes = {current_tail, 2'b10};

  // short, long, missing eop or wrong byte count
  assign length_error = last_stored && (!at_len || !arrival_last || !parse_eop || parse_bytes != expected_bytes);
  assign mark = last_stored && (length_error || current_err);

  // byte 63 of the packet's last block carries its byte count to the reader
  always_comb begin
    stored_data = parse_data;
    if (at_len)
      stored_data[7:0] = {2'b00, expected_bytes};
  end

  assign accept_valid = accept;
  assign accept_queue = parse_queue;
  assign accept_len = parse_len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_accept <= 1'b0;
      packet_index <= '0;
      packet_err <= 1'b0;
    end else if (parse_valid) begin
      packet_accept <= current_accept;
      packet_index <= (current_index == '1) ? current_index : current_index + LW'(1);
      packet_err <= current_err;
    end
    if (parse_valid && parse_first) begin
      packet_queue <= parse_queue;
      packet_len <= parse_len;
      packet_tail <= parse_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      decide_valid <= 1'b0;
      ev_rx_packet <= '0;
      ev_rx_block <= '0;
      ev_length_error <= 1'b0;
      ev_credit_overrun <= 1'b0;
      ev_header_error <= 1'b0;
    end else begin
      write_valid <= store;
      decide_valid <= parse_valid && parse_first;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        ev_rx_packet[q] <= accept && parse_queue == 4'(q);
        ev_rx_block[q] <= store && current_queue == 4'(q);
      end
      ev_length_error <= length_error;
      ev_credit_overrun <= parse_valid && parse_first && link_open && parse_header_ok && !fits;
      ev_header_error <= parse_valid && parse_first && link_open && !parse_header_ok;
    end
    decide_accept <= accept;
    decide_queue <= parse_queue;
    decide_len <= parse_len;
    write_queue <= current_queue;
    write_first <= current_index == '0;
    write_last <= last_stored;
    write_end <= mark;
    write_check <= last_stored && !mark;
    write_len <= current_len;
    write_data <= stored_data;
  end

  // ---------------------------------------------------------------------------------------------
  // VCRC results, one for every last block fed to the check

  logic [16:0]   check_fifo [CHECK_DEPTH];
  logic [CW-1:0] check_write;
  logic [CW-1:0] check_read;
  logic          check_needed;
  logic [15:0]   check_field;

  assign {check_needed, check_field} = check_fifo[check_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_write <= '0;
      check_read <= '0;
      check_valid <= 1'b0;
      check_bad <= 1'b0;
      ev_vcrc_error <= 1'b0;
    end else begin
      if (parse_fed_eop)
        check_write <= check_write + 1'b1;
      if (crc_out_valid)
        check_read <= check_read + 1'b1;
      check_valid <= crc_out_valid && check_needed;
      check_bad <= crc_out != check_field;
      ev_vcrc_error <= crc_out_valid && check_needed && crc_out != check_field;
    end
    if (parse_fed_eop)
      check_fifo[check_write] <= {last_stored && !mark && parse_eop, parse_field};
  end

endmodule
