// Receive side of the port tile

module swp_rx_side
  import swp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // PCS receive and credits
  input  logic                                pcs_rx_valid,
  input  logic [BLOCK_BITS-1:0]               pcs_rx_data,
  input  logic                                pcs_rx_sop,
  input  logic                                pcs_rx_eop,
  input  logic [BYTES_WIDTH-1:0]              pcs_rx_bytes,
  input  logic                                pcs_rx_err,
  input  logic                                pcs_fc_rx_valid,
  input  logic [VL_WIDTH-1:0]                 pcs_fc_rx_vl,
  input  logic [CREDIT_WIDTH-1:0]             pcs_fc_rx_fctbs,
  output logic [NUM_VLS*CREDIT_WIDTH-1:0]     pcs_fc_tx_fccl,
  input  logic                                pcs_link_up,

  // crossbar receive side
  output logic                                xbar_rxreq_valid,
  output logic [VL_WIDTH-1:0]                 xbar_rxreq_vl,
  output logic [TAG_WIDTH-1:0]                xbar_rxreq_tag,
  output logic [PORT_WIDTH-1:0]               xbar_rxreq_port,
  output logic [VL_WIDTH-1:0]                 xbar_rxreq_ovl,
  output logic [LEN_WIDTH-1:0]                xbar_rxreq_len,
  input  logic                                xbar_rxgnt_valid,
  input  logic [VL_WIDTH-1:0]                 xbar_rxgnt_vl,
  input  logic [TAG_WIDTH-1:0]                xbar_rxgnt_tag,
  output logic                                xbar_rxd_valid,
  output logic [BLOCK_BITS-1:0]               xbar_rxd_data,
  output logic                                xbar_rxd_sop,
  output logic                                xbar_rxd_eop,
  output logic [BYTES_WIDTH-1:0]              xbar_rxd_bytes,
  output logic                                xbar_rxd_bad,

  // configuration and status
  input  logic [PORT_WIDTH-1:0]               cfg_default_port,
  input  logic [NUM_QUEUES*ROW_WIDTH-1:0]     cfg_region_first,
  input  logic [NUM_QUEUES*ROW_WIDTH-1:0]     cfg_region_last,
  output logic [NUM_QUEUES-1:0]               region_pending,
  input  logic [TABLE_WORD_BITS-1:0]          cfg_ecc_flip,
  output logic                                ecc_flip_used,

  // counter events
  output logic [NUM_QUEUES-1:0]               ev_rx_packet,
  output logic [NUM_QUEUES-1:0]               ev_rx_block,
  output logic                                ev_vcrc_error,
  output logic                                ev_ecc_corrected,
  output logic                                ev_ecc_uncorrected,
  output logic                                ev_length_error,
  output logic                                ev_credit_overrun,
  output logic                                ev_default_port,
  output logic                                ev_header_error,

  // table and map access
  input  logic                                tbl_req,
  input  logic                                tbl_write,
  input  logic [TABLE_WORD_ADDR_WIDTH:0]      tbl_addr,
  input  logic [TABLE_DATA_BITS-1:0]          tbl_wdata,
  input  logic [3:0]                          tbl_wstrb,
  output logic                                tbl_done,
  output logic [TABLE_DATA_BITS-1:0]          tbl_rdata,
  input  logic                                map_req,
  input  logic                                map_write,
  input  logic [6:0]                          map_addr,
  input  logic [31:0]                         map_wdata,
  input  logic [3:0]                          map_wstrb,
  output logic                                map_done,
  output logic [31:0]                         map_rdata,

  // link control
  input  logic                                link_open,
  input  logic                                init_busy,

  // test
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic                                bist_active,
  input  logic                                bist_write,
  input  logic                                bist_read,
  input  logic                                bist_data,
  input  logic                                bist_clear,
  input  logic [BIST_ADDR_WIDTH-1:0]          bist_addr,
  output logic [NUM_MACROS-1:0]               bist_fail
);

  localparam int NQ = NUM_QUEUES;

  // ingress to lookup and VCRC
  logic                   header_valid;
  logic [LID_WIDTH-1:0]   header_dlid;
  logic [3:0]             header_sl;
  logic                   header_vl15;
  logic                   crc_valid;
  logic                   crc_sop;
  logic                   crc_eop;
  logic [BYTES_WIDTH-1:0] crc_bytes;
  logic [BLOCK_BITS-1:0]  crc_data;
  logic                   crc_out_valid;
  logic [15:0]            crc_out;

  // ingress to buffer and queue
  logic                   accept_valid;
  logic [3:0]             accept_queue;
  logic [LEN_WIDTH-1:0]   accept_len;
  logic                   decide_valid;
  logic                   decide_accept;
  logic [3:0]             decide_queue;
  logic [LEN_WIDTH-1:0]   decide_len;
  logic                   write_valid;
  logic [3:0]             write_queue;
  logic                   write_first;
  logic                   write_last;
  logic                   write_end;
  logic                   write_check;
  logic [LEN_WIDTH-1:0]   write_len;
  logic [BLOCK_BITS-1:0]  write_data;
  logic                   check_valid;
  logic                   check_bad;

  // buffer and queue
  logic [NQ-1:0]                arriving;
  logic [NQ*8-1:0]              admit_limit;
  logic [NQ*POSITION_WIDTH-1:0] release_base;
  logic [NQ-1:0]                credit_fits;
  logic [NQ*ROW_WIDTH-1:0]      active_first;
  logic [NQ*ROW_WIDTH-1:0]      active_last;
  logic                         start_valid;
  logic [POSITION_WIDTH-1:0]    start_position;
  logic [POSITION_WIDTH-1:0]    start_next;
  logic [ROW_WIDTH-1:0]         start_row0;
  logic [ROW_WIDTH-1:0]         start_row1;
  logic                         read_valid;
  logic                         read_ready;
  logic [3:0]                   read_queue;
  logic [POSITION_WIDTH-1:0]    read_position;
  logic [ROW_WIDTH-1:0]         read_row0;
  logic [ROW_WIDTH-1:0]         read_row1;
  logic [LEN_WIDTH-1:0]         read_len;
  logic                         launch_valid;
  logic [3:0]                   launch_queue;
  logic [POSITION_WIDTH-1:0]    launch_position;
  logic [ROW_WIDTH-1:0]         launch_row0;
  logic [ROW_WIDTH-1:0]         launch_row1;
  logic                         next_valid;
  logic [3:0]                   next_queue;
  logic [POSITION_WIDTH-1:0]    next_position;
  logic [NQ-1:0]                queue_busy;
  logic                         release_valid;
  logic [3:0]                   release_queue;
  logic [POSITION_WIDTH-1:0]    release_position;
  logic [ROW_WIDTH-1:0]         release_row0;
  logic [ROW_WIDTH-1:0]         release_row1;

  // lookup to queue
  logic                   result_valid;
  logic [PORT_WIDTH-1:0]  result_port;
  logic [VL_WIDTH-1:0]    result_ovl;

  swp_rx_ingress u_ingress (
    .clk               (clk),
    .rst_n             (rst_n),
    .link_open         (link_open),
    .pcs_rx_valid      (pcs_rx_valid),
    .pcs_rx_data       (pcs_rx_data),
    .pcs_rx_sop        (pcs_rx_sop),
    .pcs_rx_eop        (pcs_rx_eop),
    .pcs_rx_bytes      (pcs_rx_bytes),
    .pcs_rx_err        (pcs_rx_err),
    .header_valid      (header_valid),
    .header_dlid       (header_dlid),
    .header_sl         (header_sl),
    .header_vl15       (header_vl15),
    .crc_valid         (crc_valid),
    .crc_sop           (crc_sop),
    .crc_eop           (crc_eop),
    .crc_bytes         (crc_bytes),
    .crc_data          (crc_data),
    .crc_out_valid     (crc_out_valid),
    .crc_out           (crc_out),
    .admit_limit       (admit_limit),
    .arriving          (arriving),
    .accept_valid      (accept_valid),
    .accept_queue      (accept_queue),
    .accept_len        (accept_len),
    .decide_valid      (decide_valid),
    .decide_accept     (decide_accept),
    .decide_queue      (decide_queue),
    .decide_len        (decide_len),
    .write_valid       (write_valid),
    .write_queue       (write_queue),
    .write_first       (write_first),
    .write_last        (write_last),
    .write_end         (write_end),
    .write_check       (write_check),
    .write_len         (write_len),
    .write_data        (write_data),
    .check_valid       (check_valid),
    .check_bad         (check_bad),
    .ev_rx_packet      (ev_rx_packet),
    .ev_rx_block       (ev_rx_block),
    .ev_vcrc_error     (ev_vcrc_error),
    .ev_length_error   (ev_length_error),
    .ev_credit_overrun (ev_credit_overrun),
    .ev_header_error   (ev_header_error)
  );

  swp_vcrc u_vcrc (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (crc_valid),
    .in_sop    (crc_sop),
    .in_eop    (crc_eop),
    .in_bytes  (crc_bytes),
    .in_data   (crc_data),
    .out_valid (crc_out_valid),
    .out_crc   (crc_out)
  );

  swp_lookup u_lookup (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .header_valid       (header_valid),
    .header_dlid        (header_dlid),
    .header_sl          (header_sl),
    .header_vl15        (header_vl15),
    .cfg_default_port   (cfg_default_port),
    .result_valid       (result_valid),
    .result_port        (result_port),
    .result_ovl         (result_ovl),
    .tbl_req            (tbl_req),
    .tbl_write          (tbl_write),
    .tbl_addr           (tbl_addr),
    .tbl_wdata          (tbl_wdata),
    .tbl_wstrb          (tbl_wstrb),
    .tbl_done           (tbl_done),
    .tbl_rdata          (tbl_rdata),
    .cfg_ecc_flip       (cfg_ecc_flip),
    .ecc_flip_used      (ecc_flip_used),
    .map_req            (map_req),
    .map_write          (map_write),
    .map_addr           (map_addr),
    .map_wdata          (map_wdata),
    .map_wstrb          (map_wstrb),
    .map_done           (map_done),
    .map_rdata          (map_rdata),
    .ev_ecc_corrected   (ev_ecc_corrected),
    .ev_ecc_uncorrected (ev_ecc_uncorrected),
    .ev_default_port    (ev_default_port),
    .bist_active        (bist_active),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_data          (bist_data),
    .bist_clear         (bist_clear),
    .bist_addr          (bist_addr),
    .bist_fail          (bist_fail[10:8])
  );

  swp_rx_buffer u_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .cfg_region_first (cfg_region_first),
    .cfg_region_last  (cfg_region_last),
    .credit_fits      (credit_fits),
    .region_pending   (region_pending),
    .active_first     (active_first),
    .active_last      (active_last),
    .admit_limit      (admit_limit),
    .release_base     (release_base),
    .arriving         (arriving),
    .accept_valid     (accept_valid),
    .accept_queue     (accept_queue),
    .accept_len       (accept_len),
    .write_valid      (write_valid),
    .write_queue      (write_queue),
    .write_first      (write_first),
    .write_last       (write_last),
    .write_end        (write_end),
    .write_check      (write_check),
    .write_len        (write_len),
    .write_data       (write_data),
    .check_valid      (check_valid),
    .check_bad        (check_bad),
    .start_valid      (start_valid),
    .start_position   (start_position),
    .start_next       (start_next),
    .start_row0       (start_row0),
    .start_row1       (start_row1),
    .read_valid       (read_valid),
    .read_ready       (read_ready),
    .read_queue       (read_queue),
    .read_position    (read_position),
    .read_row0        (read_row0),
    .read_row1        (read_row1),
    .read_len         (read_len),
    .launch_valid     (launch_valid),
    .launch_queue     (launch_queue),
    .launch_position  (launch_position),
    .launch_row0      (launch_row0),
    .launch_row1      (launch_row1),
    .next_valid       (next_valid),
    .next_queue       (next_queue),
    .next_position    (next_position),
    .queue_busy       (queue_busy),
    .release_valid    (release_valid),
    .release_queue    (release_queue),
    .release_position (release_position),
    .release_row0     (release_row0),
    .release_row1     (release_row1),
    .xbar_rxd_valid   (xbar_rxd_valid),
    .xbar_rxd_data    (xbar_rxd_data),
    .xbar_rxd_sop     (xbar_rxd_sop),
    .xbar_rxd_eop     (xbar_rxd_eop),
    .xbar_rxd_bytes   (xbar_rxd_bytes),
    .xbar_rxd_bad     (xbar_rxd_bad),
    .bist_active      (bist_active),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_addr        (bist_addr),
    .bist_fail        (bist_fail[7:0])
  );

  swp_rx_queue u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .link_open        (link_open),
    .init_busy        (init_busy),
    .cfg_region_first (cfg_region_first),
    .cfg_region_last  (cfg_region_last),
    .active_first     (active_first),
    .active_last      (active_last),
    .region_pending   (region_pending),
    .admit_limit      (admit_limit),
    .release_base     (release_base),
    .credit_fits      (credit_fits),
    .pcs_fc_rx_valid  (pcs_fc_rx_valid),
    .pcs_fc_rx_vl     (pcs_fc_rx_vl),
    .pcs_fc_rx_fctbs  (pcs_fc_rx_fctbs),
    .pcs_fc_tx_fccl   (pcs_fc_tx_fccl),
    .pcs_link_up      (pcs_link_up),
    .accept_valid     (accept_valid),
    .accept_queue     (accept_queue),
    .accept_len       (accept_len),
    .decide_valid     (decide_valid),
    .decide_accept    (decide_accept),
    .decide_queue     (decide_queue),
    .decide_len       (decide_len),
    .start_valid      (start_valid),
    .start_position   (start_position),
    .start_next       (start_next),
    .start_row0       (start_row0),
    .start_row1       (start_row1),
    .result_valid     (result_valid),
    .result_port      (result_port),
    .result_ovl       (result_ovl),
    .xbar_rxreq_valid (xbar_rxreq_valid),
    .xbar_rxreq_vl    (xbar_rxreq_vl),
    .xbar_rxreq_tag   (xbar_rxreq_tag),
    .xbar_rxreq_port  (xbar_rxreq_port),
    .xbar_rxreq_ovl   (xbar_rxreq_ovl),
    .xbar_rxreq_len   (xbar_rxreq_len),
    .xbar_rxgnt_valid (xbar_rxgnt_valid),
    .xbar_rxgnt_vl    (xbar_rxgnt_vl),
    .xbar_rxgnt_tag   (xbar_rxgnt_tag),
    .read_valid       (read_valid),
    .read_ready       (read_ready),
    .read_queue       (read_queue),
    .read_position    (read_position),
    .read_row0        (read_row0),
    .read_row1        (read_row1),
    .read_len         (read_len),
    .launch_valid     (launch_valid),
    .launch_queue     (launch_queue),
    .launch_position  (launch_position),
    .launch_row0      (launch_row0),
    .launch_row1      (launch_row1),
    .next_valid       (next_valid),
    .next_queue       (next_queue),
    .next_position    (next_position),
    .queue_busy       (queue_busy),
    .release_valid    (release_valid),
    .release_queue    (release_queue),
    .release_position (release_position),
    .release_row0     (release_row0),
    .release_row1     (release_row1)
  );

endmodule
