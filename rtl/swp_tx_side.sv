// Transmit side: VL arbiter, link credits and the data path to the PCS

module swp_tx_side
  import swp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // PCS transmit
  output logic                            pcs_tx_valid,
  output logic [BLOCK_BITS-1:0]           pcs_tx_data,
  output logic                            pcs_tx_sop,
  output logic                            pcs_tx_eop,
  output logic [BYTES_WIDTH-1:0]          pcs_tx_bytes,
  output logic                            pcs_tx_bad,
  input  logic                            pcs_tx_pause,

  // PCS credits
  input  logic                            pcs_fc_rx_valid,
  input  logic [VL_WIDTH-1:0]             pcs_fc_rx_vl,
  input  logic [CREDIT_WIDTH-1:0]         pcs_fc_rx_fccl,
  output logic [NUM_VLS*CREDIT_WIDTH-1:0] pcs_fc_tx_fctbs,

  // crossbar transmit side
  input  logic                            xbar_txreq_valid,
  input  logic [VL_WIDTH-1:0]             xbar_txreq_vl,
  input  logic [PORT_WIDTH-1:0]           xbar_txreq_src,
  input  logic [LEN_WIDTH-1:0]            xbar_txreq_len,
  output logic [NUM_QUEUES-1:0]           xbar_txreq_credit,
  output logic                            xbar_txgnt_valid,
  output logic [VL_WIDTH-1:0]             xbar_txgnt_vl,
  output logic [PORT_WIDTH-1:0]           xbar_txgnt_src,
  input  logic                            xbar_txd_valid,
  input  logic [BLOCK_BITS-1:0]           xbar_txd_data,
  input  logic                            xbar_txd_sop,
  input  logic                            xbar_txd_eop,
  input  logic [BYTES_WIDTH-1:0]          xbar_txd_bytes,
  input  logic                            xbar_txd_bad,

  // configuration and counter events
  input  logic [8:0]                      cfg_pace_rate,
  input  logic [7:0]                      cfg_hp_limit,
  input  logic [ARB_ENTRIES*4-1:0]        cfg_arb_high_vl,
  input  logic [ARB_ENTRIES*8-1:0]        cfg_arb_high_weight,
  input  logic [ARB_ENTRIES*4-1:0]        cfg_arb_low_vl,
  input  logic [ARB_ENTRIES*8-1:0]        cfg_arb_low_weight,
  output logic [NUM_QUEUES-1:0]           ev_tx_packet,
  output logic [NUM_QUEUES-1:0]           ev_tx_block,

  // link and test
  input  logic                            link_open,
  input  logic                            init_busy,
  input  logic                            scan_en
);

  logic [NUM_QUEUES-1:0] grant_queue;
  logic [LEN_WIDTH-1:0] grant_len;
  logic [NUM_VLS*CREDIT_WIDTH-1:0] credit;
  logic block_received;
  logic [NUM_QUEUES-1:0] sent_queue;

  swp_vl_arbiter u_vl_arbiter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .xbar_txreq_valid    (xbar_txreq_valid),
    .xbar_txreq_vl       (xbar_txreq_vl),
    .xbar_txreq_src      (xbar_txreq_src),
    .xbar_txreq_len      (xbar_txreq_len),
    .xbar_txreq_credit   (xbar_txreq_credit),
    .xbar_txgnt_valid    (xbar_txgnt_valid),
    .xbar_txgnt_vl       (xbar_txgnt_vl),
    .xbar_txgnt_src      (xbar_txgnt_src),
    .grant_queue         (grant_queue),
    .grant_len           (grant_len),
    .credit              (credit),
    .pcs_tx_pause        (pcs_tx_pause),
    .block_received      (block_received),
    .cfg_pace_rate       (cfg_pace_rate),
    .cfg_hp_limit        (cfg_hp_limit),
    .cfg_arb_high_vl     (cfg_arb_high_vl),
    .cfg_arb_high_weight (cfg_arb_high_weight),
    .cfg_arb_low_vl      (cfg_arb_low_vl),
    .cfg_arb_low_weight  (cfg_arb_low_weight),
    .link_open           (link_open),
    .init_busy           (init_busy),
    .scan_en             (scan_en)
  );

  swp_tx_credit u_tx_credit (
    .clk             (clk),
    .rst_n           (rst_n),
    .link_open       (link_open),
    .pcs_fc_rx_valid (pcs_fc_rx_valid),
    .pcs_fc_rx_vl    (pcs_fc_rx_vl),
    .pcs_fc_rx_fccl  (pcs_fc_rx_fccl),
    .grant_valid     (xbar_txgnt_valid),
    .grant_queue     (grant_queue),
    .grant_len       (grant_len),
    .credit          (credit),
    .sent_valid      (pcs_tx_valid),
    .sent_queue      (sent_queue),
    .pcs_fc_tx_fctbs (pcs_fc_tx_fctbs)
  );

  swp_tx_egress u_tx_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .xbar_txd_valid (xbar_txd_valid),
    .xbar_txd_data  (xbar_txd_data),
    .xbar_txd_sop   (xbar_txd_sop),
    .xbar_txd_eop   (xbar_txd_eop),
    .xbar_txd_bytes (xbar_txd_bytes),
    .xbar_txd_bad   (xbar_txd_bad),
    .grant_valid    (xbar_txgnt_valid),
    .grant_queue    (grant_queue),
    .block_received (block_received),
    .pcs_tx_valid   (pcs_tx_valid),
    .pcs_tx_data    (pcs_tx_data),
    .pcs_tx_sop     (pcs_tx_sop),
    .pcs_tx_eop     (pcs_tx_eop),
    .pcs_tx_bytes   (pcs_tx_bytes),
    .pcs_tx_bad     (pcs_tx_bad),
    .sent_queue     (sent_queue),
    .ev_tx_packet   (ev_tx_packet),
    .ev_tx_block    (ev_tx_block)
  );

endmodule
