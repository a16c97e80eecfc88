// Transmit VL arbiter

// The crossbar pushes descriptors into one queue per VL, and each cycle we grant at most one queue
// head by InfiniBand VL arbitration: VL15 first, then the high- and low-priority tables under the
// high-priority limit. Everything the grant cycle needs is registered ahead: per table entry the
// eligibility of its VL both if that VL is granted now and if not, with the grant selecting between
// them, and the weight, limit, pacing and outstanding checks as flags. The grant cycle then only
// selects, walks both tables in groups of eight entries, and picks the VL.

module swp_vl_arbiter
  import swp_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // descriptor push and queue credits
  input  logic                            xbar_txreq_valid,
  input  logic [VL_WIDTH-1:0]             xbar_txreq_vl,
  input  logic [PORT_WIDTH-1:0]           xbar_txreq_src,
  input  logic [LEN_WIDTH-1:0]            xbar_txreq_len,
  output logic [NUM_QUEUES-1:0]           xbar_txreq_credit,

  // grant
  output logic                            xbar_txgnt_valid,
  output logic [VL_WIDTH-1:0]             xbar_txgnt_vl,
  output logic [PORT_WIDTH-1:0]           xbar_txgnt_src,
  output logic [NUM_QUEUES-1:0]           grant_queue,
  output logic [LEN_WIDTH-1:0]            grant_len,

  // link credit and data path state
  input  logic [NUM_VLS*CREDIT_WIDTH-1:0] credit,
  input  logic                            pcs_tx_pause,
  input  logic                            block_received,

  // configuration
  input  logic [8:0]                      cfg_pace_rate,
  input  logic [7:0]                      cfg_hp_limit,
  input  logic [ARB_ENTRIES*4-1:0]        cfg_arb_high_vl,
  input  logic [ARB_ENTRIES*8-1:0]        cfg_arb_high_weight,
  input  logic [ARB_ENTRIES*4-1:0]        cfg_arb_low_vl,
  input  logic [ARB_ENTRIES*8-1:0]        cfg_arb_low_weight,
  input  logic                            link_open,
  input  logic                            init_busy,
  input  logic                            scan_en
);

  localparam int DEPTH = TX_QUEUE_DEPTH;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int NEED_WIDTH = LEN_WIDTH + 2;
  localparam int CODE_WIDTH = (NUM_VLS > 1) ? $clog2(NUM_VLS) : 1;
  localparam int TABLES = 2;
  localparam int HIGH = 0;
  localparam int LOW = 1;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = ARB_ENTRIES / GROUP_SIZE;
  localparam int REGIONS = 2;
  localparam int AFTER = 0;
  localparam int WHOLE = 1;
  localparam int SEGMENTS = REGIONS * GROUPS;
  localparam int REMAINING_WIDTH = 10;
  localparam int HIGH_COUNT_WIDTH = 14;
  localparam int TOKEN_WIDTH = 16;
  localparam int OUTSTANDING_WIDTH = 8;

  // Blocks granted but not yet received above which no new grant is made. It covers a crossbar round
  // trip (grant pins to first data block) of up to 14 cycles at one-block packets.
  localparam int OUTSTANDING_LIMIT = 16;

  // Token bucket in 1/256 block. The ceiling lets one block through after an idle period.
  localparam int FULL_RATE = 256;
  localparam int TOKEN_CEILING = 256;

  // descriptor input registers
  logic push_valid_q;
  logic [VL_WIDTH-1:0] push_vl_q;
  logic [PORT_WIDTH-1:0] push_src_q;
  logic [LEN_WIDTH-1:0] push_len_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      push_valid_q <= 1'b0;
    else
      push_valid_q <= xbar_txreq_valid && !init_busy;
  end

  always_ff @(posedge clk) begin
    push_vl_q <= xbar_txreq_vl;
    push_src_q <= xbar_txreq_src;
    push_len_q <= xbar_txreq_len;
  end

  // Crossbar init window, registered for the grant enable. Only the push filter above takes it
  // straight from the pins.
  logic init_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      init_busy_q <= 1'b1;
    else
      init_busy_q <= init_busy;
  end

  // pause input register
  logic pause_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pause_q <= 1'b1;
    else
      pause_q <= pcs_tx_pause;
  end

  // previous grant, which drives the pins
  logic grant_valid_q;
  logic [NUM_QUEUES-1:0] grant_queue_q;
  logic [LEN_WIDTH-1:0] grant_len_q;
  logic [TABLES-1:0] grant_table_q;
  logic grant_restart_q;

  // grant of this cycle
  logic grant_valid;
  logic [NUM_QUEUES-1:0] grant_onehot;
  logic [TABLES-1:0] grant_table;
  logic grant_restart;

  // descriptor queues, circular with read and write pointers
  logic [PORT_WIDTH-1:0] queue_src [NUM_QUEUES][DEPTH];
  logic [LEN_WIDTH-1:0] queue_len [NUM_QUEUES][DEPTH];
  logic [POINTER_WIDTH-1:0] read_pointer [NUM_QUEUES];
  logic [POINTER_WIDTH-1:0] write_pointer [NUM_QUEUES];
  logic [COUNT_WIDTH-1:0] queue_count [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] push;
  logic [NUM_QUEUES-1:0] pop;

  always_comb begin
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (queue == VL15_INDEX)
        push[queue] = push_valid_q && push_vl_q == 4'd15;
      else
        push[queue] = push_valid_q && push_vl_q == VL_WIDTH'(queue);
      if (queue_count[queue] == COUNT_WIDTH'(DEPTH))
        push[queue] = 1'b0;
    end
  end

  // one clock gate per entry, opened by its write
  for (genvar queue = 0; queue < NUM_QUEUES; queue++) begin : g_queue
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      logic write;
      logic entry_clk;

      assign write = push[queue] && write_pointer[queue] == POINTER_WIDTH'(slot);

      swp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      logic [PORT_WIDTH-1:0] src_q;
      logic [LEN_WIDTH-1:0] len_q;

      always_ff @(posedge entry_clk) begin
        src_q <= push_src_q;
        len_q <= push_len_q;
      end

      assign queue_src[queue][slot] = src_q;
      assign queue_len[queue][slot] = len_q;
    end
  end

  // The count after a push is formed ahead, so the pop, which comes late, only selects.
  logic [COUNT_WIDTH-1:0] count_pushed [NUM_QUEUES];
  logic [COUNT_WIDTH-1:0] count_pushed_popped [NUM_QUEUES];

  always_comb begin
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      count_pushed[queue] = queue_count[queue] + COUNT_WIDTH'(push[queue]);
      count_pushed_popped[queue] = count_pushed[queue] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (!rst_n) begin
        read_pointer[queue] <= '0;
        write_pointer[queue] <= '0;
        queue_count[queue] <= '0;
      end
      else begin
        if (pop[queue]) begin
          read_pointer[queue] <= read_pointer[queue] + 1'b1;
          queue_count[queue] <= count_pushed_popped[queue];
        end
        else begin
          queue_count[queue] <= count_pushed[queue];
        end
        if (push[queue])
          write_pointer[queue] <= write_pointer[queue] + 1'b1;
      end
    end
  end

  // queue heads and the entries behind them
  logic [PORT_WIDTH-1:0] head_src [NUM_QUEUES];
  logic [LEN_WIDTH-1:0] head_len [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] head_single;
  logic [LEN_WIDTH-1:0] extended_len [NUM_QUEUES][3];

  always_comb begin
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      head_src[queue] = queue_src[queue][read_pointer[queue]];
      head_len[queue] = queue_len[queue][read_pointer[queue]];
      head_single[queue] = head_len[queue] == LEN_WIDTH'(1);
      for (int position = 0; position < 3; position++) begin
        if (queue_count[queue] > COUNT_WIDTH'(position))
          extended_len[queue][position] = queue_len[queue][read_pointer[queue] + POINTER_WIDTH'(position)];
        else
          extended_len[queue][position] = push_len_q;
      end
    end
  end

  // Blocks that the credit check of the next cycle must find, if the queue is not granted then (stay)
  // and if it is (pop). The credit in use lags by one grant, so after a grant the sums also hold the
  // packet just granted. They are kept as registers, so the check itself is a short compare.
  logic [NEED_WIDTH-1:0] need_stay_q [NUM_VLS];
  logic [NEED_WIDTH-1:0] need_pop_q [NUM_VLS];
  logic [NEED_WIDTH-1:0] prefix_one [NUM_VLS];
  logic [NEED_WIDTH-1:0] prefix_two [NUM_VLS];
  logic [NEED_WIDTH-1:0] prefix_three [NUM_VLS];

  always_comb begin
    for (int vl = 0; vl < NUM_VLS; vl++) begin
      prefix_one[vl] = NEED_WIDTH'(extended_len[vl][0]);
      prefix_two[vl] = prefix_one[vl] + NEED_WIDTH'(extended_len[vl][1]);
      prefix_three[vl] = prefix_two[vl] + NEED_WIDTH'(extended_len[vl][2]);
    end
  end

  always_ff @(posedge clk) begin
    for (int vl = 0; vl < NUM_VLS; vl++) begin
      if (pop[vl]) begin
        need_stay_q[vl] <= prefix_two[vl];
        need_pop_q[vl] <= prefix_three[vl];
      end
      else begin
        need_stay_q[vl] <= prefix_one[vl];
        need_pop_q[vl] <= prefix_two[vl];
      end
    end
  end

  // Eligibility in the next cycle, for a queue not granted now (stay) and for one granted now (pop).
  // A descriptor pushed in this cycle counts from the cycle after.
  // Link rule: what is left after the packets, modulo 4096, must not exceed 2048. A partner with room
  // to spare advertises exactly 2048 ahead of our count, so that value must still admit a packet. As
  // the need is below 512, this is need <= credit <= need + 2048, which compares only the low bits.
  logic [NUM_QUEUES-1:0] eligible_stay_next;
  logic [NUM_QUEUES-1:0] eligible_pop_next;
  logic [NUM_QUEUES-1:0] eligible_stay_q;
  logic [NUM_QUEUES-1:0] eligible_pop_q;
  logic [CREDIT_WIDTH-1:0] credit_vl [NUM_VLS];

  function automatic logic credit_covers(logic [CREDIT_WIDTH-1:0] available, logic [NEED_WIDTH-1:0] need);
    logic enough;
    logic not_beyond;
    enough = available[CREDIT_WIDTH-1:NEED_WIDTH] != '0 || available[NEED_WIDTH-1:0] >= need;
    not_beyond = !available[CREDIT_WIDTH-1] || (available[CREDIT_WIDTH-2:NEED_WIDTH] == '0 && available[NEED_WIDTH-1:0] <= need);
    return enough && not_beyond;
  endfunction

  always_comb begin
    for (int vl = 0; vl < NUM_VLS; vl++) begin
      credit_vl[vl] = credit[vl * CREDIT_WIDTH +: CREDIT_WIDTH];
      eligible_stay_next[vl] = queue_count[vl] != '0 && credit_covers(credit_vl[vl], need_stay_q[vl]);
      eligible_pop_next[vl] = queue_count[vl] > COUNT_WIDTH'(1) && credit_covers(credit_vl[vl], need_pop_q[vl]);
    end
    eligible_stay_next[VL15_INDEX] = queue_count[VL15_INDEX] != '0;
    eligible_pop_next[VL15_INDEX] = queue_count[VL15_INDEX] > COUNT_WIDTH'(1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_stay_q <= '0;
      eligible_pop_q <= '0;
    end
    else begin
      eligible_stay_q <= eligible_stay_next;
      eligible_pop_q <= eligible_pop_next;
    end
  end

  // VL eligibility now
  logic [NUM_QUEUES-1:0] eligible;

  assign eligible = (grant_queue_q & eligible_pop_q) | (~grant_queue_q & eligible_stay_q);

  // Per table entry, its VL as a code, its weight and the same eligibility pair. A table write reaches
  // the codes, the weights and the pairs in the same cycle, so a move never takes half an entry. The
  // match bit says that the entry's VL is the one granted now, so the next cycle takes the pop case.
  logic [CODE_WIDTH-1:0] entry_code_next [TABLES][ARB_ENTRIES];
  logic [NUM_VLS-1:0] entry_decoded_next [TABLES][ARB_ENTRIES];
  logic [TABLES-1:0] entry_enabled_next [ARB_ENTRIES];
  logic [WEIGHT_WIDTH-1:0] entry_weight_next [TABLES][ARB_ENTRIES];
  logic [CODE_WIDTH-1:0] entry_code_q [TABLES][ARB_ENTRIES];
  logic [WEIGHT_WIDTH-1:0] entry_weight_q [TABLES][ARB_ENTRIES];
  logic [ARB_ENTRIES-1:0] entry_stay_q [TABLES];
  logic [ARB_ENTRIES-1:0] entry_pop_q [TABLES];
  logic [ARB_ENTRIES-1:0] entry_match_q [TABLES];
  logic [ARB_ENTRIES-1:0] entry_stay_next [TABLES];
  logic [ARB_ENTRIES-1:0] entry_pop_next [TABLES];
  logic [ARB_ENTRIES-1:0] entry_match_next [TABLES];

  always_comb begin
    for (int entry = 0; entry < ARB_ENTRIES; entry++) begin
      entry_weight_next[HIGH][entry] = cfg_arb_high_weight[entry * WEIGHT_WIDTH +: WEIGHT_WIDTH];
      entry_weight_next[LOW][entry] = cfg_arb_low_weight[entry * WEIGHT_WIDTH +: WEIGHT_WIDTH];
    end
  end

  always_comb begin
    for (int entry = 0; entry < ARB_ENTRIES; entry++) begin
      logic [3:0] field [TABLES];
      field[HIGH] = cfg_arb_high_vl[entry * 4 +: 4];
      field[LOW] = cfg_arb_low_vl[entry * 4 +: 4];
      for (int table_index = 0; table_index < TABLES; table_index++) begin
        entry_code_next[table_index][entry] = CODE_WIDTH'(field[table_index]);
        entry_enabled_next[entry][table_index] = field[table_index] < 4'(NUM_VLS) && entry_weight_next[table_index][entry] != '0;
        for (int vl = 0; vl < NUM_VLS; vl++)
          entry_decoded_next[table_index][entry][vl] = entry_enabled_next[entry][table_index] && field[table_index] == 4'(vl);
        entry_stay_next[table_index][entry] = |(entry_decoded_next[table_index][entry] & eligible_stay_next[NUM_VLS-1:0]);
        entry_pop_next[table_index][entry] = |(entry_decoded_next[table_index][entry] & eligible_pop_next[NUM_VLS-1:0]);
      end
    end
  end

  always_comb begin
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      for (int entry = 0; entry < ARB_ENTRIES; entry++)
        entry_match_next[table_index][entry] = |(entry_decoded_next[table_index][entry] & grant_onehot[NUM_VLS-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      if (!rst_n) begin
        entry_stay_q[table_index] <= '0;
        entry_pop_q[table_index] <= '0;
        entry_match_q[table_index] <= '0;
      end
      else begin
        entry_stay_q[table_index] <= entry_stay_next[table_index];
        entry_pop_q[table_index] <= entry_pop_next[table_index];
        entry_match_q[table_index] <= entry_match_next[table_index];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      for (int entry = 0; entry < ARB_ENTRIES; entry++) begin
        entry_code_q[table_index][entry] <= entry_code_next[table_index][entry];
        entry_weight_q[table_index][entry] <= entry_weight_next[table_index][entry];
      end
    end
  end

  // Grant gates as flags for the next cycle. Pacing and the outstanding-block count still lack the
  // previous grant, so it is taken off in the counts here. A grant of two or more blocks always leaves
  // the token count negative for the next cycle, so the other flags need only be exact after a grant
  // of one block.
  logic signed [TOKEN_WIDTH-1:0] tokens_q;
  logic signed [TOKEN_WIDTH-1:0] tokens_now;
  logic signed [TOKEN_WIDTH-1:0] tokens_next;
  logic [8:0] pace_rate;
  logic [OUTSTANDING_WIDTH-1:0] outstanding_q;
  logic [OUTSTANDING_WIDTH-1:0] outstanding_now;
  logic [OUTSTANDING_WIDTH-1:0] outstanding_next;
  logic [LEN_WIDTH-1:0] previous_len;
  logic [NUM_QUEUES-1:0] single_full;
  logic tokens_ready_q;
  logic outstanding_ready_q;
  logic grant_enable;

  assign previous_len = grant_valid_q ? grant_len_q : '0;
  assign pace_rate = (cfg_pace_rate > 9'(FULL_RATE)) ? 9'(FULL_RATE) : cfg_pace_rate;
  assign tokens_now = tokens_q - TOKEN_WIDTH'({previous_len, 8'h00});
  assign outstanding_now = outstanding_q + OUTSTANDING_WIDTH'(previous_len);
  assign outstanding_next = outstanding_now - OUTSTANDING_WIDTH'(block_received);
  assign single_full = head_single & {NUM_QUEUES{tokens_next == TOKEN_WIDTH'(TOKEN_CEILING)}};

  always_comb begin
    tokens_next = tokens_now + TOKEN_WIDTH'(pace_rate);
    if (tokens_next > TOKEN_WIDTH'(TOKEN_CEILING))
      tokens_next = TOKEN_WIDTH'(TOKEN_CEILING);
  end

  assign grant_enable = link_open && !init_busy_q && !pause_q && tokens_ready_q && outstanding_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens_q <= TOKEN_WIDTH'(TOKEN_CEILING);
      outstanding_q <= '0;
      tokens_ready_q <= 1'b1;
      outstanding_ready_q <= 1'b1;
    end
    else begin
      tokens_q <= tokens_next;
      outstanding_q <= outstanding_next;
      tokens_ready_q <= (|(grant_onehot & single_full)) || (!grant_valid && !tokens_next[TOKEN_WIDTH-1]);
      if (grant_valid)
        outstanding_ready_q <= outstanding_next < OUTSTANDING_WIDTH'(OUTSTANDING_LIMIT);
      else
        outstanding_ready_q <= outstanding_next <= OUTSTANDING_WIDTH'(OUTSTANDING_LIMIT);
    end
  end

  // High-priority limit in 64-byte blocks sent from the high table since the low table last had its
  // turn. A limit of 0 lets one packet through, and 255 means no limit.
  logic [HIGH_COUNT_WIDTH-1:0] high_count_q;
  logic [HIGH_COUNT_WIDTH-1:0] high_count_now;
  logic [HIGH_COUNT_WIDTH:0] high_count_sum;
  logic [HIGH_COUNT_WIDTH-1:0] high_count_single;
  logic high_allowed_q;
  logic high_allowed_stay;
  logic high_allowed_single;

  always_comb begin
    high_count_sum = {1'b0, high_count_q} + (HIGH_COUNT_WIDTH + 1)'(previous_len);
    if (grant_restart_q)
      high_count_sum = (HIGH_COUNT_WIDTH + 1)'(previous_len);
    high_count_now = high_count_q;
    if (grant_valid_q && grant_table_q[LOW])
      high_count_now = '0;
    else if (grant_valid_q && grant_table_q[HIGH])
      high_count_now = high_count_sum[HIGH_COUNT_WIDTH] ? '1 : high_count_sum[HIGH_COUNT_WIDTH-1:0];
    high_count_single = (high_count_now == '1) ? high_count_now : high_count_now + 1'b1;
  end

  assign high_allowed_stay = cfg_hp_limit == 8'd255 || high_count_now == '0
                             || high_count_now < {cfg_hp_limit, 6'd0};
  assign high_allowed_single = cfg_hp_limit == 8'd255 || high_count_single < {cfg_hp_limit, 6'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      high_count_q <= '0;
      high_allowed_q <= 1'b1;
    end
    else begin
      high_count_q <= high_count_now;
      if (grant_table[LOW])
        high_allowed_q <= 1'b1;
      else if (grant_restart)
        high_allowed_q <= cfg_hp_limit != 8'd0;
      else if (grant_table[HIGH])
        high_allowed_q <= high_allowed_single;
      else
        high_allowed_q <= high_allowed_stay;
    end
  end

  // Table walk. A table stays on its current VL while that VL is eligible and weight is left, else it
  // moves to the first eligible entry after the current one, wrapping around. The current entry is
  // kept as the mask of entries after it, so the search needs no comparator.
  logic [ARB_ENTRIES-1:0] after_q [TABLES];
  logic [NUM_VLS-1:0] current_vl_q [TABLES];
  logic signed [REMAINING_WIDTH-1:0] remaining_q [TABLES];
  logic signed [REMAINING_WIDTH-1:0] remaining_now [TABLES];
  logic [TABLES-1:0] weight_left_q;
  logic [TABLES-1:0] stay;
  logic [ARB_ENTRIES-1:0] available [TABLES];
  logic [ARB_ENTRIES-1:0] request [TABLES][REGIONS];
  logic [ARB_ENTRIES-1:0] first [TABLES][REGIONS];
  logic [ARB_ENTRIES-1:0] lower [TABLES][REGIONS];
  logic [SEGMENTS-1:0] segment_any [TABLES];
  logic [SEGMENTS-1:0] segment_select [TABLES];
  logic [NUM_VLS-1:0] segment_vl [TABLES][SEGMENTS];
  logic [ARB_ENTRIES-1:0] winner_entry [TABLES];
  logic [NUM_VLS-1:0] winner_vl [TABLES];
  logic [ARB_ENTRIES-1:0] winner_after [TABLES];
  logic [WEIGHT_WIDTH-1:0] winner_weight [TABLES];
  logic [TABLES-1:0] winner_weight_left;
  logic [TABLES-1:0] table_any;
  logic [TABLES-1:0] table_valid;
  logic [NUM_VLS-1:0] table_vl [TABLES];

  always_comb begin
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      remaining_now[table_index] = remaining_q[table_index];
      if (grant_valid_q && grant_table_q[table_index])
        remaining_now[table_index] = remaining_q[table_index] - REMAINING_WIDTH'(grant_len_q);
      stay[table_index] = |(current_vl_q[table_index] & eligible[NUM_VLS-1:0]) && weight_left_q[table_index];

      // entries whose VL is eligible now, in the region after the current entry and in the whole table
      available[table_index] = (entry_match_q[table_index] & entry_pop_q[table_index])
                               | (~entry_match_q[table_index] & entry_stay_q[table_index]);
      request[table_index][AFTER] = available[table_index] & after_q[table_index];
      request[table_index][WHOLE] = available[table_index];

      // first request within each group of eight, whether any lies below each entry, and its VL
      for (int region = 0; region < REGIONS; region++) begin
        logic below;
        below = 1'b0;
        for (int entry = 0; entry < ARB_ENTRIES; entry++) begin
          if (entry % GROUP_SIZE == 0)
            below = 1'b0;
          first[table_index][region][entry] = request[table_index][region][entry] && !below;
          lower[table_index][region][entry] = below;
          below = below || request[table_index][region][entry];
          if (entry % GROUP_SIZE == GROUP_SIZE - 1)
            segment_any[table_index][region * GROUPS + entry / GROUP_SIZE] = below;
        end
      end

      for (int segment = 0; segment < SEGMENTS; segment++)
        segment_vl[table_index][segment] = '0;
      for (int region = 0; region < REGIONS; region++) begin
        for (int entry = 0; entry < ARB_ENTRIES; entry++) begin
          for (int vl = 0; vl < NUM_VLS; vl++) begin
            if (first[table_index][region][entry] && entry_code_q[table_index][entry] == CODE_WIDTH'(vl))
              segment_vl[table_index][region * GROUPS + entry / GROUP_SIZE][vl] = 1'b1;
          end
        end
      end

      // first group with a request, after-region groups ahead of the whole-table ones
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        segment_select[table_index][segment] = segment_any[table_index][segment];
        for (int earlier = 0; earlier < segment; earlier++) begin
          if (segment_any[table_index][earlier])
            segment_select[table_index][segment] = 1'b0;
        end
      end

      winner_vl[table_index] = '0;
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        if (segment_select[table_index][segment])
          winner_vl[table_index] = winner_vl[table_index] | segment_vl[table_index][segment];
      end

      for (int entry = 0; entry < ARB_ENTRIES; entry++) begin
        winner_entry[table_index][entry] =
          (segment_select[table_index][AFTER * GROUPS + entry / GROUP_SIZE] && first[table_index][AFTER][entry])
          || (segment_select[table_index][WHOLE * GROUPS + entry / GROUP_SIZE] && first[table_index][WHOLE][entry]);
      end

      // mask of the entries after the winner
      for (int entry = 0; entry < ARB_ENTRIES; entry++) begin
        logic below_after;
        logic below_whole;
        below_after = lower[table_index][AFTER][entry];
        below_whole = lower[table_index][WHOLE][entry];
        for (int group = 0; group < entry / GROUP_SIZE; group++) begin
          below_after = below_after || segment_any[table_index][AFTER * GROUPS + group];
          below_whole = below_whole || segment_any[table_index][WHOLE * GROUPS + group];
        end
        winner_after[table_index][entry] = (segment_any[table_index][GROUPS-1:0] != '0) ? below_after : below_whole;
      end

      winner_weight[table_index] = '0;
      for (int entry = 0; entry < ARB_ENTRIES; entry++) begin
        if (winner_entry[table_index][entry])
          winner_weight[table_index] = winner_weight[table_index] | entry_weight_q[table_index][entry];
      end
      winner_weight_left[table_index] = winner_weight[table_index] > WEIGHT_WIDTH'(1);

      table_any[table_index] = segment_any[table_index][SEGMENTS-1:GROUPS] != '0;
      table_valid[table_index] = stay[table_index] || table_any[table_index];
      table_vl[table_index] = stay[table_index] ? current_vl_q[table_index] : winner_vl[table_index];
    end
  end

  // choice between VL15 and the tables
  logic pick_high;
  logic pick_low;

  always_comb begin
    pick_high = table_valid[HIGH] && (high_allowed_q || !table_valid[LOW]);
    pick_low = table_valid[LOW] && !pick_high;
    grant_valid = grant_enable && (eligible[VL15_INDEX] || table_valid != '0);
    grant_table = '0;
    grant_onehot = '0;
    grant_restart = 1'b0;
    if (grant_enable && eligible[VL15_INDEX]) begin
      grant_onehot[VL15_INDEX] = 1'b1;
    end
    else if (grant_enable) begin
      grant_table[HIGH] = pick_high;
      grant_table[LOW] = pick_low;
      grant_restart = pick_high && !high_allowed_q;
      grant_onehot[NUM_VLS-1:0] = ({NUM_VLS{pick_high}} & table_vl[HIGH]) | ({NUM_VLS{pick_low}} & table_vl[LOW]);
    end
  end

  assign pop = grant_onehot;

  // table state
  always_ff @(posedge clk) begin
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      if (!rst_n) begin
        after_q[table_index] <= '0;
        current_vl_q[table_index] <= '0;
        remaining_q[table_index] <= '0;
        weight_left_q[table_index] <= 1'b0;
      end
      else if (grant_table[table_index]) begin
        current_vl_q[table_index] <= table_vl[table_index];
        if (stay[table_index]) begin
          remaining_q[table_index] <= remaining_now[table_index];
          weight_left_q[table_index] <= remaining_now[table_index] > REMAINING_WIDTH'(1);
        end
        else begin
          after_q[table_index] <= winner_after[table_index];
          remaining_q[table_index] <= REMAINING_WIDTH'(winner_weight[table_index]);
          weight_left_q[table_index] <= winner_weight_left[table_index];
        end
      end
      else begin
        remaining_q[table_index] <= remaining_now[table_index];
        weight_left_q[table_index] <= remaining_now[table_index] > 0;
      end
    end
  end

  // grant registers
  logic [PORT_WIDTH-1:0] grant_src;
  logic [LEN_WIDTH-1:0] grant_length;
  logic [VL_WIDTH-1:0] grant_vl;

  always_comb begin
    grant_src = '0;
    grant_length = '0;
    grant_vl = '0;
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (grant_onehot[queue]) begin
        grant_src = grant_src | head_src[queue];
        grant_length = grant_length | head_len[queue];
        grant_vl = grant_vl | ((queue == VL15_INDEX) ? 4'd15 : VL_WIDTH'(queue));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= 1'b0;
      grant_queue_q <= '0;
      grant_table_q <= '0;
      xbar_txreq_credit <= '0;
    end
    else begin
      grant_valid_q <= grant_valid;
      grant_queue_q <= grant_onehot;
      grant_table_q <= grant_table;
      xbar_txreq_credit <= grant_onehot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_txgnt_vl <= '0;
      xbar_txgnt_src <= '0;
    end
    else begin
      xbar_txgnt_vl <= grant_vl;
      xbar_txgnt_src <= grant_src;
    end
  end

  always_ff @(posedge clk) begin
    grant_len_q <= grant_length;
    grant_restart_q <= grant_restart;
  end

  assign xbar_txgnt_valid = grant_valid_q;
  assign grant_queue = grant_queue_q;
  assign grant_len = grant_len_q;

endmodule
