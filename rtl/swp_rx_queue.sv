// Receive queue: crossbar requests and grants, ring release and receive credits

// A looked-up packet is requested at once when its VL has a free tag and nothing parked;
// otherwise it is parked, and a walker reads parked packets back in arrival order per VL, one a
// cycle, as tags free up. Each parked entry names the start of its VL's packet after next, so
// the array read can take a cycle of its own while the walk follows two interleaved chains of
// one VL. A request fills the slot of its VL and tag, a grant queues the slot for the reader,
// and the slot and tag are free again when the reader takes the packet. When the reader starts a
// packet with no older live packet of its VL, the ring space in front of it is released. The
// receive ABR and FCCL per data VL are kept here as well.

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
  input  logic                                pcs_link_up,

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
  localparam int QW = $clog2(NQ);
  localparam int SLOTS = NQ * RX_TAGS;
  localparam int SLOT_WIDTH = $clog2(SLOTS);
  localparam int PAIR_DEPTH = 8;
  localparam int PAIR_WIDTH = $clog2(PAIR_DEPTH);
  localparam int ORDER_DEPTH = 32;
  localparam int ORDER_WIDTH = $clog2(ORDER_DEPTH);
  localparam int REGIONS = 8;
  localparam int REGION_BLOCKS = BUFFER_BLOCKS / REGIONS;
  localparam int OFFSET_WIDTH = $clog2(REGION_BLOCKS);

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_WAIT = 2'd1;
  localparam logic [1:0] SLOT_GRANTED = 2'd2;

  function automatic logic [VL_WIDTH-1:0] queue_vl(logic [3:0] queue_index);
    return (queue_index == 4'(NUM_VLS)) ? 4'd15 : queue_index;
  endfunction

  // what a request needs of a parked packet
  typedef struct packed {
    logic [PORT_WIDTH-1:0] port;
    logic [VL_WIDTH-1:0]   ovl;
    logic [RW-1:0]         row0;
    logic [RW-1:0]         row1;
  } fields_t;

  // parked packet, at its first position
  typedef struct packed {
    fields_t       fields;
    logic [PW-1:0] after_next;
  } entry_t;

  // newest parked packet of a queue, not yet in the array
  typedef struct packed {
    logic [PW-1:0] position;
    fields_t       fields;
  } newest_t;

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

  // a count that steps up and down in one cycle; both sums come from the register, so the late
  // events only pick one
  function automatic logic [PW:0] step_count(logic [PW:0] count, logic up, logic down);
    logic [PW:0] more;
    logic [PW:0] less;
    more = count + (PW+1)'(1);
    less = count - (PW+1)'(1);
    if (up && !down)
      return more;
    else if (down && !up)
      return less;
    else
      return count;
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
  logic [NQ-1:0]         head_select;
  logic [LW-1:0]         head_len;
  start_t                head_start;
  logic                  packet_valid;

  assign packet_valid = result_valid && head_accept;

  logic [NQ-1:0]         decide_select;
  logic                  stored_accept;
  logic [3:0]            stored_decide_queue;
  logic [LW-1:0]         stored_len;
  logic [PAIR_WIDTH-1:0] decide_read_next;
  logic [PAIR_WIDTH-1:0] start_read_next;

  always_comb begin
    for (int q = 0; q < NQ; q++)
      decide_select[q] = decide_queue == 4'(q);
  end

  assign decide_read_next = result_valid ? decide_read + 1'b1 : decide_read;
  assign {stored_accept, stored_decide_queue, stored_len} = decide_fifo[decide_read_next];
  assign start_read_next = packet_valid ? start_read + 1'b1 : start_read;

  // The heads of both queues are registers that follow the read pointers, so a result meets
  // its decision and start without a read of the queue. A write to the head's place in the same
  // cycle passes straight into it.
  always_ff @(posedge clk) begin
    if (decide_valid && decide_write == decide_read_next) begin
      {head_accept, head_queue, head_len} <= {decide_accept, decide_queue, decide_len};
      head_select <= decide_select;
    end else begin
      {head_accept, head_queue, head_len} <= {stored_accept, stored_decide_queue, stored_len};
      for (int q = 0; q < NQ; q++)
        head_select[q] <= stored_decide_queue == 4'(q);
    end
    if (start_valid && start_write == start_read_next)
      head_start <= '{position: start_position, next: start_next, row0: start_row0, row1: start_row1};
    else
      head_start <= start_fifo[start_read_next];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_write <= '0;
      decide_read <= '0;
      start_write <= '0;
      start_read <= '0;
    end else begin
      if (decide_valid)
        decide_write <= decide_write + 1'b1;
      decide_read <= decide_read_next;
      if (start_valid)
        start_write <= start_write + 1'b1;
      start_read <= start_read_next;
    end
    if (decide_valid)
      decide_fifo[decide_write] <= {decide_accept, decide_queue, decide_len};
    if (start_valid)
      start_fifo[start_write] <= '{position: start_position, next: start_next, row0: start_row0, row1: start_row1};
  end

  // ---------------------------------------------------------------------------------------------
  // tags and slots

  logic [1:0]         slot_state [NQ][RX_TAGS];
  logic [TW:0]        free_tags [NQ];
  logic [RX_TAGS-1:0] allocate_select [NQ];
  logic [NQ-1:0]      tag_free;
  slot_t              slot [SLOTS];

  // lowest free tag of each queue, one-hot
  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      logic below;
      below = 1'b0;
      for (int t = 0; t < RX_TAGS; t++) begin
        allocate_select[q][t] = slot_state[q][t] == SLOT_FREE && !below;
        below = below || slot_state[q][t] == SLOT_FREE;
      end
      tag_free[q] = below;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // parked packets and the walker

  entry_t                  packet [BUFFER_BLOCKS];
  newest_t                 newest [NQ];
  logic [PW:0]             parked [NQ];
  logic [PW:0]             unread [NQ];
  logic [NQ-1:0]           unread_any;
  logic [NQ-1:0]           unread_more;
  logic [PW-1:0]           walk_first [NQ];
  logic [PW-1:0]           walk_second [NQ];

  // walk stage, reading the array
  logic                    walk_valid;
  logic [3:0]              walk_queue;
  logic [NQ-1:0]           walk_select;
  logic [PW-1:0]           walk_position;
  logic [REGIONS-1:0]      walk_region;
  logic [OFFSET_WIDTH-1:0] walk_offset [REGIONS];
  logic                    walk_chain;
  fields_t                 walk_fields;
  logic [PW-1:0]           walk_next;
  logic                    walk_next_late;
  logic [PW:0]             walk_span;
  logic [PW-1:0]           walk_next_now;
  logic [LW-1:0]           walk_len;

  // array read, registered
  fields_t                 fetch_fields;
  logic [PW-1:0]           fetch_after_next;
  fields_t                 array_fields;
  logic [PW-1:0]           array_after_next;

  // candidate stage, requested in this cycle
  logic                    candidate_valid;
  logic [3:0]              candidate_queue;
  logic [NQ-1:0]           candidate_select;
  logic [PW-1:0]           candidate_position;
  logic [LW-1:0]           candidate_len;
  logic                    candidate_chain;

  logic                    stall;
  logic                    candidate_issue;
  logic                    direct;
  logic                    park;
  logic [NQ-1:0]           fire_select;
  logic [NQ-1:0]           parked_none;

  logic [NQ-1:0]           walk_last;
  logic [NQ-1:0]           wanted;
  logic [NQ-1:0]           walk_choice;
  logic                    walk_go;
  logic [NQ-1:0]           landing;
  logic [NQ-1:0]           in_walk;
  logic [PW-1:0]           first_now [NQ];
  logic [PW-1:0]           second_now [NQ];
  logic [REGIONS-1:0]      first_region [NQ];
  logic [NQ-1:0]           unread_after_none;

  // While the crossbar is being cleared nothing is requested, so the walk and candidate stages hold.
  // The window comes from the pins, so we register it here and filter only the grant input with it
  // directly.
  logic init_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      init_busy_q <= 1'b1;
    else
      init_busy_q <= init_busy;
  end

  assign stall = init_busy_q;

  // The array is read in eight regions, each through 2:1 selects on its own copy of the offset,
  // so that no register has to drive selects across the whole array. Only the region holding the
  // packet gets a nonzero offset and is selected, and none is when the packet comes from its
  // newest register, so the other trees stay still.
  always_comb begin
    array_fields = walk_chain ? '0 : walk_fields;
    array_after_next = '0;
    for (int r = 0; r < REGIONS; r++) begin
      entry_t stage [REGION_BLOCKS];
      for (int p = 0; p < REGION_BLOCKS; p++)
        stage[p] = packet[r * REGION_BLOCKS + p];
      for (int level = 0; level < OFFSET_WIDTH; level++) begin
        for (int i = 0; i < (REGION_BLOCKS >> (level + 1)); i++)
          stage[i] = walk_offset[r][level] ? stage[2 * i + 1] : stage[2 * i];
      end
      if (walk_region[r]) begin
        array_fields = array_fields | stage[0].fields;
        array_after_next = array_after_next | stage[0].after_next;
      end
    end
  end

  always_comb begin
    for (int q = 0; q < NQ; q++)
      parked_none[q] = parked[q] == '0;
  end

  // The walker reserves a tag for each packet it starts, so a candidate always has one.
  assign candidate_issue = candidate_valid && !stall;

  // the walker has the request register first, so a result meeting it is parked
  assign direct = packet_valid && (head_select & parked_none & tag_free) != '0 && !init_busy_q && !candidate_issue;
  assign park = packet_valid && !direct;
  assign fire_select = (candidate_issue ? candidate_select : '0) | (direct ? head_select : '0);

  // Queues with unread parked packets and a tag beyond those of their packets in the walk and
  // candidate stages, taken in turn after the queue walked last, which may be the same queue.
  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      logic [TW:0] held;
      held = (TW+1)'(walk_valid && walk_select[q]) + (TW+1)'(candidate_valid && candidate_select[q]);
      wanted[q] = unread_any[q] && free_tags[q] > held && !stall;
    end
    walk_choice = '0;
    for (int w = 0; w < NQ; w++) begin
      logic [NQ-1:0] taken;
      logic          seen;
      taken = '0;
      seen = 1'b0;
      for (int offset = 1; offset <= NQ; offset++) begin
        taken[(w + offset) % NQ] = wanted[(w + offset) % NQ] && !seen;
        seen = seen || wanted[(w + offset) % NQ];
      end
      walk_choice = walk_choice | (walk_last[w] ? taken : '0);
    end
    walk_go = wanted != '0;
  end

  // A read started with the queue's next packet already counted returns the start of the packet
  // after that one, two cycles after the choice. If the queue was chosen in between, that is its
  // first unread packet; otherwise it is the second, the one after the first.
  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      landing[q] = candidate_valid && candidate_select[q] && candidate_chain;
      in_walk[q] = walk_valid && walk_select[q];
      first_now[q] = (landing[q] && in_walk[q]) ? fetch_after_next : walk_first[q];
      second_now[q] = (landing[q] && !in_walk[q]) ? fetch_after_next : walk_second[q];
      unread_after_none[q] = !unread_any[q] || (!unread_more[q] && walk_go && walk_choice[q]);
      first_region[q] = unread_more[q] ? REGIONS'(1) << first_now[q][PW-1:OFFSET_WIDTH] : '0;
    end
  end

  logic [3:0]         chosen_queue;
  logic [PW-1:0]      chosen_first;
  logic [PW-1:0]      chosen_second;
  fields_t            chosen_fields;
  logic [PW:0]        chosen_span;
  logic               chosen_chain;
  logic               chosen_late;
  logic [REGIONS-1:0] chosen_region;

  // A chosen packet with a successor already counted is in the array, and its read returns a
  // valid start of the packet after next. Without one, its fields come from the newest register.
  always_comb begin
    chosen_queue = '0;
    chosen_first = '0;
    chosen_second = '0;
    chosen_fields = '0;
    chosen_span = '0;
    chosen_chain = 1'b0;
    chosen_region = '0;
    for (int q = 0; q < NQ; q++) begin
      if (walk_choice[q]) begin
        chosen_queue = chosen_queue | 4'(q);
        chosen_first = chosen_first | first_now[q];
        chosen_second = chosen_second | second_now[q];
        chosen_fields = chosen_fields | newest[q].fields;
        chosen_span = chosen_span | region_positions[q];
        chosen_chain = chosen_chain || unread_more[q];
        chosen_region = chosen_region | first_region[q];
      end
    end
    // the second is still being read when the same queue was chosen in the cycle before
    chosen_late = walk_valid && walk_chain && (walk_choice & walk_select) != '0;
  end

  // a packet that spans the whole range cannot occur, since one position always stays spare
  assign walk_next_now = walk_next_late ? fetch_after_next : walk_next;
  assign walk_len = LW'((walk_next_now >= walk_position)
                        ? {1'b0, walk_next_now} - {1'b0, walk_position}
                        : {1'b0, walk_next_now} - {1'b0, walk_position} + walk_span);

  // The newest parked packet of each queue waits in a register. The next park of that queue
  // writes it into the array a cycle later, with the new packet's next position, which is the
  // start of the packet after next. No write is needed once the walk has taken it.
  logic                     store_valid;
  logic [PW-1:0]            store_position;
  entry_t                   store_entry;
  logic [BUFFER_BLOCKS-1:0] park_select;
  fields_t                  park_fields;
  newest_t                  head_newest;

  assign park_fields = '{port: result_port, ovl: result_ovl, row0: head_start.row0, row1: head_start.row1};

  always_comb begin
    head_newest = '0;
    for (int q = 0; q < NQ; q++)
      head_newest = head_newest | (head_select[q] ? newest[q] : '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      store_valid <= 1'b0;
    else
      store_valid <= park && (head_select & ~unread_after_none) != '0;
    store_position <= head_newest.position;
    store_entry <= '{fields: head_newest.fields, after_next: head_start.next};
  end

  assign park_select = store_valid ? decode_position(store_position) : '0;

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
      value <= store_entry;
    end

    assign packet[i] = value;
  end

  // Counts and the first two unread positions of each queue. Once its first is walked, a queue's
  // second comes from the array read or, with nothing left unread, from its next park. The walk
  // reads whether a queue has one or more than one unread packet from flags kept beside the count.
  always_ff @(posedge clk) begin
    for (int q = 0; q < NQ; q++) begin
      logic parks;
      logic walks;
      parks = park && head_select[q];
      walks = walk_go && walk_choice[q];
      if (!rst_n) begin
        parked[q] <= '0;
        unread[q] <= '0;
        unread_any[q] <= 1'b0;
        unread_more[q] <= 1'b0;
      end else begin
        parked[q] <= step_count(parked[q], parks, candidate_issue && candidate_select[q]);
        unread[q] <= step_count(unread[q], parks, walks);
        unread_any[q] <= parks || (walks ? unread_more[q] : unread_any[q]);
        if (parks)
          unread_more[q] <= walks ? unread_more[q] : unread_any[q];
        else
          unread_more[q] <= walks ? unread[q] > (PW+1)'(2) : unread_more[q];
      end
      if (parks && unread_after_none[q]) begin
        walk_first[q] <= head_start.position;
        walk_second[q] <= head_start.next;
      end else begin
        walk_first[q] <= walks ? second_now[q] : first_now[q];
        walk_second[q] <= second_now[q];
      end
    end
  end

  for (genvar q = 0; q < NQ; q++) begin : g_newest
    logic    gated_clk;
    newest_t value;

    swp_clock_gate u_gate (
      .clk         (clk),
      .enable      (park && head_select[q]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= '{position: head_start.position, fields: park_fields};
    end

    assign newest[q] = value;
  end

  // walk and candidate valid, held while the crossbar is cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
      walk_last <= NQ'(1);
      candidate_valid <= 1'b0;
    end else if (!stall) begin
      walk_valid <= walk_go;
      if (walk_go)
        walk_last <= walk_choice;
      candidate_valid <= walk_valid;
    end
  end

  logic walk_clk;
  logic fetch_clk;

  swp_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_go),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_queue <= chosen_queue;
    walk_select <= walk_choice;
    walk_position <= chosen_first;
    walk_region <= chosen_region;
    for (int r = 0; r < REGIONS; r++)
      walk_offset[r] <= chosen_region[r] ? chosen_first[OFFSET_WIDTH-1:0] : '0;
    walk_chain <= chosen_chain;
    walk_fields <= chosen_fields;
    walk_next <= chosen_second;
    walk_next_late <= chosen_late;
    walk_span <= chosen_span;
  end

  swp_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (walk_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_fields <= array_fields;
    fetch_after_next <= array_after_next;
    candidate_queue <= walk_queue;
    candidate_select <= walk_select;
    candidate_chain <= walk_chain;
    candidate_position <= walk_position;
    candidate_len <= walk_len;
  end

  // ---------------------------------------------------------------------------------------------
  // request register and slot fill

  logic               request_fire;
  logic [3:0]         request_queue;
  logic [RX_TAGS-1:0] request_tag_select;
  logic [TW-1:0]      request_tag;
  slot_t              request_slot;

  assign request_fire = candidate_issue || direct;
  assign request_queue = candidate_issue ? candidate_queue : head_queue;

  always_comb begin
    request_tag_select = '0;
    for (int q = 0; q < NQ; q++)
      request_tag_select = request_tag_select | (fire_select[q] ? allocate_select[q] : '0);
    request_tag = '0;
    for (int t = 0; t < RX_TAGS; t++)
      request_tag = request_tag | (request_tag_select[t] ? TW'(t) : '0);
  end

  always_comb begin
    if (candidate_issue)
      request_slot = '{position: candidate_position, row0: fetch_fields.row0, row1: fetch_fields.row1, len: candidate_len};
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
    xbar_rxreq_port <= candidate_issue ? fetch_fields.port : result_port;
    xbar_rxreq_ovl <= candidate_issue ? fetch_fields.ovl : result_ovl;
    xbar_rxreq_len <= request_slot.len;
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic  gated_clk;
    slot_t value;

    swp_clock_gate u_gate (
      .clk         (clk),
      .enable      (fire_select[i / RX_TAGS] && allocate_select[i / RX_TAGS][i % RX_TAGS]),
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

  // The grant register and the oldest entry of the grant-order queue keep their VL and tag one-hot, so
  // the slot read for the reader is a single AND-OR level behind registers.
  logic                 grant_valid;
  logic [3:0]           grant_queue;
  logic [NQ-1:0]        grant_queue_select;
  logic [RX_TAGS-1:0]   grant_tag_select;
  logic [TW-1:0]        grant_tag;
  logic                 grant_good;

  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_valid <= 1'b0;
    else
      grant_valid <= xbar_rxgnt_valid && !init_busy && (xbar_rxgnt_vl < 4'(NUM_VLS) || xbar_rxgnt_vl == 4'd15);
    grant_queue <= (xbar_rxgnt_vl == 4'd15) ? 4'(NUM_VLS) : xbar_rxgnt_vl;
    for (int q = 0; q < NQ; q++)
      grant_queue_select[q] <= xbar_rxgnt_vl == queue_vl(4'(q));
    grant_tag <= xbar_rxgnt_tag;
    grant_tag_select <= RX_TAGS'(1) << xbar_rxgnt_tag;
  end

  // a grant for a tag that is not waiting is ignored
  always_comb begin
    grant_good = 1'b0;
    for (int q = 0; q < NQ; q++) begin
      for (int t = 0; t < RX_TAGS; t++)
        grant_good = grant_good || (grant_queue_select[q] && grant_tag_select[t] && slot_state[q][t] == SLOT_WAIT);
    end
    grant_good = grant_good && grant_valid;
  end

  logic [QW+TW-1:0]       order [ORDER_DEPTH];
  logic [ORDER_WIDTH-1:0] order_write;
  logic [ORDER_WIDTH-1:0] order_read;
  logic [ORDER_WIDTH:0]   order_count;
  logic                   order_push;
  logic                   order_pop;
  logic                   oldest_valid;
  logic [3:0]             oldest_queue;
  logic [NQ-1:0]          oldest_queue_select;
  logic [RX_TAGS-1:0]     oldest_tag_select;
  logic                   oldest_load;
  logic [3:0]             stored_queue;
  logic [TW-1:0]          stored_tag;
  logic                   take;
  logic [3:0]             take_queue;
  logic [NQ-1:0]          take_queue_select;
  logic [SLOTS-1:0]       take_select;
  slot_t                  take_slot;

  // with no oldest granted packet waiting, the grant passes straight to the reader
  assign read_valid = oldest_valid || grant_good;
  assign take = read_valid && read_ready;
  assign take_queue = oldest_valid ? oldest_queue : grant_queue;
  assign take_queue_select = oldest_valid ? oldest_queue_select : grant_queue_select;

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      for (int t = 0; t < RX_TAGS; t++)
        take_select[q * RX_TAGS + t] = oldest_valid ? oldest_queue_select[q] && oldest_tag_select[t]
                                                  : grant_queue_select[q] && grant_tag_select[t];
    end
  end

  always_comb begin
    take_slot = '0;
    for (int i = 0; i < SLOTS; i++)
      take_slot = take_slot | (slot[i] & {$bits(slot_t){take_select[i]}});
  end

  assign read_queue = take_queue;
  assign read_position = take_slot.position;
  assign read_row0 = take_slot.row0;
  assign read_row1 = take_slot.row1;
  assign read_len = take_slot.len;

  // the oldest reloads when it is taken or empty: from the stored grants, else from a new grant
  assign oldest_load = !oldest_valid || read_ready;
  assign order_pop = oldest_valid && read_ready && order_count != '0;
  assign order_push = grant_good && oldest_valid && !(read_ready && order_count == '0);
  assign stored_queue = 4'(order[order_read][QW+TW-1:TW]);
  assign stored_tag = order[order_read][TW-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
      oldest_valid <= 1'b0;
    end else begin
      if (order_push)
        order_write <= order_write + 1'b1;
      if (order_pop)
        order_read <= order_read + 1'b1;
      order_count <= order_count + (ORDER_WIDTH+1)'(order_push) - (ORDER_WIDTH+1)'(order_pop);
      if (oldest_load)
        oldest_valid <= order_pop || (grant_good && !(!oldest_valid && read_ready));
    end
    if (order_push)
      order[order_write] <= {QW'(grant_queue), grant_tag};
    if (oldest_load) begin
      if (order_pop) begin
        oldest_queue <= stored_queue;
        for (int q = 0; q < NQ; q++)
          oldest_queue_select[q] <= stored_queue == 4'(q);
        oldest_tag_select <= RX_TAGS'(1) << stored_tag;
      end else begin
        oldest_queue <= grant_queue;
        oldest_queue_select <= grant_queue_select;
        oldest_tag_select <= grant_tag_select;
      end
    end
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
        free_tags[q] <= (TW+1)'(step_count((PW+1)'(free_tags[q]), take && take_queue_select[q], fire_select[q]));
        for (int t = 0; t < RX_TAGS; t++) begin
          // a grant passed straight to the reader frees its slot in the same cycle
          if (fire_select[q] && allocate_select[q][t])
            slot_state[q][t] <= SLOT_WAIT;
          else if (take && take_select[q * RX_TAGS + t])
            slot_state[q][t] <= SLOT_FREE;
          else if (grant_good && grant_queue_select[q] && grant_tag_select[t])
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
    for (int t = 0; t < RX_TAGS; t++) begin
      check_other[t] <= slot[SLOT_WIDTH'(launch_queue) * SLOT_WIDTH'(RX_TAGS) + SLOT_WIDTH'(t)].position;
      check_live[t] <= slot_state[launch_queue][t] != SLOT_FREE;
    end
    check_other[RX_TAGS] <= next_position;
    check_live[RX_TAGS] <= next_valid && next_queue == launch_queue;
  end

  // Age is the distance from the release point, which lies at or before every live packet. Of
  // two positions on the same side of the release point the lower is older, and of two on
  // different sides the one at or above it, so no distance is worked out.
  always_comb begin
    logic own_above;
    own_above = check_position >= check_base;
    older = 1'b0;
    for (int i = 0; i <= RX_TAGS; i++) begin
      logic other_above;
      other_above = check_other[i] >= check_base;
      if (check_live[i] && ((other_above == own_above) ? check_other[i] < check_position : other_above))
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
        unrequested[q] <= step_count(unrequested[q], accept_valid && accept_queue == 4'(q), fire_select[q]);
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
      // both sums are ready before the late accept picks one
      logic [CREDIT_WIDTH-1:0] base;
      base = (flow_valid[1] && flow_vl[1] == 4'(v)) ? flow_fctbs[1] : abr[v];
      if (!rst_n || !link_open)
        abr[v] <= '0;
      else if (accept_valid && accept_queue == 4'(v))
        abr[v] <= base + CREDIT_WIDTH'(accept_len);
      else
        abr[v] <= base;
      abr_delayed[v] <= abr[v];
      // A pending change holds FCCL, but the partner holds no credit while the link is down, so
      // FCCL drops to zero then. The change can apply on an empty queue, and the PCS never sends
      // the old range's FCCL once the link is back.
      if (!rst_n)
        fccl[v] <= '0;
      else if (!region_pending[v])
        fccl[v] <= abr_delayed[v] + CREDIT_WIDTH'(admit_limit[v*8 +: 8]);
      else if (!pcs_link_up)
        fccl[v] <= '0;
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
    for (int q = 0; q < NQ; q++) begin
      if (rst_n)
        assert (unread_any[q] == (unread[q] != '0) && unread_more[q] == (unread[q] > (PW+1)'(1)))
          else $error("unread flags of queue %0d differ from the count", q);
    end
  end

endmodule
