// Link credits of the transmit side

// We keep, per data VL, the credit that the link partner has granted us: its latest FCCL less the
// blocks granted by the arbiter, modulo 4096. A grant is taken off one cycle after the grant register
// holds it, and a new FCCL is applied as a difference one cycle after it is captured. The arbiter gets
// the credit register itself and adds the grant still in flight to its own need. The transmitted
// FCTBS per VL counts blocks as they leave on pcs_tx_, so the partner's ABR only follows blocks that
// have actually been sent.

module swp_tx_credit
  import swp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            link_open,

  // partner flow control
  input  logic                            pcs_fc_rx_valid,
  input  logic [VL_WIDTH-1:0]             pcs_fc_rx_vl,
  input  logic [CREDIT_WIDTH-1:0]         pcs_fc_rx_fccl,

  // grants
  input  logic                            grant_valid,
  input  logic [NUM_QUEUES-1:0]           grant_queue,
  input  logic [LEN_WIDTH-1:0]            grant_len,
  output logic [NUM_VLS*CREDIT_WIDTH-1:0] credit,

  // transmitted blocks
  input  logic                            sent_valid,
  input  logic [NUM_QUEUES-1:0]           sent_queue,
  output logic [NUM_VLS*CREDIT_WIDTH-1:0] pcs_fc_tx_fctbs
);

  // flow control input registers
  logic limit_valid_q;
  logic [VL_WIDTH-1:0] limit_vl_q;
  logic [CREDIT_WIDTH-1:0] limit_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      limit_valid_q <= 1'b0;
    else
      limit_valid_q <= pcs_fc_rx_valid;
  end

  always_ff @(posedge clk) begin
    limit_vl_q <= pcs_fc_rx_vl;
    limit_q <= pcs_fc_rx_fccl;
  end

  // partner FCCL and the change it brings
  logic [CREDIT_WIDTH-1:0] fccl_q [NUM_VLS];
  logic [CREDIT_WIDTH-1:0] increase_q [NUM_VLS];
  logic [CREDIT_WIDTH-1:0] credit_q [NUM_VLS];
  logic [CREDIT_WIDTH-1:0] credit_next [NUM_VLS];

  always_ff @(posedge clk) begin
    for (int vl = 0; vl < NUM_VLS; vl++) begin
      if (!rst_n || !link_open) begin
        fccl_q[vl] <= '0;
        increase_q[vl] <= '0;
      end
      else if (limit_valid_q && limit_vl_q == VL_WIDTH'(vl)) begin
        fccl_q[vl] <= limit_q;
        increase_q[vl] <= limit_q - fccl_q[vl];
      end
      else begin
        increase_q[vl] <= '0;
      end
    end
  end

  // credit, less each grant one cycle late
  always_comb begin
    for (int vl = 0; vl < NUM_VLS; vl++) begin
      if (grant_valid && grant_queue[vl])
        credit_next[vl] = credit_q[vl] + increase_q[vl] - CREDIT_WIDTH'(grant_len);
      else
        credit_next[vl] = credit_q[vl] + increase_q[vl];
      if (!link_open)
        credit_next[vl] = '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int vl = 0; vl < NUM_VLS; vl++) begin
      if (!rst_n)
        credit_q[vl] <= '0;
      else
        credit_q[vl] <= credit_next[vl];
    end
  end

  always_comb begin
    for (int vl = 0; vl < NUM_VLS; vl++)
      credit[vl * CREDIT_WIDTH +: CREDIT_WIDTH] = credit_q[vl];
  end

  // transmitted FCTBS, registered alongside pcs_tx_
  always_ff @(posedge clk) begin
    for (int vl = 0; vl < NUM_VLS; vl++) begin
      if (!rst_n || !link_open)
        pcs_fc_tx_fctbs[vl * CREDIT_WIDTH +: CREDIT_WIDTH] <= '0;
      else if (sent_valid && sent_queue[vl])
        pcs_fc_tx_fctbs[vl * CREDIT_WIDTH +: CREDIT_WIDTH] <= pcs_fc_tx_fctbs[vl * CREDIT_WIDTH +: CREDIT_WIDTH] + 1'b1;
    end
  end

endmodule
