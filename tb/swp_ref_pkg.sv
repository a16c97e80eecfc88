// Reference model and scoreboard state of the swp_port testbench

package swp_ref_pkg;
  import swp_pkg::*;

  typedef logic [BLOCK_BITS-1:0] block_t;

  // interface figures that the bench holds the tile to
  localparam int RX_LOOP_DELAY = 5;
  localparam int TX_DATA_DELAY = 10;
  localparam int TX_LATENCY_BLOCKS = 16;
  localparam int TX_PAUSE_BLOCKS = MAX_PACKET_BLOCKS + TX_LATENCY_BLOCKS + 12;
  localparam int REQ_LATENCY_LIMIT = 8;
  localparam int MIN_PKTLEN = 6;
  localparam int VL15_RESET_ROWS = 8;

  // a 256-byte management datagram with its headers and CRCs
  localparam int VL15_MAX_BLOCKS = 5;
  localparam int HP_LIMIT_UNIT_BLOCKS = 64;

  // packets of the arbitration steps
  localparam int ARB_PACKET_BLOCKS = 2;

  // the output register loads D edges after the grant is captured, so the crossbar sees the block at D + 1
  localparam int RX_GRANT_TO_DATA = 5;

  // a register read takes this many wait states and a register write none
  localparam int AHB_READ_WAITS = 1;

  // A register read takes its value in its first data-phase cycle. The STATUS
  // pending bit of a range change reaches a read whose first data-phase cycle is
  // this many cycles after the write's data phase.
  localparam int PENDING_READ_DELAY = 4;

  // register map
  localparam logic [31:0] REG_ID = 32'h0000_0000;
  localparam logic [31:0] REG_DEFAULT_PORT = 32'h0000_0004;
  localparam logic [31:0] REG_PACE = 32'h0000_0008;
  localparam logic [31:0] REG_HP_LIMIT = 32'h0000_000C;
  localparam logic [31:0] REG_STATUS = 32'h0000_0010;
  localparam logic [31:0] REG_ECC_FLIP_DATA = 32'h0000_0014;
  localparam logic [31:0] REG_ECC_FLIP_CHECK = 32'h0000_0018;
  localparam logic [31:0] REG_REGION = 32'h0000_0040;
  localparam logic [31:0] REG_REGION_VL15 = 32'h0000_007C;
  localparam logic [31:0] REG_ARB_HIGH = 32'h0000_0080;
  localparam logic [31:0] REG_ARB_LOW = 32'h0000_0100;
  localparam logic [31:0] REG_COUNT = 32'h0000_0200;
  localparam logic [31:0] REG_ERRORS = 32'h0000_0300;
  localparam logic [31:0] REG_MAP = 32'h0000_0800;
  localparam logic [31:0] REG_TABLE = 32'h0001_0000;

  localparam int ERR_VCRC = 0;
  localparam int ERR_ECC_CORRECTED = 1;
  localparam int ERR_ECC_UNCORRECTED = 2;
  localparam int ERR_LENGTH = 3;
  localparam int ERR_CREDIT_OVERRUN = 4;
  localparam int ERR_DEFAULT_PORT = 5;
  localparam int ERR_HEADER = 6;
  localparam int NUM_ERROR_COUNTERS = 7;

  // test access port
  localparam int TAP_IR_LENGTH = 4;
  localparam logic [3:0] TAP_IDCODE = 4'b0001;
  localparam logic [3:0] TAP_MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] TAP_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] TAP_BYPASS = 4'b1111;
  localparam int MBIST_STATUS_BITS = NUM_MACROS + 2;

  // ---------------------------------------------------------------
  // run state and check bookkeeping

  longint cycle;
  int failures;
  int fail_limit = 6;
  int check_runs[string];
  string required_checks[$];

  function automatic void note_check(string name);
    check_runs[name] = check_runs.exists(name) ? check_runs[name] + 1 : 1;
  endfunction

  int failures_by_check[string];

  // each check prints its first few failures
  function automatic void fail(string name, string message);
    failures++;
    note_check(name);
    failures_by_check[name] = failures_by_check.exists(name) ? failures_by_check[name] + 1 : 1;
    if (failures_by_check[name] <= fail_limit)
      $display("BENCH FAIL %s cycle %0d: %s", name, cycle, message);
  endfunction

  function automatic void check(bit condition, string name, string message);
    note_check(name);
    if (!condition)
      fail(name, message);
  endfunction

  // +trace_from=N +trace_to=M prints the crossbar events of those cycles
  longint trace_from = -1;
  longint trace_to = -1;

  function automatic bit tracing();
    return cycle >= trace_from && cycle <= trace_to;
  endfunction

  function automatic void require(string name);
    required_checks.push_back(name);
  endfunction

  // one AHB transfer of a pipelined sequence
  typedef struct {
    bit write;
    logic [31:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [1:0] trans;
    logic [2:0] burst;
  } ahb_transfer_t;

  // work for the AHB master: single transfers one after another, or one pipelined sequence
  class ahb_request;
    ahb_transfer_t list[$];
    bit pipelined;
    logic [31:0] results[$];
    bit errors[$];
    int waits[$];
    bit done;
  endclass

  ahb_request ahb_queue[$];

  // ---------------------------------------------------------------
  // packets

  class swp_packet;
    int id;
    logic [3:0] vl;
    logic [3:0] lver;
    logic [3:0] sl;
    logic [1:0] lnh;
    logic [15:0] dlid;
    logic [15:0] slid;
    logic [10:0] pktlen;
    byte unsigned bytes[$];
    block_t blocks[$];
    logic [5:0] wire_last_bytes;
    int err_block = -1;
    int cut_after = -1;
    bit ignore_credits;
    int gap_before;

    // receive expectations
    bit expect_drop;
    bit expect_overrun;
    bit length_error;
    bit vcrc_error;
    int exp_port;
    int exp_ovl;
    int exp_len;
    bit exp_bad;
    block_t exp_blocks[$];
    logic [5:0] exp_last_bytes;
    bit check_last_bytes = 1;
    bit ovl_either;
    int ovl_other;
    longint t_sop = -1;
    longint t_req = -1;
    longint t_grant = -1;
    longint t_first = -1;
    int tag = -1;
    int credit_at_send = -1;
    bit overrun_either;

    // transmit side
    int src;
    int grant_vl;
    bit tx_bad;
    longint t_push = -1;
    longint t_deliver = -1;
    int extra_delay;
  endclass

  int next_packet_id;

  // Per-queue lists are objects whose methods change them. The simulator loses a
  // push or pop made through an indexed array of queues.
  class swp_packet_queue;
    swp_packet items[$];

    function void push(swp_packet p);
      items.push_back(p);
    endfunction

    function swp_packet pop();
      return items.pop_front();
    endfunction

    function void clear();
      items.delete();
    endfunction

    function void shuffle();
      items.shuffle();
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  // credit limits as the tile captured them
  class credit_history;
    longint edges[$];
    logic [11:0] values[$];

    function void add(longint at_edge, logic [11:0] value);
      edges.push_back(at_edge);
      values.push_back(value);
      while (edges.size() > 64) begin
        void'(edges.pop_front());
        void'(values.pop_front());
      end
    endfunction

    // latest limit captured at or before an edge; -1 when none
    function int at(longint at_edge);
      int value = -1;
      foreach (edges[i])
        if (edges[i] <= at_edge)
          value = int'(values[i]);
      return value;
    endfunction

    function void clear();
      edges.delete();
      values.delete();
    endfunction
  endclass

  function automatic int blocks_of(int pktlen);
    return (4 * pktlen + 2 + 63) / 64;
  endfunction

  function automatic logic [5:0] last_bytes_of(int pktlen);
    return 6'((4 * pktlen + 2) % 64);
  endfunction

  function automatic int queue_of(logic [3:0] vl);
    return (vl == 4'd15) ? VL15_INDEX : int'(vl);
  endfunction

  function automatic logic [3:0] vl_of_queue(int q);
    return (q == VL15_INDEX) ? 4'd15 : 4'(q);
  endfunction

  function automatic logic [7:0] byte_of(block_t block, int index);
    return block[BLOCK_BITS - 1 - 8 * index -: 8];
  endfunction

  // CRC-16 0x100B in its reflected form, preset ones, least significant bit of
  // each byte first, sent complemented and low byte first
  function automatic logic [15:0] vcrc16(ref byte unsigned data[$], input int count);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ 16'(data[i]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 16'hD008) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic void set_vcrc(swp_packet p);
    int n = 4 * int'(p.pktlen);
    logic [15:0] crc = vcrc16(p.bytes, n);
    p.bytes[n] = crc[7:0];
    p.bytes[n + 1] = crc[15:8];
  endfunction

  function automatic bit vcrc_matches(swp_packet p);
    int n = 4 * int'(p.pktlen);
    logic [15:0] crc;
    if (p.bytes.size() < n + 2)
      return 0;
    crc = vcrc16(p.bytes, n);
    return (p.bytes[n] == crc[7:0]) && (p.bytes[n + 1] == crc[15:8]);
  endfunction

  function automatic void bytes_to_blocks(swp_packet p);
    int count = (p.bytes.size() + 63) / 64;
    p.blocks.delete();
    for (int k = 0; k < count; k++) begin
      block_t block = '0;
      for (int i = 0; i < 64; i++)
        if (64 * k + i < p.bytes.size())
          block[BLOCK_BITS - 1 - 8 * i -: 8] = p.bytes[64 * k + i];
      p.blocks.push_back(block);
    end
    p.wire_last_bytes = 6'(p.bytes.size() % 64);
  endfunction

  function automatic void write_lrh(swp_packet p);
    p.bytes[0] = {p.vl, p.lver};
    p.bytes[1] = {p.sl, 2'b00, p.lnh};
    p.bytes[2] = p.dlid[15:8];
    p.bytes[3] = p.dlid[7:0];
    p.bytes[4] = {5'b0, p.pktlen[10:8]};
    p.bytes[5] = p.pktlen[7:0];
    p.bytes[6] = p.slid[15:8];
    p.bytes[7] = p.slid[7:0];
  endfunction

  // a well-formed packet of pktlen words with a random payload
  function automatic swp_packet make_packet(logic [3:0] vl, logic [3:0] sl, logic [15:0] dlid, int pktlen);
    swp_packet p = new;
    int total = 4 * pktlen + 2;
    p.id = next_packet_id++;
    p.vl = vl;
    p.lver = 4'd0;
    p.sl = sl;
    p.lnh = 2'd2;
    p.dlid = dlid;
    p.slid = 16'($urandom);
    p.pktlen = 11'(pktlen);
    for (int i = 0; i < total; i++)
      p.bytes.push_back(8'($urandom));
    write_lrh(p);
    if (pktlen >= 2)
      set_vcrc(p);
    bytes_to_blocks(p);
    return p;
  endfunction

  function automatic void rebuild(swp_packet p);
    write_lrh(p);
    bytes_to_blocks(p);
  endfunction

  function automatic int pktlen_for_blocks(int blocks);
    int words = (64 * blocks - 2) / 4;
    return words;
  endfunction

  function automatic int random_pktlen(int min_blocks, int max_blocks);
    int blocks = min_blocks + int'($urandom_range(max_blocks - min_blocks));
    int low = (blocks == 1) ? MIN_PKTLEN : (64 * (blocks - 1) - 2) / 4 + 1;
    int high = pktlen_for_blocks(blocks);
    return low + int'($urandom_range(high - low));
  endfunction

  // ---------------------------------------------------------------
  // configuration shadows

  byte unsigned table_shadow[TABLE_ENTRIES];
  bit table_written[TABLE_ENTRIES];
  bit table_double_error[TABLE_ENTRIES / 4];
  logic [3:0] map_shadow[MAP_ROWS][16];
  int default_port;
  int region_first[NUM_QUEUES];
  int region_last[NUM_QUEUES];
  int lid_pool[$];

  // at reset VL0 holds every row but VL15's and the other data VLs are empty
  function automatic void reset_shadows();
    default_port = 0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      region_first[q] = 1;
      region_last[q] = 0;
    end
    region_first[0] = 0;
    region_last[0] = BUFFER_ROWS - VL15_RESET_ROWS - 1;
    region_first[VL15_INDEX] = BUFFER_ROWS - VL15_RESET_ROWS;
    region_last[VL15_INDEX] = BUFFER_ROWS - 1;
  endfunction

  function automatic int region_rows(int q);
    if (region_last[q] < region_first[q])
      return 0;
    return region_last[q] - region_first[q] + 1;
  endfunction

  // admit limit of an empty range: the free rows of either ring less the spare row
  function automatic int region_credit(int q);
    return (region_rows(q) > 0) ? region_rows(q) - 1 : 0;
  endfunction

  function automatic int lookup_port(logic [15:0] dlid);
    if (dlid >= 16'(TABLE_ENTRIES))
      return default_port;
    if (table_double_error[dlid[13:2]])
      return default_port;
    return int'(table_shadow[dlid[13:0]][5:0]);
  endfunction

  function automatic int random_lid();
    return lid_pool[$urandom_range(lid_pool.size() - 1)];
  endfunction

  // ---------------------------------------------------------------
  // expected counters, as low and high bounds

  bit ecc_counted_exactly;
  longint error_low[NUM_ERROR_COUNTERS];
  longint error_high[NUM_ERROR_COUNTERS];
  longint rx_packets_low[NUM_QUEUES];
  longint rx_packets_high[NUM_QUEUES];
  longint rx_blocks_low[NUM_QUEUES];
  longint rx_blocks_high[NUM_QUEUES];
  longint tx_packets[NUM_QUEUES];
  longint tx_blocks[NUM_QUEUES];

  function automatic void clear_counter_model();
    for (int i = 0; i < NUM_ERROR_COUNTERS; i++) begin
      error_low[i] = 0;
      error_high[i] = 0;
    end
    for (int q = 0; q < NUM_QUEUES; q++) begin
      rx_packets_low[q] = 0;
      rx_packets_high[q] = 0;
      rx_blocks_low[q] = 0;
      rx_blocks_high[q] = 0;
      tx_packets[q] = 0;
      tx_blocks[q] = 0;
    end
  endfunction

  function automatic void count_error(int index, bit certain);
    error_high[index]++;
    if (certain)
      error_low[index]++;
  endfunction

  // ---------------------------------------------------------------
  // scoreboard queues, shared by the models

  swp_packet rx_send_q[$];
  swp_packet_queue rx_expect_q[NUM_QUEUES];
  swp_packet_queue rx_either_q[NUM_QUEUES];
  int rx_either_accepted;
  swp_packet rx_grant_q[$];
  swp_packet rx_dropped[$];
  int rx_delivered;
  int rx_accepted;
  longint rx_blocks_out;

  swp_packet_queue tx_source_q[NUM_QUEUES];
  swp_packet_queue tx_tile_q[NUM_QUEUES];
  swp_packet tx_deliver_q[$];
  swp_packet tx_expect_q[$];
  int tx_granted;
  int tx_sent;
  longint tx_blocks_out;

  // link and crossbar state as the bench sees it
  bit link_up;
  bit link_open;
  longint link_open_since;
  longint link_closed_since;
  bit xbar_init_done;
  bit in_reset;

  // knobs of the partner model
  bit partner_obey_credits = 1;
  bit partner_per_vl;
  bit partner_manual_fccl;
  logic [11:0] manual_fccl[NUM_VLS];
  bit manual_fccl_on[NUM_VLS];
  int partner_capacity[NUM_VLS];
  int partner_drain_period = 1;
  int partner_fc_interval = 8;
  int tx_fc_interval = 8;
  bit link_force_down;
  bit pause_random;
  bit pause_force;
  int pause_high_min = 20;
  int pause_high_max = 80;
  int pause_low_min = 40;
  int pause_low_max = 200;

  // knobs of the crossbar model
  bit rx_grant_enable = 1;
  int rx_grant_mode;
  int rx_loop_delay = RX_LOOP_DELAY;
  bit rx_port_blocked[NUM_PORTS];
  bit rx_vl_blocked[16];
  int rx_grant_cmd_vl[$];
  int rx_grant_cmd_tag[$];
  bit tx_push_enable = 1;
  int tx_data_delay = TX_DATA_DELAY;
  int tx_random_delay_max;
  int tx_random_delay_percent;
  bit tx_deliver_hold;
  int init_push_offset;

  // directed transfers that the models drive whatever the tile's state
  bit force_txreq;
  logic [3:0] force_txreq_vl;
  bit force_rxgnt;
  logic [3:0] force_rxgnt_vl;
  logic [TAG_WIDTH-1:0] force_rxgnt_tag;

  // partner credit deliveries, for the per-grant credit check
  credit_history fccl_history[NUM_VLS];
  logic [11:0] tx_granted_blocks[NUM_VLS];

  function automatic void create_queues();
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (rx_expect_q[q] == null)
        rx_expect_q[q] = new;
      if (rx_either_q[q] == null)
        rx_either_q[q] = new;
      if (tx_source_q[q] == null)
        tx_source_q[q] = new;
      if (tx_tile_q[q] == null)
        tx_tile_q[q] = new;
    end
    for (int v = 0; v < NUM_VLS; v++)
      if (fccl_history[v] == null)
        fccl_history[v] = new;
  endfunction

  function automatic void record_fccl(int vl, longint at_edge, logic [11:0] value);
    if (tracing())
      $display("trace %0d partner credit limit VL %0d = %0d", at_edge, vl, value);
    fccl_history[vl].add(at_edge, value);
  endfunction

  function automatic int fccl_at(int vl, longint at_edge);
    return fccl_history[vl].at(at_edge);
  endfunction

  longint partner_reset_edge = -100;

  function automatic void clear_partner_credits();
    if (tracing())
      $display("trace %0d partner credits cleared", cycle);
    partner_reset_edge = cycle;
    for (int v = 0; v < NUM_VLS; v++) begin
      fccl_history[v].clear();
      tx_granted_blocks[v] = '0;
    end
  endfunction

  // ---------------------------------------------------------------
  // receive reference: what the tile must do with a packet at its first block

  function automatic void classify_rx(swp_packet p, longint at_edge);
    int q;
    int wire_count = p.blocks.size();
    int delivered;
    bit header_error;
    p.t_sop = at_edge;
    header_error = (p.lver != 0) || !((p.vl < 4'(NUM_VLS)) || (p.vl == 4'd15)) ||
                   (blocks_of(int'(p.pktlen)) > MAX_PACKET_BLOCKS) || (p.pktlen < 11'(MIN_PKTLEN));
    p.exp_len = blocks_of(int'(p.pktlen));
    if (p.cut_after >= 0)
      wire_count = p.cut_after + 1;
    if (!link_open) begin
      p.expect_drop = 1;
      rx_dropped.push_back(p);
      return;
    end
    if (header_error) begin
      p.expect_drop = 1;
      count_error(ERR_HEADER, 1);
      rx_dropped.push_back(p);
      return;
    end
    q = queue_of(p.vl);
    if (p.expect_overrun) begin
      p.expect_drop = 1;
      count_error(ERR_CREDIT_OVERRUN, 1);
      if (p.dlid >= 16'(TABLE_ENTRIES))
        count_error(ERR_DEFAULT_PORT, 0);
      rx_dropped.push_back(p);
      return;
    end

    // accepted
    p.exp_port = lookup_port(p.dlid);
    if (p.dlid >= 16'(TABLE_ENTRIES))
      count_error(ERR_DEFAULT_PORT, 1);
    p.exp_ovl = (p.vl == 4'd15) ? 15 : int'(map_shadow[p.exp_port][p.sl]);
    p.length_error = (wire_count != p.exp_len) || (p.cut_after >= 0);
    p.vcrc_error = !vcrc_matches(p);
    p.exp_bad = p.length_error || p.vcrc_error || (p.err_block >= 0 && p.err_block < wire_count);
    if (p.length_error) begin
      count_error(ERR_LENGTH, 1);
      count_error(ERR_VCRC, 0);
    end else if (p.vcrc_error) begin
      count_error(ERR_VCRC, 1);
    end
    delivered = (wire_count < p.exp_len) ? wire_count : p.exp_len;
    p.exp_blocks.delete();
    for (int i = 0; i < p.exp_len; i++)
      p.exp_blocks.push_back(i < delivered ? p.blocks[i] : block_t'(0));
    p.exp_last_bytes = last_bytes_of(int'(p.pktlen));
    p.check_last_bytes = !p.length_error;
    // the counters of a packet that may fit or be dropped follow once the crossbar has seen its request or not
    if (p.overrun_either) begin
      rx_either_q[q].push(p);
      return;
    end
    rx_packets_low[q]++;
    rx_packets_high[q]++;
    rx_blocks_low[q] += p.length_error ? 0 : wire_count;
    rx_blocks_high[q] += (wire_count > p.exp_len) ? wire_count : p.exp_len;
    rx_accepted++;
    rx_expect_q[q].push(p);
  endfunction

  // ---------------------------------------------------------------
  // transmit reference: VL rewritten, VCRC regenerated

  function automatic swp_packet tx_expected(swp_packet p, int grant_vl);
    swp_packet e = new;
    e.id = p.id;
    e.vl = 4'(grant_vl);
    e.lver = p.lver;
    e.sl = p.sl;
    e.lnh = p.lnh;
    e.dlid = p.dlid;
    e.slid = p.slid;
    e.pktlen = p.pktlen;
    e.bytes = p.bytes;
    e.bytes[0] = {4'(grant_vl), p.bytes[0][3:0]};
    set_vcrc(e);
    bytes_to_blocks(e);
    e.tx_bad = p.tx_bad;
    e.grant_vl = grant_vl;
    e.src = p.src;
    return e;
  endfunction

  // a packet waiting in the crossbar for this port
  function automatic swp_packet make_tx_packet(int q, int blocks);
    int pktlen = random_pktlen(blocks, blocks);
    swp_packet p = make_packet(4'($urandom_range(15)), 4'($urandom), 16'($urandom), pktlen);
    p.src = int'($urandom_range(NUM_PORTS - 1));
    p.grant_vl = int'(vl_of_queue(q));
    return p;
  endfunction

  // ---------------------------------------------------------------
  // arbitration model: share of blocks per VL when every queue is backlogged

  int arb_high_vl[ARB_ENTRIES];
  int arb_high_weight[ARB_ENTRIES];
  int arb_low_vl[ARB_ENTRIES];
  int arb_low_weight[ARB_ENTRIES];

  function automatic void reset_arbitration_model();
    for (int i = 0; i < ARB_ENTRIES; i++) begin
      arb_high_vl[i] = 0;
      arb_high_weight[i] = 0;
      arb_low_vl[i] = i % NUM_VLS;
      arb_low_weight[i] = 4;
    end
  endfunction

  function automatic real low_share(int vl);
    int total = 0;
    int own = 0;
    for (int i = 0; i < ARB_ENTRIES; i++) begin
      if (arb_low_vl[i] < NUM_VLS) begin
        total += arb_low_weight[i];
        if (arb_low_vl[i] == vl)
          own += arb_low_weight[i];
      end
    end
    return (total == 0) ? 0.0 : real'(own) / real'(total);
  endfunction

  // ---------------------------------------------------------------
  // table ECC model: outcome of a flip mask over the 39-bit word

  function automatic int ecc_outcome(logic [31:0] data_flip, logic [6:0] check_flip);
    return $countones({check_flip, data_flip});
  endfunction

endpackage
