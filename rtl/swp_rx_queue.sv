// Receive queue: crossbar requests and grants, ring release and receive credits

// A looked-up packet is requested at once when its VL has a free tag and nothing parked;
// otherwise its descriptor is parked at its first position, and a walker reads parked packets
// back in arrival order per VL, one a cycle, as tags free up. A request fills the slot of its
// VL and tag, a grant queues the slot for the reader, and the slot and tag are free again when
// the reader takes the packet. When the reader starts a packet with no older live packet of its
// VL, the ring space in front of it is released. The receive ABR and FCCL per data VL are kept
// here as well.

module swp_rx_queue
  import swp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                link_open,
  input  logic                                init_busy,

  // ranges and admit limits
  input  logic [NUM_QUEUES*ROW_WIDTH-1:0]     cfg_region_first,
  input  logic [NUM_QUEUES*ROW_WIDTH-1:0]     cfg_region_last,
  input  logic [NUM_QUEUES*ROW_WIDTH-1:0]     active_first,
  input  logic [NUM_QUEUES*ROW_WIDTH-1:0]     active_last,
  input  logic [NUM_QUEUES-1:0]               region_pending,
  input  logic [NUM_QUEUES*8-1:0]             admit_limit,
  input  logic [NUM_QUEUES*POSITION_WIDTH-1:0] release_base,
  output logic [NUM_QUEUES-1:0]               credit_fits,

  // partner flow control and our credit limit
  input  logic                                pcs_fc_rx_valid,
  input  logic [VL_WIDTH-1:0]                 pcs_fc_rx_vl,
  input  logic [CREDIT_WIDTH-1:0]             pcs_fc_rx_fctbs,
  output logic [NUM_VLS*CREDIT_WIDTH-1:0]     pcs_fc_tx_fccl,

  // accept of a packet in this cycle, aligned with the flow-control input
  input  logic                                accept_valid,
  input  logic [3:0]                          accept_queue,
  input  logic [LEN_WIDTH-1:0]                accept_len,

  // one decision per header, in header order
  input  logic                                decide_valid,
  input  logic                                decide_accept,
  input  logic [3:0]                          decide_queue,
  input  logic [LEN_WIDTH-1:0]                decide_len,

  // start of each stored packet
  input  logic                                start_valid,
  input  logic [POSITION_WIDTH-1:0]           start_position,
  input  logic [POSITION_WIDTH-1:0]           start_next,
  input  logic [ROW_WIDTH-1:0]                start_row0,
  input  logic [ROW_WIDTH-1:0]                start_row1,

  // lookup result, one per header, in header order
  input  logic                                result_valid,
  input  logic [PORT_WIDTH-1:0]               result_port,
  input  logic [VL_WIDTH-1:0]                 result_ovl,

  // crossbar request and grant
  output logic                                xbar_rxreq_valid,
  output logic [VL_WIDTH-1:0]                 xbar_rxreq_vl,
  output logic [TAG_WIDTH-1:0]                xbar_rxreq_tag,
  output logic [PORT_WIDTH-1:0]               xbar_rxreq_port,
  output logic [VL_WIDTH-1:0]                 xbar_rxreq_ovl,
  output logic [LEN_WIDTH-1:0]                xbar_rxreq_len,
  input  logic                                xbar_rxgnt_valid,
  input  logic [VL_WIDTH-1:0]                 xbar_rxgnt_vl,
  input  logic [TAG_WIDTH-1:0]                xbar_rxgnt_tag,

  // next granted packet to the reader
  output logic                                read_valid,
  input  logic                                read_ready,
  output logic [3:0]                          read_queue,
  output logic [POSITION_WIDTH-1:0]           read_position,
  output logic [ROW_WIDTH-1:0]                read_row0,
  output logic [ROW_WIDTH-1:0]                read_row1,
  output logic [LEN_WIDTH-1:0]                read_len,

  // reader state for the release check
  input  logic                                launch_valid,
  input  logic [3:0]                          launch_queue,
  input  logic [POSITION_WIDTH-1:0]           launch_position,
  input  logic [ROW_WIDTH-1:0]                launch_row0,
  input  logic [ROW_WIDTH-1:0]                launch_row1,
  input  logic                                next_valid,
  input  logic [3:0]                          next_queue,
  input  logic [POSITION_WIDTH-1:0]           next_position,

  // ring space release
  output logic [NUM_QUEUES-1:0]               queue_busy,
  output logic                                release_valid,
  output logic [3:0]                          release_queue,
  output logic [POSITION_WIDTH-1:0]           release_position,
  output logic [ROW_WIDTH-1:0]                release_row0,
  output logic [ROW_WIDTH-1:0]                release_row1
);

  localparam int NQ = NUM_QUEUES;
  localparam int PW = POSITION_WIDTH;
  localparam int RW = ROW_WIDTH;
  localparam int LW = LEN_WIDTH;
  localparam int TW = TAG_WIDTH;
  localparam int SLOTS = NQ * RX_TAGS;
  localparam int SLOT_WIDTH = $clog2(SLOTS);
  localparam int PAIR_DEPTH = 8;
  localparam int PAIR_WIDTH = $clog2(PAIR_DEPTH);
  localparam int ORDER_DEPTH = 32;
  localparam int ORDER_WIDTH = $clog2(ORDER_DEPTH);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_WAIT = 2'd1;
  localparam logic [1:0] SLOT_GRANTED = 2'd2;

  function automatic logic [VL_WIDTH-1:0] queue_vl(logic [3:0] queue_index);
    return (queue_index == 4'(NUM_VLS)) ? 4'd15 : queue_index;
  endfunction

  // parked packet, at its first position
  typedef struct packed {
    logic [PORT_WIDTH-1:0] port;
    logic [VL_WIDTH-1:0]   ovl;
    logic [PW-1:0]         next;
    logic [RW-1:0]         row0;
    logic [RW-1:0]         row1;
  } entry_t;

  // requested packet, per VL and tag
  typedef struct packed {
    logic [PW-1:0] position;
    logic [RW-1:0] row0;
    logic [RW-1:0] row1;
    logic [LW-1:0] len;
  } slot_t;

  typedef struct packed {
    logic [PW-1:0] position;
    logic [PW-1:0] next;
    logic [RW-1:0] row0;
    logic [RW-1:0] row1;
  } start_t;

  // one-hot position from three predecoded groups of three bits
  function automatic logic [BUFFER_BLOCKS-1:0] decode_position(logic [PW-1:0] position);
    logic [7:0] high;
    logic [7:0] middle;
    logic [7:0] low;
    logic [BUFFER_BLOCKS-1:0] decoded;
    high = 8'd1 << position[8:6];
    middle = 8'd1 << position[5:3];
    low = 8'd1 << position[2:0];
    for (int p = 0; p < BUFFER_BLOCKS; p++)
      decoded[p] = high[p / 64] && middle[(p / 8) % 8] && low[p % 8];
    return decoded;
  endfunction

  logic [PW:0] region_positions [NQ];

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      logic [RW-1:0] first;
      logic [RW-1:0] last;
      first = active_first[q*RW +: RW];
      last = active_last[q*RW +: RW];
      region_positions[q] = (last >= first) ? {(PW)'(last) - (PW)'(first) + PW'(1), 1'b0} : '0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // decisions and packet starts, paired with lookup results

  logic [LW+5-1:0]       decide_fifo [PAIR_DEPTH];
  logic [PAIR_WIDTH-1:0] decide_write;
  logic [PAIR_WIDTH-1:0] decide_read;
  start_t                start_fifo [PAIR_DEPTH];
  logic [PAIR_WIDTH-1:0] start_write;
  logic [PAIR_WIDTH-1:0] start_read;

  logic                  head_accept;
  logic [3:0]            head_queue;
  logic [LW-1:0]         head_len;
  start_t                head_start;
  logic                  packet_valid;

  assign {head_accept, head_queue, head_len} = decide_fifo[decide_read];
  assign head_start = start_fifo[start_read];
  assign packet_valid = result_valid && head_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_write <= '0;
      decide_read <= '0;
      start_write <= '0;
      start_read <= '0;
    end else begin
      if (decide_valid)
        decide_write <= decide_write + 1'b1;
      if (result_valid)
        decide_read <= decide_read + 1'b1;
      if (start_valid)
        start_write <= start_write + 1'b1;
      if (packet_valid)
        start_read <= start_read + 1'b1;
    end
    if (decide_valid)
      decide_fifo[decide_write] <= {decide_accept, decide_queue, decide_len};
    if (start_valid)
      start_fifo[start_write] <= '{position: start_position, next: start_next, row0: start_row0, row1: start_row1};
  end

  // ---------------------------------------------------------------------------------------------
  // tags and slots

  logic [1:0]        slot_state [NQ][RX_TAGS];
  logic [TW:0]       free_tags [NQ];
  logic [TW-1:0]     allocate_tag [NQ];
  slot_t             slot [SLOTS];

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      allocate_tag[q] = '0;
      for (int t = RX_TAGS - 1; t >= 0; t--) begin
        if (slot_state[q][t] == SLOT_FREE)
          allocate_tag[q] = TW'(t);
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // parked packets and the walker

  entry_t        packet [BUFFER_BLOCKS];
  logic [PW:0]   parked [NQ];
  logic [PW:0]   unread [NQ];
  logic [PW-1:0] walk [NQ];

  logic          walk_valid;
  logic [3:0]    walk_queue;
  logic [PW-1:0] walk_address;
  entry_t        walk_entry;

  logic          candidate_valid;
  logic [3:0]    candidate_queue;
  logic [PW-1:0] candidate_position;
  entry_t        candidate;
  logic [PW:0]   candidate_span;
  logic [LW-1:0] candidate_len;

  logic          candidate_issue;
  logic          walk_fire;
  logic          direct;
  logic          park;
  entry_t        park_entry;
  logic [NQ-1:0] walk_wanted;
  logic          walk_choose;
  logic          walk_found;
  logic [3:0]    walk_choice;

  // The parked packet is read through a tree of 2:1 selects on the address bits, which maps to
  // half the cells of a decoded AND-OR read.
  always_comb begin
    entry_t stage [BUFFER_BLOCKS];
    stage = packet;
    for (int level = 0; level < PW; level++) begin
      for (int i = 0; i < (BUFFER_BLOCKS >> (level + 1)); i++)
        stage[i] = walk_address[level] ? stage[2 * i + 1] : stage[2 * i];
    end
    walk_entry = stage[0];
  end
  assign candidate_issue = candidate_valid && free_tags[candidate_queue] != '0 && !init_busy;
  assign walk_fire = walk_valid && (!candidate_valid || candidate_issue);

  // the walker has the request register first, so a result meeting it is parked
  assign direct = packet_valid && parked[head_queue] == '0 && free_tags[head_queue] != '0
                  && !init_busy && !candidate_issue;
  assign park = packet_valid && !direct;
  assign park_entry = '{port: result_port, ovl: result_ovl, next: head_start.next,
                        row0: head_start.row0, row1: head_start.row1};

  // a packet that spans the whole range cannot occur, since one position always stays spare
  assign candidate_len = LW'((candidate.next >= candidate_position)
                             ? {1'b0, candidate.next} - {1'b0, candidate_position}
                             : {1'b0, candidate.next} - {1'b0, candidate_position} + candidate_span);

  // Queues with unread parked packets and a tag for each packet already on its way. The walk
  // moves on to the next such queue after the one just read, which may be the same queue.
  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      logic [PW:0] left;
      logic [TW:0] claimed;
      left = unread[q] - ((walk_fire && walk_queue == 4'(q)) ? (PW+1)'(1) : '0);
      claimed = (TW+1)'(candidate_valid && !candidate_issue && candidate_queue == 4'(q))
                + (TW+1)'(walk_fire && walk_queue == 4'(q))
                + (TW+1)'(candidate_issue && candidate_queue == 4'(q));
      walk_wanted[q] = left != '0 && free_tags[q] > claimed;
    end
    walk_choose = !walk_valid || walk_fire;
    walk_found = 1'b0;
    walk_choice = walk_queue;
    for (int offset = NQ; offset >= 1; offset--) begin
      logic [3:0] q;
      q = 4'((int'(walk_queue) + offset) % NQ);
      if (walk_wanted[q]) begin
        walk_found = 1'b1;
        walk_choice = q;
      end
    end
  end

  logic [BUFFER_BLOCKS-1:0] park_select;

  assign park_select = park ? decode_position(head_start.position) : '0;

  for (genvar i = 0; i < BUFFER_BLOCKS; i++) begin : g_packet
    logic   gated_clk;
    entry_t value;

    swp_clock_gate u_gate (
      .clk         (clk),
      .enable      (park_select[i]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= park_entry;
    end

    assign packet[i] = value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
      walk_queue <= '0;
      candidate_valid <= 1'b0;
      for (int q = 0; q < NQ; q++) begin
        parked[q] <= '0;
        unread[q] <= '0;
      end
    end else begin
      if (walk_choose) begin
        walk_valid <= walk_found;
        if (walk_found) begin
          walk_queue <= walk_choice;
          walk_address <= (walk_fire && walk_choice == walk_queue) ? walk_entry.next : walk[walk_choice];
        end
      end

      if (walk_fire) begin
        candidate_valid <= 1'b1;
        candidate_queue <= walk_queue;
        candidate_position <= walk_address;
        candidate <= walk_entry;
        candidate_span <= region_positions[walk_queue];
      end else if (candidate_issue) begin
        candidate_valid <= 1'b0;
      end

      for (int q = 0; q < NQ; q++) begin
        parked[q] <= parked[q]
                     + ((park && head_queue == 4'(q)) ? (PW+1)'(1) : '0)
                     - ((candidate_issue && candidate_queue == 4'(q)) ? (PW+1)'(1) : '0);
        unread[q] <= unread[q]
                     + ((park && head_queue == 4'(q)) ? (PW+1)'(1) : '0)
                     - ((walk_fire && walk_queue == 4'(q)) ? (PW+1)'(1) : '0);
        if (walk_fire && walk_queue == 4'(q))
          walk[q] <= walk_entry.next;
        else if (park && head_queue == 4'(q) && unread[q] == '0)
          walk[q] <= head_start.position;
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // request register and slot fill

  logic          request_fire;
  logic [3:0]    request_queue;
  logic [TW-1:0] request_tag;
  slot_t         request_slot;

  assign request_fire = candidate_issue || direct;
  assign request_queue = candidate_issue ? candidate_queue : head_queue;
  assign request_tag = allocate_tag[request_queue];

  always_comb begin
    if (candidate_issue)
      request_slot = '{position: candidate_position, row0: candidate.row0, row1: candidate.row1, len: candidate_len};
    else
      request_slot = '{position: head_start.position, row0: head_start.row0, row1: head_start.row1, len: head_len};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      xbar_rxreq_valid <= 1'b0;
    else
      xbar_rxreq_valid <= request_fire;
    xbar_rxreq_vl <= queue_vl(request_queue);
    xbar_rxreq_tag <= request_tag;
    xbar_rxreq_port <= candidate_issue ? candidate.port : result_port;
    xbar_rxreq_ovl <= candidate_issue ? candidate.ovl : result_ovl;
    xbar_rxreq_len <= request_slot.len;
  end

  logic [NQ-1:0]      request_queue_select;
  logic [RX_TAGS-1:0] request_tag_select;

  assign request_queue_select = request_fire ? NQ'(1) << request_queue : '0;
  assign request_tag_select = RX_TAGS'(1) << request_tag;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic  gated_clk;
    slot_t value;

    swp_clock_gate u_gate (
      .clk         (clk),
      .enable      (request_queue_select[i / RX_TAGS] && request_tag_select[i % RX_TAGS]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= request_slot;
    end

    assign slot[i] = value;
  end

  // ---------------------------------------------------------------------------------------------
  // grants and the grant-order queue

  logic            grant_valid;
  logic [3:0]      grant_queue;
  logic [TW-1:0]   grant_tag;
  logic            grant_good;

  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_valid <= 1'b0;
    else
      grant_valid <= xbar_rxgnt_valid && !init_busy && (xbar_rxgnt_vl < 4'(NUM_VLS) || xbar_rxgnt_vl == 4'd15);
    grant_queue <= (xbar_rxgnt_vl == 4'd15) ? 4'(NUM_VLS) : xbar_rxgnt_vl;
    grant_tag <= xbar_rxgnt_tag;
  end

  // a grant for a tag that is not waiting is ignored
  assign grant_good = grant_valid && slot_state[grant_queue][grant_tag] == SLOT_WAIT;

  logic [3+TW:0]          order [ORDER_DEPTH];
  logic [ORDER_WIDTH-1:0] order_write;
  logic [ORDER_WIDTH-1:0] order_read;
  logic [ORDER_WIDTH:0]   order_count;
  logic                   order_push;
  logic                   order_pop;
  logic                   take;
  logic [3:0]             take_queue;
  logic [TW-1:0]          take_tag;
  slot_t                  take_slot;

  // an empty queue passes the grant straight to the reader
  assign {take_queue, take_tag} = (order_count != '0) ? order[order_read] : {grant_queue, grant_tag};
  // slot read: tag bits first, then the VL
  always_comb begin
    slot_t by_tag [NQ][RX_TAGS];
    slot_t by_queue [NQ];
    for (int q = 0; q < NQ; q++) begin
      for (int t = 0; t < RX_TAGS; t++)
        by_tag[q][t] = slot[q * RX_TAGS + t];
      for (int level = 0; level < TW; level++) begin
        for (int i = 0; i < (RX_TAGS >> (level + 1)); i++)
          by_tag[q][i] = take_tag[level] ? by_tag[q][2 * i + 1] : by_tag[q][2 * i];
      end
      by_queue[q] = by_tag[q][0];
    end
    take_slot = by_queue[take_queue];
  end
  assign read_valid = order_count != '0 || grant_good;
  assign take = read_valid && read_ready;
  assign order_pop = order_count != '0 && read_ready;
  assign order_push = grant_good && !(order_count == '0 && read_ready);

  assign read_queue = take_queue;
  assign read_position = take_slot.position;
  assign read_row0 = take_slot.row0;
  assign read_row1 = take_slot.row1;
  assign read_len = take_slot.len;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (order_push)
        order_write <= order_write + 1'b1;
      if (order_pop)
        order_read <= order_read + 1'b1;
      order_count <= order_count + (ORDER_WIDTH+1)'(order_push) - (ORDER_WIDTH+1)'(order_pop);
    end
    if (order_push)
      order[order_write] <= {grant_queue, grant_tag};
  end

  // slot states and free tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < NQ; q++) begin
        free_tags[q] <= (TW+1)'(RX_TAGS);
        for (int t = 0; t < RX_TAGS; t++)
          slot_state[q][t] <= SLOT_FREE;
      end
    end else begin
      for (int q = 0; q < NQ; q++) begin
        free_tags[q] <= free_tags[q]
                        - (TW+1)'(request_fire && request_queue == 4'(q))
                        + (TW+1)'(take && take_queue == 4'(q));
        for (int t = 0; t < RX_TAGS; t++) begin
          // a grant passed straight to the reader frees its slot in the same cycle
          if (request_fire && request_queue == 4'(q) && request_tag == TW'(t))
            slot_state[q][t] <= SLOT_WAIT;
          else if (take && take_queue == 4'(q) && take_tag == TW'(t))
            slot_state[q][t] <= SLOT_FREE;
          else if (grant_good && grant_queue == 4'(q) && grant_tag == TW'(t))
            slot_state[q][t] <= SLOT_GRANTED;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // release check: a packet starting in the reader with no older live packet of its VL

  logic                 check_valid;
  logic [3:0]           check_queue;
  logic [PW-1:0]        check_position;
  logic [RW-1:0]        check_row0;
  logic [RW-1:0]        check_row1;
  logic [PW-1:0]        check_base;
  logic [PW:0]          check_span;
  logic [PW-1:0]        check_other [RX_TAGS + 1];
  logic [RX_TAGS:0]     check_live;
  logic                 older;

  always_ff @(posedge clk) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= launch_valid;
    check_queue <= launch_queue;
    check_position <= launch_position;
    check_row0 <= launch_row0;
    check_row1 <= launch_row1;
    check_base <= release_base[launch_queue*PW +: PW];
    check_span <= region_positions[launch_queue];
    for (int t = 0; t < RX_TAGS; t++) begin
      check_other[t] <= slot[SLOT_WIDTH'(launch_queue) * SLOT_WIDTH'(RX_TAGS) + SLOT_WIDTH'(t)].position;
      check_live[t] <= slot_state[launch_queue][t] != SLOT_FREE;
    end
    check_other[RX_TAGS] <= next_position;
    check_live[RX_TAGS] <= next_valid && next_queue == launch_queue;
  end

  // age is the distance from the release point, which lies at or before every live packet
  function automatic logic [PW:0] age(logic [PW-1:0] position, logic [PW-1:0] base, logic [PW:0] span);
    return (position >= base) ? {1'b0, position} - {1'b0, base} : {1'b0, position} - {1'b0, base} + span;
  endfunction

  always_comb begin
    older = 1'b0;
    for (int i = 0; i <= RX_TAGS; i++) begin
      if (check_live[i] && age(check_other[i], check_base, check_span) < age(check_position, check_base, check_span))
        older = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      release_valid <= 1'b0;
    else
      release_valid <= check_valid && !older;
    release_queue <= check_queue;
    release_position <= check_position;
    release_row0 <= check_row0;
    release_row1 <= check_row1;
  end

  // accepted packets not yet requested, per VL
  logic [PW:0] unrequested [NQ];

  always_ff @(posedge clk) begin
    for (int q = 0; q < NQ; q++) begin
      if (!rst_n)
        unrequested[q] <= '0;
      else
        unrequested[q] <= unrequested[q]
                          + ((accept_valid && accept_queue == 4'(q)) ? (PW+1)'(1) : '0)
                          - ((request_fire && request_queue == 4'(q)) ? (PW+1)'(1) : '0);
    end
  end

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      logic live;
      live = 1'b0;
      for (int t = 0; t < RX_TAGS; t++)
        live = live || slot_state[q][t] != SLOT_FREE;
      queue_busy[q] = live || unrequested[q] != '0
                      || (check_valid && check_queue == 4'(q))
                      || (release_valid && release_queue == 4'(q));
    end
  end

  // ---------------------------------------------------------------------------------------------
  // receive credits

  logic                     flow_valid [2];
  logic [VL_WIDTH-1:0]      flow_vl [2];
  logic [CREDIT_WIDTH-1:0]  flow_fctbs [2];
  logic [CREDIT_WIDTH-1:0]  abr [NUM_VLS];
  logic [CREDIT_WIDTH-1:0]  abr_delayed [NUM_VLS];
  logic [CREDIT_WIDTH-1:0]  fccl [NUM_VLS];

  // the flow-control input takes the same two stages as a header before its accept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_valid[0] <= 1'b0;
      flow_valid[1] <= 1'b0;
    end else begin
      flow_valid[0] <= pcs_fc_rx_valid;
      flow_valid[1] <= flow_valid[0];
    end
    flow_vl[0] <= pcs_fc_rx_vl;
    flow_fctbs[0] <= pcs_fc_rx_fctbs;
    flow_vl[1] <= flow_vl[0];
    flow_fctbs[1] <= flow_fctbs[0];
  end

  // The admit limit is a cycle old, so FCCL adds it to the ABR of the same cycle.
  always_ff @(posedge clk) begin
    for (int v = 0; v < NUM_VLS; v++) begin
      if (!rst_n || !link_open)
        abr[v] <= '0;
      else
        abr[v] <= ((flow_valid[1] && flow_vl[1] == 4'(v)) ? flow_fctbs[1] : abr[v])
                  + ((accept_valid && accept_queue == 4'(v)) ? CREDIT_WIDTH'(accept_len) : '0);
      abr_delayed[v] <= abr[v];
      if (!rst_n)
        fccl[v] <= '0;
      else if (!region_pending[v])
        fccl[v] <= abr_delayed[v] + CREDIT_WIDTH'(admit_limit[v*8 +: 8]);
    end
  end

  always_comb begin
    for (int v = 0; v < NUM_VLS; v++)
      pcs_fc_tx_fccl[v*CREDIT_WIDTH +: CREDIT_WIDTH] = fccl[v];
  end

  // a change fits once the credit still held by the partner is within the new limit
  always_ff @(posedge clk) begin
    for (int q = 0; q < NQ; q++) begin
      logic [RW-1:0] first;
      logic [RW-1:0] last;
      logic [CREDIT_WIDTH-1:0] new_limit;
      first = cfg_region_first[q*RW +: RW];
      last = cfg_region_last[q*RW +: RW];
      new_limit = (last > first) ? CREDIT_WIDTH'(last) - CREDIT_WIDTH'(first) : '0;
      if (!rst_n)
        credit_fits[q] <= 1'b0;
      else if (q < NUM_VLS)
        credit_fits[q] <= CREDIT_WIDTH'(fccl[q] - abr[q]) <= new_limit;
      else
        credit_fits[q] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // checks

  always_ff @(posedge clk) begin
    if (rst_n && order_push)
      assert (order_count < (ORDER_WIDTH+1)'(ORDER_DEPTH))
        else $error("more granted packets waiting than the grant queue holds");
    if (rst_n && request_fire)
      assert (free_tags[request_queue] != '0)
        else $error("request without a free tag");
  end

endmodule
