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

  // resets
  logic fabric_rst_n;
  logic test_rst_n;

  swp_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  swp_reset_sync u_test_reset_sync (
    .clk       (test_tck),
    .rst_n_in  (test_trst_n),
    .test_mode (test_mode),
    .rst_n_out (test_rst_n)
  );

  // test_mbist is asynchronous to clk, so one synchronizer serves every user
  logic mbist_mode;

  swp_sync u_mbist_sync (
    .clk   (clk),
    .rst_n (fabric_rst_n),
    .d     (test_mbist),
    .q     (mbist_mode)
  );

  // link and crossbar initialization
  logic link_open;
  logic init_busy;

  swp_link_ctrl u_link_ctrl (
    .clk              (clk),
    .rst_n            (fabric_rst_n),
    .mbist_mode       (mbist_mode),
    .pcs_link_up      (pcs_link_up),
    .pcs_link_retrain (pcs_link_retrain),
    .xbar_init_req    (xbar_init_req),
    .xbar_init_ack    (xbar_init_ack),
    .link_open        (link_open),
    .init_busy        (init_busy)
  );

  // configuration
  logic [PORT_WIDTH-1:0]              cfg_default_port;
  logic [NUM_QUEUES*ROW_WIDTH-1:0]    cfg_region_first;
  logic [NUM_QUEUES*ROW_WIDTH-1:0]    cfg_region_last;
  logic [NUM_QUEUES-1:0]              region_pending;
  logic [8:0]                         cfg_pace_rate;
  logic [7:0]                         cfg_hp_limit;
  logic [ARB_ENTRIES*VL_WIDTH-1:0]    cfg_arb_high_vl;
  logic [ARB_ENTRIES*WEIGHT_WIDTH-1:0] cfg_arb_high_weight;
  logic [ARB_ENTRIES*VL_WIDTH-1:0]    cfg_arb_low_vl;
  logic [ARB_ENTRIES*WEIGHT_WIDTH-1:0] cfg_arb_low_weight;
  logic [TABLE_WORD_BITS-1:0]         cfg_ecc_flip;
  logic                               ecc_flip_used;

  // counter events
  logic [NUM_QUEUES-1:0] ev_rx_packet;
  logic [NUM_QUEUES-1:0] ev_rx_block;
  logic [NUM_QUEUES-1:0] ev_tx_packet;
  logic [NUM_QUEUES-1:0] ev_tx_block;
  logic                  ev_vcrc_error;
  logic                  ev_ecc_corrected;
  logic                  ev_ecc_uncorrected;
  logic                  ev_length_error;
  logic                  ev_credit_overrun;
  logic                  ev_default_port;
  logic                  ev_header_error;

  // table and map access
  logic                             tbl_req;
  logic                             tbl_write;
  logic [TABLE_WORD_ADDR_WIDTH:0]   tbl_addr;
  logic [TABLE_DATA_BITS-1:0]       tbl_wdata;
  logic [3:0]                       tbl_wstrb;
  logic                             tbl_done;
  logic [TABLE_DATA_BITS-1:0]       tbl_rdata;
  logic                             map_req;
  logic                             map_write;
  logic [6:0]                       map_addr;
  logic [31:0]                      map_wdata;
  logic [3:0]                       map_wstrb;
  logic                             map_done;
  logic [31:0]                      map_rdata;

  swp_ahb_regs u_ahb_regs (
    .clk                 (clk),
    .rst_n               (fabric_rst_n),
    .scan_en             (scan_en),
    .mbist_mode          (mbist_mode),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr[16:0]),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hreadyout       (ahb_hreadyout),
    .ahb_hresp           (ahb_hresp),
    .ahb_hrdata          (ahb_hrdata),
    .cfg_default_port    (cfg_default_port),
    .cfg_region_first    (cfg_region_first),
    .cfg_region_last     (cfg_region_last),
    .cfg_pace_rate       (cfg_pace_rate),
    .cfg_hp_limit        (cfg_hp_limit),
    .cfg_arb_high_vl     (cfg_arb_high_vl),
    .cfg_arb_high_weight (cfg_arb_high_weight),
    .cfg_arb_low_vl      (cfg_arb_low_vl),
    .cfg_arb_low_weight  (cfg_arb_low_weight),
    .cfg_ecc_flip        (cfg_ecc_flip),
    .ecc_flip_used       (ecc_flip_used),
    .region_pending      (region_pending),
    .link_open           (link_open),
    .xbar_init_req       (xbar_init_req),
    .ev_rx_packet        (ev_rx_packet),
    .ev_rx_block         (ev_rx_block),
    .ev_tx_packet        (ev_tx_packet),
    .ev_tx_block         (ev_tx_block),
    .ev_vcrc_error       (ev_vcrc_error),
    .ev_ecc_corrected    (ev_ecc_corrected),
    .ev_ecc_uncorrected  (ev_ecc_uncorrected),
    .ev_length_error     (ev_length_error),
    .ev_credit_overrun   (ev_credit_overrun),
    .ev_default_port     (ev_default_port),
    .ev_header_error     (ev_header_error),
    .tbl_req             (tbl_req),
    .tbl_write           (tbl_write),
    .tbl_addr            (tbl_addr),
    .tbl_wdata           (tbl_wdata),
    .tbl_wstrb           (tbl_wstrb),
    .tbl_done            (tbl_done),
    .tbl_rdata           (tbl_rdata),
    .map_req             (map_req),
    .map_write           (map_write),
    .map_addr            (map_addr),
    .map_wdata           (map_wdata),
    .map_wstrb           (map_wstrb),
    .map_done            (map_done),
    .map_rdata           (map_rdata)
  );

  // memory BIST through the TAP
  logic                       mbist_start;
  logic [2:0]                 mbist_status;
  logic [NUM_MACROS-1:0]      mbist_fail;
  logic                       bist_active;
  logic                       bist_write;
  logic                       bist_read;
  logic                       bist_data;
  logic                       bist_clear;
  logic [BIST_ADDR_WIDTH-1:0] bist_addr;
  logic [NUM_MACROS-1:0]      bist_fail;

  swp_tap u_tap (
    .tck          (test_tck),
    .rst_n        (test_rst_n),
    .tms          (test_tms),
    .tdi          (test_tdi),
    .tdo          (test_tdo),
    .mbist_start  (mbist_start),
    .mbist_status (mbist_status),
    .mbist_fail   (mbist_fail)
  );

  swp_mbist u_mbist (
    .clk          (clk),
    .rst_n        (fabric_rst_n),
    .mbist_mode   (mbist_mode),
    .mbist_start  (mbist_start),
    .mbist_status (mbist_status),
    .mbist_fail   (mbist_fail),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_data    (bist_data),
    .bist_clear   (bist_clear),
    .bist_addr    (bist_addr),
    .bist_fail    (bist_fail)
  );

  // receive side
  swp_rx_side u_rx_side (
    .clk                (clk),
    .rst_n              (fabric_rst_n),
    .pcs_rx_valid       (pcs_rx_valid),
    .pcs_rx_data        (pcs_rx_data),
    .pcs_rx_sop         (pcs_rx_sop),
    .pcs_rx_eop         (pcs_rx_eop),
    .pcs_rx_bytes       (pcs_rx_bytes),
    .pcs_rx_err         (pcs_rx_err),
    .pcs_fc_rx_valid    (pcs_fc_rx_valid),
    .pcs_fc_rx_vl       (pcs_fc_rx_vl),
    .pcs_fc_rx_fctbs    (pcs_fc_rx_fctbs),
    .pcs_fc_tx_fccl     (pcs_fc_tx_fccl),
    .pcs_link_up        (pcs_link_up),
    .xbar_rxreq_valid   (xbar_rxreq_valid),
    .xbar_rxreq_vl      (xbar_rxreq_vl),
    .xbar_rxreq_tag     (xbar_rxreq_tag),
    .xbar_rxreq_port    (xbar_rxreq_port),
    .xbar_rxreq_ovl     (xbar_rxreq_ovl),
    .xbar_rxreq_len     (xbar_rxreq_len),
    .xbar_rxgnt_valid   (xbar_rxgnt_valid),
    .xbar_rxgnt_vl      (xbar_rxgnt_vl),
    .xbar_rxgnt_tag     (xbar_rxgnt_tag),
    .xbar_rxd_valid     (xbar_rxd_valid),
    .xbar_rxd_data      (xbar_rxd_data),
    .xbar_rxd_sop       (xbar_rxd_sop),
    .xbar_rxd_eop       (xbar_rxd_eop),
    .xbar_rxd_bytes     (xbar_rxd_bytes),
    .xbar_rxd_bad       (xbar_rxd_bad),
    .cfg_default_port   (cfg_default_port),
    .cfg_region_first   (cfg_region_first),
    .cfg_region_last    (cfg_region_last),
    .region_pending     (region_pending),
    .cfg_ecc_flip       (cfg_ecc_flip),
    .ecc_flip_used      (ecc_flip_used),
    .ev_rx_packet       (ev_rx_packet),
    .ev_rx_block        (ev_rx_block),
    .ev_vcrc_error      (ev_vcrc_error),
    .ev_ecc_corrected   (ev_ecc_corrected),
    .ev_ecc_uncorrected (ev_ecc_uncorrected),
    .ev_length_error    (ev_length_error),
    .ev_credit_overrun  (ev_credit_overrun),
    .ev_default_port    (ev_default_port),
    .ev_header_error    (ev_header_error),
    .tbl_req            (tbl_req),
    .tbl_write          (tbl_write),
    .tbl_addr           (tbl_addr),
    .tbl_wdata          (tbl_wdata),
    .tbl_wstrb          (tbl_wstrb),
    .tbl_done           (tbl_done),
    .tbl_rdata          (tbl_rdata),
    .map_req            (map_req),
    .map_write          (map_write),
    .map_addr           (map_addr),
    .map_wdata          (map_wdata),
    .map_wstrb          (map_wstrb),
    .map_done           (map_done),
    .map_rdata          (map_rdata),
    .link_open          (link_open),
    .init_busy          (init_busy),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .bist_active        (bist_active),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear),
    .bist_addr          (bist_addr),
    .bist_fail          (bist_fail)
  );

  // transmit side
  swp_tx_side u_tx_side (
    .clk                 (clk),
    .rst_n               (fabric_rst_n),
    .pcs_tx_valid        (pcs_tx_valid),
    .pcs_tx_data         (pcs_tx_data),
    .pcs_tx_sop          (pcs_tx_sop),
    .pcs_tx_eop          (pcs_tx_eop),
    .pcs_tx_bytes        (pcs_tx_bytes),
    .pcs_tx_bad          (pcs_tx_bad),
    .pcs_tx_pause        (pcs_tx_pause),
    .pcs_fc_rx_valid     (pcs_fc_rx_valid),
    .pcs_fc_rx_vl        (pcs_fc_rx_vl),
    .pcs_fc_rx_fccl      (pcs_fc_rx_fccl),
    .pcs_fc_tx_fctbs     (pcs_fc_tx_fctbs),
    .xbar_txreq_valid    (xbar_txreq_valid),
    .xbar_txreq_vl       (xbar_txreq_vl),
    .xbar_txreq_src      (xbar_txreq_src),
    .xbar_txreq_len      (xbar_txreq_len),
    .xbar_txreq_credit   (xbar_txreq_credit),
    .xbar_txgnt_valid    (xbar_txgnt_valid),
    .xbar_txgnt_vl       (xbar_txgnt_vl),
    .xbar_txgnt_src      (xbar_txgnt_src),
    .xbar_txd_valid      (xbar_txd_valid),
    .xbar_txd_data       (xbar_txd_data),
    .xbar_txd_sop        (xbar_txd_sop),
    .xbar_txd_eop        (xbar_txd_eop),
    .xbar_txd_bytes      (xbar_txd_bytes),
    .xbar_txd_bad        (xbar_txd_bad),
    .cfg_pace_rate       (cfg_pace_rate),
    .cfg_hp_limit        (cfg_hp_limit),
    .cfg_arb_high_vl     (cfg_arb_high_vl),
    .cfg_arb_high_weight (cfg_arb_high_weight),
    .cfg_arb_low_vl      (cfg_arb_low_vl),
    .cfg_arb_low_weight  (cfg_arb_low_weight),
    .ev_tx_packet        (ev_tx_packet),
    .ev_tx_block         (ev_tx_block),
    .link_open           (link_open),
    .init_busy           (init_busy),
    .scan_en             (scan_en)
  );

  // chains are stitched in layout
  assign scan_out = '0;

endmodule
