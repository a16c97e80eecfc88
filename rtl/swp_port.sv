// Rivanna-SWP switch port tile

module swp_port
  import swp_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // PCS receive
  input  logic                           pcs_rx_valid,
  input  logic [BLOCK_BITS-1:0]          pcs_rx_data,
  input  logic                           pcs_rx_sop,
  input  logic                           pcs_rx_eop,
  input  logic [BYTES_WIDTH-1:0]         pcs_rx_bytes,
  input  logic                           pcs_rx_err,

  // PCS transmit
  output logic                           pcs_tx_valid,
  output logic [BLOCK_BITS-1:0]          pcs_tx_data,
  output logic                           pcs_tx_sop,
  output logic                           pcs_tx_eop,
  output logic [BYTES_WIDTH-1:0]         pcs_tx_bytes,
  output logic                           pcs_tx_bad,
  input  logic                           pcs_tx_pause,

  // PCS credits and link
  input  logic                           pcs_fc_rx_valid,
  input  logic [VL_WIDTH-1:0]            pcs_fc_rx_vl,
  input  logic [CREDIT_WIDTH-1:0]        pcs_fc_rx_fctbs,
  input  logic [CREDIT_WIDTH-1:0]        pcs_fc_rx_fccl,
  output logic [NUM_VLS*CREDIT_WIDTH-1:0] pcs_fc_tx_fctbs,
  output logic [NUM_VLS*CREDIT_WIDTH-1:0] pcs_fc_tx_fccl,
  input  logic                           pcs_link_up,
  output logic                           pcs_link_retrain,

  // crossbar port initialization
  output logic                           xbar_init_req,
  input  logic                           xbar_init_ack,

  // crossbar receive side
  output logic                           xbar_rxreq_valid,
  output logic [VL_WIDTH-1:0]            xbar_rxreq_vl,
  output logic [TAG_WIDTH-1:0]           xbar_rxreq_tag,
  output logic [PORT_WIDTH-1:0]          xbar_rxreq_port,
  output logic [VL_WIDTH-1:0]            xbar_rxreq_ovl,
  output logic [LEN_WIDTH-1:0]           xbar_rxreq_len,
  input  logic                           xbar_rxgnt_valid,
  input  logic [VL_WIDTH-1:0]            xbar_rxgnt_vl,
  input  logic [TAG_WIDTH-1:0]           xbar_rxgnt_tag,
  output logic                           xbar_rxd_valid,
  output logic [BLOCK_BITS-1:0]          xbar_rxd_data,
  output logic                           xbar_rxd_sop,
  output logic                           xbar_rxd_eop,
  output logic [BYTES_WIDTH-1:0]         xbar_rxd_bytes,
  output logic                           xbar_rxd_bad,

  // crossbar transmit side
  input  logic                           xbar_txreq_valid,
  input  logic [VL_WIDTH-1:0]            xbar_txreq_vl,
  input  logic [PORT_WIDTH-1:0]          xbar_txreq_src,
  input  logic [LEN_WIDTH-1:0]           xbar_txreq_len,
  output logic [NUM_QUEUES-1:0]          xbar_txreq_credit,
  output logic                           xbar_txgnt_valid,
  output logic [VL_WIDTH-1:0]            xbar_txgnt_vl,
  output logic [PORT_WIDTH-1:0]          xbar_txgnt_src,
  input  logic                           xbar_txd_valid,
  input  logic [BLOCK_BITS-1:0]          xbar_txd_data,
  input  logic                           xbar_txd_sop,
  input  logic                           xbar_txd_eop,
  input  logic [BYTES_WIDTH-1:0]         xbar_txd_bytes,
  input  logic                           xbar_txd_bad,

  // AHB-Lite configuration slave
  input  logic                           ahb_hsel,
  input  logic [31:0]                    ahb_haddr,
  input  logic [1:0]                     ahb_htrans,
  input  logic                           ahb_hwrite,
  input  logic [2:0]                     ahb_hsize,
  input  logic [2:0]                     ahb_hburst,
  input  logic [3:0]                     ahb_hprot,
  input  logic                           ahb_hmastlock,
  input  logic [31:0]                    ahb_hwdata,
  input  logic                           ahb_hready,
  output logic                           ahb_hreadyout,
  output logic                           ahb_hresp,
  output logic [31:0]                    ahb_hrdata,

  // test
  input  logic                           test_mode,
  input  logic                           scan_en,
  input  logic                           test_mbist,
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out,
  input  logic                           test_tck,
  input  logic                           test_trst_n,
  input  logic                           test_tms,
  input  logic                           test_tdi,
  output logic                           test_tdo
);

  // INTEGRATION: unit instances are added here once the units land.

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
