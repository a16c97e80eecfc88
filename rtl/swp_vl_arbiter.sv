// Transmit VL arbiter

// The crossbar pushes descriptors into one queue per VL, and each cycle we grant at most one queue
// head by InfiniBand VL arbitration: VL15 first, then the high- and low-priority tables under the
// high-priority limit. Eligibility for the next cycle is computed ahead for both cases, the VL granted
// in this cycle or not, so the grant cycle only selects between the two and walks the tables. The
// credit, weight, pacing and outstanding-block counts take a grant's length one cycle late, and the
// checks of the grant cycle subtract the previous grant where it applies.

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
  input  logic [NUM_VLS*CREDIT_WIDTH-1:0] credit_next,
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
  localparam int TABLES = 2;
  localparam int HIGH = 0;
  localparam int LOW = 1;
  localparam int REMAINING_WIDTH = 10;
  localparam int HIGH_COUNT_WIDTH = 14;
  localparam int TOKEN_WIDTH = 16;
  localparam int OUTSTANDING_WIDTH = 8;
  localparam logic [CREDIT_WIDTH-1:0] CREDIT_HALF = 12'h800;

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

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      if (!rst_n) begin
        read_pointer[queue] <= '0;
        write_pointer[queue] <= '0;
        queue_count[queue] <= '0;
      end
      else begin
        if (pop[queue])
          read_pointer[queue] <= read_pointer[queue] + 1'b1;
        if (push[queue])
          write_pointer[queue] <= write_pointer[queue] + 1'b1;
        queue_count[queue] <= queue_count[queue] + COUNT_WIDTH'(push[queue]) - COUNT_WIDTH'(pop[queue]);
      end
    end
  end

  // queue heads and the entries behind them
  logic [PORT_WIDTH-1:0] head_src [NUM_QUEUES];
  logic [LEN_WIDTH-1:0] head_len [NUM_QUEUES];
  logic [LEN_WIDTH-1:0] second_len [NUM_QUEUES];

  always_comb begin
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      head_src[queue] = queue_src[queue][read_pointer[queue]];
      head_len[queue] = queue_len[queue][read_pointer[queue]];
      second_len[queue] = queue_len[queue][read_pointer[queue] + 1'b1];
    end
  end

  // Eligibility in the next cycle, for a queue not granted now (stay) and for one granted now (pop).
  // The credit of the next cycle still holds the grant made now, so the pop case asks for the length
  // of the head granted now plus that of the next head.
  logic [NUM_QUEUES-1:0] eligible_stay_next;
  logic [NUM_QUEUES-1:0] eligible_pop_next;
  logic [NUM_QUEUES-1:0] eligible_stay_q;
  logic [NUM_QUEUES-1:0] eligible_pop_q;
  logic [LEN_WIDTH:0] need_stay [NUM_QUEUES];
  logic [LEN_WIDTH:0] need_pop [NUM_QUEUES];
  logic [NUM_QUEUES-1:0] present_stay;
  logic [NUM_QUEUES-1:0] present_pop;
  logic [CREDIT_WIDTH-1:0] credit [NUM_VLS];

  always_comb begin
    for (int queue = 0; queue < NUM_QUEUES; queue++) begin
      present_stay[queue] = queue_count[queue] != '0 || push[queue];
      present_pop[queue] = queue_count[queue] > COUNT_WIDTH'(1) || (queue_count[queue] == COUNT_WIDTH'(1) && push[queue]);
      need_stay[queue] = (queue_count[queue] != '0) ? {1'b0, head_len[queue]} : {1'b0, push_len_q};
      need_pop[queue] = {1'b0, head_len[queue]} + ((queue_count[queue] > COUNT_WIDTH'(1)) ? {1'b0, second_len[queue]} : {1'b0, push_len_q});
    end
  end

  // Link rule: what is left after the packet, modulo 4096, must not exceed 2048. A partner with room to
  // spare advertises exactly 2048 ahead of our count, so that value must still admit a packet.
  logic [CREDIT_WIDTH-1:0] left_stay [NUM_VLS];
  logic [CREDIT_WIDTH-1:0] left_pop [NUM_VLS];

  always_comb begin
    for (int vl = 0; vl < NUM_VLS; vl++) begin
      credit[vl] = credit_next[vl * CREDIT_WIDTH +: CREDIT_WIDTH];
      left_stay[vl] = credit[vl] - CREDIT_WIDTH'(need_stay[vl]);
      left_pop[vl] = credit[vl] - CREDIT_WIDTH'(need_pop[vl]);
      eligible_stay_next[vl] = present_stay[vl] && (!left_stay[vl][CREDIT_WIDTH-1] || left_stay[vl] == CREDIT_HALF);
      eligible_pop_next[vl] = present_pop[vl] && (!left_pop[vl][CREDIT_WIDTH-1] || left_pop[vl] == CREDIT_HALF);
    end
    eligible_stay_next[VL15_INDEX] = present_stay[VL15_INDEX];
    eligible_pop_next[VL15_INDEX] = present_pop[VL15_INDEX];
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

  // eligibility now
  logic [NUM_QUEUES-1:0] eligible;
  logic [NUM_VLS-1:0] vl_eligible;

  assign eligible = (grant_queue_q & eligible_pop_q) | (~grant_queue_q & eligible_stay_q);
  assign vl_eligible = eligible[NUM_VLS-1:0];

  // Grant gates that do not depend on the queue chosen. Pacing and the outstanding-block count still
  // lack the previous grant, so it is taken off here.
  logic signed [TOKEN_WIDTH-1:0] tokens_q;
  logic signed [TOKEN_WIDTH-1:0] tokens_now;
  logic signed [TOKEN_WIDTH-1:0] tokens_next;
  logic [8:0] pace_rate;
  logic [OUTSTANDING_WIDTH-1:0] outstanding_q;
  logic [OUTSTANDING_WIDTH-1:0] outstanding_now;
  logic [LEN_WIDTH-1:0] previous_len;
  logic grant_enable;

  assign previous_len = grant_valid_q ? grant_len_q : '0;
  assign pace_rate = (cfg_pace_rate > 9'(FULL_RATE)) ? 9'(FULL_RATE) : cfg_pace_rate;
  assign tokens_now = tokens_q - TOKEN_WIDTH'({previous_len, 8'h00});
  assign outstanding_now = outstanding_q + OUTSTANDING_WIDTH'(previous_len);

  always_comb begin
    tokens_next = tokens_now + TOKEN_WIDTH'(pace_rate);
    if (tokens_next > TOKEN_WIDTH'(TOKEN_CEILING))
      tokens_next = TOKEN_WIDTH'(TOKEN_CEILING);
  end

  assign grant_enable = link_open && !init_busy && !pause_q && !tokens_now[TOKEN_WIDTH-1]
                        && outstanding_now <= OUTSTANDING_WIDTH'(OUTSTANDING_LIMIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens_q <= TOKEN_WIDTH'(TOKEN_CEILING);
      outstanding_q <= '0;
    end
    else begin
      tokens_q <= tokens_next;
      outstanding_q <= outstanding_now - OUTSTANDING_WIDTH'(block_received);
    end
  end

  // High-priority limit in 64-byte blocks sent from the high table since the low table last had its
  // turn. A limit of 0 lets one packet through, and 255 means no limit.
  logic [HIGH_COUNT_WIDTH-1:0] high_count_q;
  logic [HIGH_COUNT_WIDTH-1:0] high_count_now;
  logic [HIGH_COUNT_WIDTH:0] high_count_sum;
  logic high_allowed;

  always_comb begin
    high_count_sum = {1'b0, high_count_q} + (HIGH_COUNT_WIDTH + 1)'(previous_len);
    if (grant_restart_q)
      high_count_sum = (HIGH_COUNT_WIDTH + 1)'(previous_len);
    high_count_now = high_count_q;
    if (grant_valid_q && grant_table_q[LOW])
      high_count_now = '0;
    else if (grant_valid_q && grant_table_q[HIGH])
      high_count_now = high_count_sum[HIGH_COUNT_WIDTH] ? '1 : high_count_sum[HIGH_COUNT_WIDTH-1:0];
  end

  assign high_allowed = cfg_hp_limit == 8'd255 || high_count_now == '0
                        || high_count_now < {cfg_hp_limit, 6'd0};

  always_ff @(posedge clk) begin
    if (!rst_n)
      high_count_q <= '0;
    else
      high_count_q <= high_count_now;
  end

  // Table entries usable at all, with their VL decoded. The decoded copy is registered here because
  // the configuration registers sit at the far end of the tile and the entry masks start the grant
  // path; a table write takes effect one cycle later.
  logic [NUM_VLS-1:0] entry_vl_next [TABLES][ARB_ENTRIES];
  logic [NUM_VLS-1:0] entry_vl [TABLES][ARB_ENTRIES];
  logic [WEIGHT_WIDTH-1:0] entry_weight [TABLES][ARB_ENTRIES];

  always_comb begin
    for (int entry = 0; entry < ARB_ENTRIES; entry++) begin
      entry_weight[HIGH][entry] = cfg_arb_high_weight[entry * WEIGHT_WIDTH +: WEIGHT_WIDTH];
      entry_weight[LOW][entry] = cfg_arb_low_weight[entry * WEIGHT_WIDTH +: WEIGHT_WIDTH];
      for (int vl = 0; vl < NUM_VLS; vl++) begin
        entry_vl_next[HIGH][entry][vl] = cfg_arb_high_vl[entry * 4 +: 4] == 4'(vl) && entry_weight[HIGH][entry] != '0;
        entry_vl_next[LOW][entry][vl] = cfg_arb_low_vl[entry * 4 +: 4] == 4'(vl) && entry_weight[LOW][entry] != '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      for (int entry = 0; entry < ARB_ENTRIES; entry++) begin
        if (!rst_n)
          entry_vl[table_index][entry] <= '0;
        else
          entry_vl[table_index][entry] <= entry_vl_next[table_index][entry];
      end
    end
  end

  // bit e set when any bit below e is set, as a log-depth prefix OR
  function automatic logic [ARB_ENTRIES-1:0] lower_any(logic [ARB_ENTRIES-1:0] request);
    logic [ARB_ENTRIES-1:0] prefix;
    prefix = request;
    for (int span = 1; span < ARB_ENTRIES; span = span * 2)
      prefix = prefix | (prefix << span);
    return {prefix[ARB_ENTRIES-2:0], 1'b0};
  endfunction

  // Table walk. A table stays on its current entry while that VL is eligible and weight is left,
  // else it moves to the first eligible entry after it, wrapping around.
  logic [ARB_INDEX_WIDTH-1:0] current_q [TABLES];
  logic [NUM_VLS-1:0] current_vl_q [TABLES];
  logic signed [REMAINING_WIDTH-1:0] remaining_q [TABLES];
  logic signed [REMAINING_WIDTH-1:0] remaining_now [TABLES];
  logic [TABLES-1:0] stay;
  logic [ARB_ENTRIES-1:0] available [TABLES];
  logic [ARB_ENTRIES-1:0] after_current [TABLES];
  logic [ARB_ENTRIES-1:0] available_after [TABLES];
  logic [ARB_ENTRIES-1:0] first_after [TABLES];
  logic [ARB_ENTRIES-1:0] first_any [TABLES];
  logic [ARB_ENTRIES-1:0] winner_entry [TABLES];
  logic [NUM_VLS-1:0] winner_vl [TABLES];
  logic [TABLES-1:0] table_valid;
  logic [NUM_VLS-1:0] table_vl [TABLES];
  logic [ARB_INDEX_WIDTH-1:0] winner_index [TABLES];
  logic [WEIGHT_WIDTH-1:0] winner_weight [TABLES];

  always_comb begin
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      remaining_now[table_index] = remaining_q[table_index];
      if (grant_valid_q && grant_table_q[table_index])
        remaining_now[table_index] = remaining_q[table_index] - REMAINING_WIDTH'(grant_len_q);
      stay[table_index] = |(current_vl_q[table_index] & vl_eligible) && remaining_now[table_index] > 0;

      for (int entry = 0; entry < ARB_ENTRIES; entry++) begin
        available[table_index][entry] = |(entry_vl[table_index][entry] & vl_eligible);
        after_current[table_index][entry] = ARB_INDEX_WIDTH'(entry) > current_q[table_index];
      end
      available_after[table_index] = available[table_index] & after_current[table_index];
      first_after[table_index] = available_after[table_index] & ~lower_any(available_after[table_index]);
      first_any[table_index] = available[table_index] & ~lower_any(available[table_index]);
      winner_entry[table_index] = (available_after[table_index] != '0) ? first_after[table_index] : first_any[table_index];

      winner_vl[table_index] = '0;
      winner_index[table_index] = '0;
      winner_weight[table_index] = '0;
      for (int entry = 0; entry < ARB_ENTRIES; entry++) begin
        if (winner_entry[table_index][entry]) begin
          winner_vl[table_index] = winner_vl[table_index] | entry_vl[table_index][entry];
          winner_index[table_index] = winner_index[table_index] | ARB_INDEX_WIDTH'(entry);
          winner_weight[table_index] = winner_weight[table_index] | entry_weight[table_index][entry];
        end
      end

      table_valid[table_index] = stay[table_index] || available[table_index] != '0;
      table_vl[table_index] = stay[table_index] ? current_vl_q[table_index] : winner_vl[table_index];
    end
  end

  // choice between VL15 and the tables
  logic grant_valid;
  logic [NUM_QUEUES-1:0] grant_onehot;
  logic [TABLES-1:0] grant_table;
  logic grant_restart;

  always_comb begin
    grant_table = '0;
    grant_restart = 1'b0;
    grant_onehot = '0;
    if (eligible[VL15_INDEX]) begin
      grant_onehot[VL15_INDEX] = 1'b1;
    end
    else if (table_valid[HIGH] && (high_allowed || !table_valid[LOW])) begin
      grant_table[HIGH] = 1'b1;
      grant_restart = !high_allowed;
      grant_onehot[NUM_VLS-1:0] = table_vl[HIGH];
    end
    else if (table_valid[LOW]) begin
      grant_table[LOW] = 1'b1;
      grant_onehot[NUM_VLS-1:0] = table_vl[LOW];
    end
    if (!grant_enable) begin
      grant_table = '0;
      grant_onehot = '0;
    end
    grant_valid = grant_onehot != '0;
  end

  assign pop = grant_onehot;

  // table state
  always_ff @(posedge clk) begin
    for (int table_index = 0; table_index < TABLES; table_index++) begin
      if (!rst_n) begin
        current_q[table_index] <= '1;
        current_vl_q[table_index] <= '0;
        remaining_q[table_index] <= '0;
      end
      else if (grant_table[table_index]) begin
        current_vl_q[table_index] <= table_vl[table_index];
        if (stay[table_index]) begin
          remaining_q[table_index] <= remaining_now[table_index];
        end
        else begin
          current_q[table_index] <= winner_index[table_index];
          remaining_q[table_index] <= REMAINING_WIDTH'(winner_weight[table_index]);
        end
      end
      else begin
        remaining_q[table_index] <= remaining_now[table_index];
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
