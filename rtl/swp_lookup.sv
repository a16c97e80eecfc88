// Forwarding lookup: table read with SEC-DED, default port, SL-to-VL map

// Every header reads both table macros at DLID[12:2], the word from the macro named by DLID[13]
// is corrected and its byte DLID[1:0] gives the output port, and the map row of that port gives
// the output VL nibble of the SL. A two-entry header queue in front of the table and a
// two-entry port queue in front of the map let an AHB table or map access take the macro for a
// cycle even when a header arrives every cycle; the queues drain in idle PCS cycles.

module swp_lookup
  import swp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // header from the input register
  input  logic                          header_valid,
  input  logic [LID_WIDTH-1:0]          header_dlid,
  input  logic [3:0]                    header_sl,
  input  logic                          header_vl15,

  input  logic [PORT_WIDTH-1:0]         cfg_default_port,

  // result, in the cycle before the request register
  output logic                          result_valid,
  output logic [PORT_WIDTH-1:0]         result_port,
  output logic [VL_WIDTH-1:0]           result_ovl,

  // table access
  input  logic                          tbl_req,
  input  logic                          tbl_write,
  input  logic [TABLE_WORD_ADDR_WIDTH:0] tbl_addr,
  input  logic [TABLE_DATA_BITS-1:0]    tbl_wdata,
  input  logic [3:0]                    tbl_wstrb,
  output logic                          tbl_done,
  output logic [TABLE_DATA_BITS-1:0]    tbl_rdata,
  input  logic [TABLE_WORD_BITS-1:0]    cfg_ecc_flip,
  output logic                          ecc_flip_used,

  // map access
  input  logic                          map_req,
  input  logic                          map_write,
  input  logic [6:0]                    map_addr,
  input  logic [31:0]                   map_wdata,
  input  logic [3:0]                    map_wstrb,
  output logic                          map_done,
  output logic [31:0]                   map_rdata,

  // counter events
  output logic                          ev_ecc_corrected,
  output logic                          ev_ecc_uncorrected,
  output logic                          ev_default_port,

  // memory BIST
  input  logic                          bist_active,
  input  logic                          bist_write,
  input  logic                          bist_read,
  input  logic                          bist_data,
  input  logic                          bist_clear,
  input  logic [BIST_ADDR_WIDTH-1:0]    bist_addr,
  output logic [2:0]                    bist_fail
);

  localparam int DW = TABLE_DATA_BITS;
  localparam int KW = TABLE_CHECK_BITS;
  localparam int WW = TABLE_WORD_BITS;
  localparam int AW = TABLE_WORD_ADDR_WIDTH;

  // Hsiao SEC-DED: data bit i has the i-th weight-3 column in numeric order, check bit j the
  // unit column j
  function automatic logic [DW*KW-1:0] data_columns();
    logic [DW*KW-1:0] columns;
    int count;
    columns = '0;
    count = 0;
    for (int value = 0; value < 128; value++) begin
      if ($countones(value) == 3 && count < DW) begin
        columns[count*KW +: KW] = KW'(value);
        count++;
      end
    end
    return columns;
  endfunction

  localparam logic [DW*KW-1:0] COLUMNS = data_columns();

  function automatic logic [KW-1:0] check_bits(logic [DW-1:0] data);
    logic [KW-1:0] check;
    check = '0;
    for (int i = 0; i < DW; i++)
      check = check ^ (data[i] ? COLUMNS[i*KW +: KW] : '0);
    return check;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // header queue and table issue

  typedef struct packed {
    logic [LID_WIDTH-1:0] dlid;
    logic [3:0]           sl;
    logic                 vl15;
  } header_t;

  typedef struct packed {
    logic [PORT_WIDTH-1:0] port;
    logic [3:0]            sl;
    logic                  vl15;
  } route_t;

  typedef enum logic [2:0] {
    TABLE_IDLE,
    TABLE_READ,
    TABLE_DATA,
    TABLE_WRITE
  } table_state_t;

  header_t      header_queue [2];
  logic [1:0]   header_count;
  header_t      header_in;
  header_t      header_issue;
  logic         table_steal;
  logic         table_issue;
  logic         table_room;

  table_state_t table_state;
  logic         table_word_write;
  logic [WW-1:0] table_write_word;

  assign header_in = '{dlid: header_dlid, sl: header_sl, vl15: header_vl15};
  assign header_issue = (header_count != '0) ? header_queue[0] : header_in;

  // an access may take the table while the queue can hold the header of this cycle
  assign table_room = !(header_count == 2'd2 && header_valid);
  assign table_word_write = tbl_write && tbl_wstrb == 4'hF;
  assign table_steal = table_room
                       && ((table_state == TABLE_IDLE && tbl_req && !tbl_done && !table_word_write)
                           || table_state == TABLE_WRITE);
  assign table_issue = !table_steal && (header_count != '0 || header_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_count <= '0;
    end else begin
      header_count <= header_count + 2'(header_valid) - 2'(table_issue);
    end
    if (table_issue && header_count != '0) begin
      header_queue[0] <= (header_count == 2'd2) ? header_queue[1] : header_in;
      header_queue[1] <= header_in;
    end else if (header_valid) begin
      header_queue[header_count[0]] <= header_in;
    end
  end

  // table macros
  logic [AW-1:0]  table_addr;
  logic           table_ce [2];
  logic           table_we [2];
  logic [WW-1:0]  table_rdata [2];

  assign table_addr = table_steal ? tbl_addr[AW-1:0] : header_issue.dlid[AW+1:2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      table_we[m] = table_steal && table_state == TABLE_WRITE && tbl_addr[AW] == 1'(m);
      table_ce[m] = table_issue || (table_steal && (table_state != TABLE_WRITE || tbl_addr[AW] == 1'(m)));
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_table
    swp_sram_2048x39 u_sram (
      .clk         (clk),
      .test_mode   (test_mode),
      .ce          (table_ce[m]),
      .write       (table_we[m]),
      .addr        (table_addr),
      .wdata       (table_write_word),
      .rdata       (table_rdata[m]),
      .bist_active (bist_active),
      .bist_write  (bist_write),
      .bist_read   (bist_read),
      .bist_data   (bist_data),
      .bist_clear  (bist_clear),
      .bist_addr   (bist_addr),
      .bist_fail   (bist_fail[m])
    );
  end

  // ---------------------------------------------------------------------------------------------
  // table data registers and correction

  logic           issued_valid;
  header_t        issued;
  logic           data_valid;
  logic           data_table;

  assign data_table = table_state == TABLE_DATA;
  header_t        data_header;
  logic [WW-1:0]  data_word [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      issued_valid <= table_issue;
      data_valid <= issued_valid;
    end
    issued <= header_issue;
    data_header <= issued;
    data_word[0] <= table_rdata[0];
    data_word[1] <= table_rdata[1];
  end

  logic [WW-1:0]  word;
  logic [KW-1:0]  syndrome;
  logic [DW-1:0]  flip;
  logic [DW-1:0]  corrected;
  logic           single_error;
  logic           double_error;
  logic [PORT_WIDTH-1:0] entry;
  logic           high_lid;
  logic [PORT_WIDTH-1:0] port;

  assign word = (data_table ? tbl_addr[AW] : data_header.dlid[AW+2]) ? data_word[1] : data_word[0];
  assign syndrome = word[WW-1:DW] ^ check_bits(word[DW-1:0]);

  always_comb begin
    for (int i = 0; i < DW; i++)
      flip[i] = syndrome == COLUMNS[i*KW +: KW];
  end

  assign corrected = word[DW-1:0] ^ flip;
  assign single_error = |flip || $countones(syndrome) == 1;
  assign double_error = syndrome != '0 && !single_error;
  assign entry = corrected[8*data_header.dlid[1:0] +: PORT_WIDTH];
  assign high_lid = data_header.dlid[LID_WIDTH-1:AW+3] != '0;
  assign port = (high_lid || double_error) ? cfg_default_port : entry;

  // ---------------------------------------------------------------------------------------------
  // AHB table access

  logic [DW-1:0]  merged;

  always_comb begin
    for (int b = 0; b < 4; b++)
      merged[8*b +: 8] = tbl_wstrb[b] ? tbl_wdata[8*b +: 8] : corrected[8*b +: 8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_state <= TABLE_IDLE;
      tbl_done <= 1'b0;
      ecc_flip_used <= 1'b0;
    end else begin
      tbl_done <= 1'b0;
      ecc_flip_used <= 1'b0;
      case (table_state)
        TABLE_IDLE: begin
          if (tbl_req && !tbl_done) begin
            if (table_word_write) begin
              table_state <= TABLE_WRITE;
              table_write_word <= {check_bits(tbl_wdata), tbl_wdata} ^ cfg_ecc_flip;
            end else if (table_steal) begin
              table_state <= TABLE_READ;
            end
          end
        end
        TABLE_READ: begin
          table_state <= TABLE_DATA;
        end
        TABLE_DATA: begin
          if (tbl_write) begin
            table_state <= TABLE_WRITE;
            table_write_word <= {check_bits(merged), merged} ^ cfg_ecc_flip;
          end else begin
            table_state <= TABLE_IDLE;
            tbl_done <= 1'b1;
          end
        end
        TABLE_WRITE: begin
          if (table_steal) begin
            table_state <= TABLE_IDLE;
            tbl_done <= 1'b1;
            ecc_flip_used <= 1'b1;
          end
        end
        default: begin
          table_state <= TABLE_IDLE;
        end
      endcase
    end
    if (data_table)
      tbl_rdata <= corrected;
  end

  // ---------------------------------------------------------------------------------------------
  // output port register and counter events

  logic    route_valid;
  route_t  route;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      route_valid <= 1'b0;
      ev_ecc_corrected <= 1'b0;
      ev_ecc_uncorrected <= 1'b0;
      ev_default_port <= 1'b0;
    end else begin
      route_valid <= data_valid;
      ev_ecc_corrected <= (data_valid || data_table) && single_error;
      ev_ecc_uncorrected <= (data_valid || data_table) && double_error;
      ev_default_port <= data_valid && high_lid;
    end
    route <= '{port: port, sl: data_header.sl, vl15: data_header.vl15};
  end

  // ---------------------------------------------------------------------------------------------
  // port queue and map

  route_t       port_queue [2];
  logic [1:0]   port_count;
  route_t       route_issue;
  logic         map_steal;
  logic         map_issue;
  logic         map_room;
  logic         map_reading;
  logic [63:0]  map_row;

  assign route_issue = (port_count != '0) ? port_queue[0] : route;
  assign map_room = !(port_count == 2'd2 && route_valid);
  assign map_steal = map_room && map_req && !map_write && !map_done && !map_reading;
  assign map_issue = !map_steal && (port_count != '0 || route_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_count <= '0;
    end else begin
      port_count <= port_count + 2'(route_valid) - 2'(map_issue);
    end
    if (map_issue && port_count != '0) begin
      port_queue[0] <= (port_count == 2'd2) ? port_queue[1] : route;
      port_queue[1] <= route;
    end else if (route_valid) begin
      port_queue[port_count[0]] <= route;
    end
  end

  logic [31:0] map_mask;

  always_comb begin
    for (int b = 0; b < 4; b++)
      map_mask[8*b +: 8] = {8{map_wstrb[b]}};
  end

  swp_rf_64x64 u_map (
    .clk         (clk),
    .test_mode   (test_mode),
    .write       (map_req && map_write && !map_done),
    .waddr       (map_addr[6:1]),
    .wdata       ({map_wdata, map_wdata}),
    .wmask       (map_addr[0] ? {map_mask, 32'd0} : {32'd0, map_mask}),
    .read        (map_steal || (map_issue && !route_issue.vl15)),
    .raddr       (map_steal ? map_addr[6:1] : route_issue.port),
    .rdata       (map_row),
    .bist_active (bist_active),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_addr   (bist_addr),
    .bist_fail   (bist_fail[2])
  );

  route_t mapped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      map_reading <= 1'b0;
      map_done <= 1'b0;
    end else begin
      result_valid <= map_issue;
      map_reading <= map_steal;
      map_done <= (map_req && map_write && !map_done) || map_reading;
    end
    mapped <= route_issue;
    if (map_reading)
      map_rdata <= map_addr[0] ? map_row[63:32] : map_row[31:0];
  end

  assign result_port = mapped.port;
  assign result_ovl = mapped.vl15 ? 4'd15 : map_row[4*mapped.sl +: 4];

endmodule
