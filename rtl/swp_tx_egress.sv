// Transmit data path from the crossbar to the PCS

// Blocks from the crossbar are taken only for packets that have been granted, in grant order, and a
// small queue of granted VLs tells which VL each packet leaves on. The LRH VL field of the first block
// is rewritten, the VCRC is computed over the rewritten packet, and the data waits VCRC_LATENCY cycles
// so the new VCRC can be written into the last block on its way to the output registers.

module swp_tx_egress
  import swp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // crossbar data
  input  logic                   xbar_txd_valid,
  input  logic [BLOCK_BITS-1:0]  xbar_txd_data,
  input  logic                   xbar_txd_sop,
  input  logic                   xbar_txd_eop,
  input  logic [BYTES_WIDTH-1:0] xbar_txd_bytes,
  input  logic                   xbar_txd_bad,

  // grants from the arbiter, blocks back to it
  input  logic                   grant_valid,
  input  logic [NUM_QUEUES-1:0]  grant_queue,
  output logic                   block_received,

  // PCS transmit
  output logic                   pcs_tx_valid,
  output logic [BLOCK_BITS-1:0]  pcs_tx_data,
  output logic                   pcs_tx_sop,
  output logic                   pcs_tx_eop,
  output logic [BYTES_WIDTH-1:0] pcs_tx_bytes,
  output logic                   pcs_tx_bad,
  output logic [NUM_QUEUES-1:0]  sent_queue,

  // counter events
  output logic [NUM_QUEUES-1:0]  ev_tx_packet,
  output logic [NUM_QUEUES-1:0]  ev_tx_block
);

  localparam int QUEUE_WIDTH = $clog2(NUM_QUEUES);
  localparam int WORD_BITS = 32;
  localparam int WORDS = BLOCK_BITS / WORD_BITS;
  localparam int WORD_INDEX_WIDTH = $clog2(WORDS);

  // Granted packets in grant order. The outstanding-block limit of the arbiter keeps fewer than 18
  // packets in flight, so 32 entries never fill.
  localparam int ORDER_DEPTH = 32;
  localparam int ORDER_POINTER_WIDTH = $clog2(ORDER_DEPTH);

  // crossbar input registers
  logic in_valid_q;
  logic [BLOCK_BITS-1:0] in_data_q;
  logic in_sop_q;
  logic in_eop_q;
  logic [BYTES_WIDTH-1:0] in_bytes_q;
  logic in_bad_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= xbar_txd_valid;
  end

  always_ff @(posedge clk) begin
    in_data_q <= xbar_txd_data;
    in_sop_q <= xbar_txd_sop;
    in_eop_q <= xbar_txd_eop;
    in_bytes_q <= xbar_txd_bytes;
    in_bad_q <= xbar_txd_bad;
  end

  // order of granted packets
  logic [QUEUE_WIDTH-1:0] order_queue [ORDER_DEPTH];
  logic [ORDER_POINTER_WIDTH-1:0] order_read_q;
  logic [ORDER_POINTER_WIDTH-1:0] order_write_q;
  logic [ORDER_POINTER_WIDTH:0] order_count_q;
  logic [QUEUE_WIDTH-1:0] grant_index;
  logic accept;
  logic [QUEUE_WIDTH-1:0] packet_queue;

  always_comb begin
    grant_index = '0;
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (grant_queue[queue])
        grant_index = grant_index | QUEUE_WIDTH'(queue);
    end
  end

  // blocks with no granted packet are dropped
  assign accept = in_valid_q && order_count_q != '0;
  assign packet_queue = order_queue[order_read_q];
  assign block_received = accept;

  always_ff @(posedge clk) begin
    if (grant_valid)
      order_queue[order_write_q] <= grant_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read_q <= '0;
      order_write_q <= '0;
      order_count_q <= '0;
    end
    else begin
      if (grant_valid)
        order_write_q <= order_write_q + 1'b1;
      if (accept && in_eop_q)
        order_read_q <= order_read_q + 1'b1;
      order_count_q <= order_count_q + (ORDER_POINTER_WIDTH + 1)'(grant_valid)
                       - (ORDER_POINTER_WIDTH + 1)'(accept && in_eop_q);
    end
  end

  // VL rewrite; VL15 packets come from the VL15 queue and keep 15
  logic [VL_WIDTH-1:0] packet_vl;
  logic [BLOCK_BITS-1:0] rewritten;

  assign packet_vl = (packet_queue == QUEUE_WIDTH'(VL15_INDEX)) ? 4'd15 : VL_WIDTH'(packet_queue);

  always_comb begin
    rewritten = in_data_q;
    if (in_sop_q)
      rewritten[BLOCK_BITS-1 -: VL_WIDTH] = packet_vl;
  end

  // VCRC of the rewritten packet
  logic crc_valid;
  logic [15:0] crc;

  swp_vcrc u_vcrc (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (accept),
    .in_sop    (in_sop_q),
    .in_eop    (in_eop_q),
    .in_bytes  (in_bytes_q),
    .in_data   (rewritten),
    .out_valid (crc_valid),
    .out_crc   (crc)
  );

  // delay to meet the VCRC
  logic delay_valid_q [VCRC_LATENCY];
  logic [BLOCK_BITS-1:0] delay_data_q [VCRC_LATENCY];
  logic delay_sop_q [VCRC_LATENCY];
  logic delay_eop_q [VCRC_LATENCY];
  logic [BYTES_WIDTH-1:0] delay_bytes_q [VCRC_LATENCY];
  logic delay_bad_q [VCRC_LATENCY];
  logic [QUEUE_WIDTH-1:0] delay_queue_q [VCRC_LATENCY];

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < VCRC_LATENCY; stage++) begin
      if (!rst_n)
        delay_valid_q[stage] <= 1'b0;
      else if (stage == 0)
        delay_valid_q[stage] <= accept;
      else
        delay_valid_q[stage] <= delay_valid_q[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < VCRC_LATENCY; stage++) begin
      if (stage == 0) begin
        delay_data_q[stage] <= rewritten;
        delay_sop_q[stage] <= in_sop_q;
        delay_eop_q[stage] <= in_eop_q;
        delay_bytes_q[stage] <= in_bytes_q;
        delay_bad_q[stage] <= in_bad_q;
        delay_queue_q[stage] <= packet_queue;
      end
      else begin
        delay_data_q[stage] <= delay_data_q[stage - 1];
        delay_sop_q[stage] <= delay_sop_q[stage - 1];
        delay_eop_q[stage] <= delay_eop_q[stage - 1];
        delay_bytes_q[stage] <= delay_bytes_q[stage - 1];
        delay_bad_q[stage] <= delay_bad_q[stage - 1];
        delay_queue_q[stage] <= delay_queue_q[stage - 1];
      end
    end
  end

  // VCRC insertion. Packet lengths are 2 mod 4, so the field is the upper half of one word.
  localparam int LAST = VCRC_LATENCY - 1;
  logic [WORD_INDEX_WIDTH-1:0] crc_word;
  logic [BLOCK_BITS-1:0] outgoing;

  assign crc_word = WORD_INDEX_WIDTH'((delay_bytes_q[LAST] - BYTES_WIDTH'(2)) >> 2);

  always_comb begin
    outgoing = delay_data_q[LAST];
    for (int word = 0; word < WORDS; word++) begin
      if (crc_valid && crc_word == WORD_INDEX_WIDTH'(word))
        outgoing[BLOCK_BITS - 1 - word * WORD_BITS -: 16] = crc;
    end
  end

  // PCS output registers
  logic [QUEUE_WIDTH-1:0] sent_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pcs_tx_valid <= 1'b0;
      pcs_tx_sop <= 1'b0;
      pcs_tx_eop <= 1'b0;
      pcs_tx_bytes <= '0;
      pcs_tx_bad <= 1'b0;
    end
    else begin
      pcs_tx_valid <= delay_valid_q[LAST];
      pcs_tx_sop <= delay_valid_q[LAST] && delay_sop_q[LAST];
      pcs_tx_eop <= delay_valid_q[LAST] && delay_eop_q[LAST];
      pcs_tx_bytes <= delay_bytes_q[LAST];
      pcs_tx_bad <= delay_valid_q[LAST] && delay_eop_q[LAST] && delay_bad_q[LAST];
    end
  end

  always_ff @(posedge clk) begin
    pcs_tx_data <= outgoing;
    sent_index_q <= delay_queue_q[LAST];
  end

  always_comb begin
    for (int queue = 0; queue < NUM_QUEUES; queue++)
      sent_queue[queue] = pcs_tx_valid && sent_index_q == QUEUE_WIDTH'(queue);
  end

  assign ev_tx_block = sent_queue;
  assign ev_tx_packet = pcs_tx_eop ? sent_queue : '0;

endmodule
