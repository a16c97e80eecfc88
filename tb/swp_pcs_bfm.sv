// Link partner and PCS model for the swp_port testbench

module swp_pcs_bfm
  import swp_pkg::*;
  import swp_ref_pkg::*;
(
  input  logic                            clk,

  output logic                            pcs_rx_valid,
  output logic [BLOCK_BITS-1:0]           pcs_rx_data,
  output logic                            pcs_rx_sop,
  output logic                            pcs_rx_eop,
  output logic [BYTES_WIDTH-1:0]          pcs_rx_bytes,
  output logic                            pcs_rx_err,

  input  logic                            pcs_tx_valid,
  input  logic [BLOCK_BITS-1:0]           pcs_tx_data,
  input  logic                            pcs_tx_sop,
  input  logic                            pcs_tx_eop,
  input  logic [BYTES_WIDTH-1:0]          pcs_tx_bytes,
  input  logic                            pcs_tx_bad,
  output logic                            pcs_tx_pause,

  output logic                            pcs_fc_rx_valid,
  output logic [VL_WIDTH-1:0]             pcs_fc_rx_vl,
  output logic [CREDIT_WIDTH-1:0]         pcs_fc_rx_fctbs,
  output logic [CREDIT_WIDTH-1:0]         pcs_fc_rx_fccl,
  input  logic [NUM_VLS*CREDIT_WIDTH-1:0] pcs_fc_tx_fctbs,
  input  logic [NUM_VLS*CREDIT_WIDTH-1:0] pcs_fc_tx_fccl,
  output logic                            pcs_link_up,
  input  logic                            pcs_link_retrain
);

  localparam int TRAIN_CYCLES = 24;
  localparam int SETTLE_CYCLES = 8;

  // partner transmitter, toward the tile
  swp_packet current;
  int block_index;
  int gap_count;
  logic [11:0] partner_fctbs[NUM_VLS];
  logic [11:0] known_fccl[NUM_VLS];
  bit known_fccl_valid[NUM_VLS];
  int fc_vl;
  longint last_fc;
  int stall_count;

  // forced flow-control updates: VL, limit and earliest edge
  int fc_cmd_vl[$];
  logic [11:0] fc_cmd_fccl[$];
  longint fc_cmd_edge[$];
  bit fc_cmd_force[$];

  // partner receiver, from the tile
  logic [11:0] partner_abr[NUM_VLS];
  int occupancy[NUM_VLS];
  int peak_occupancy[NUM_VLS];
  swp_packet tx_current;
  int tx_index;
  longint last_tx_fc;
  int drain_vl;

  // pause and its drain bound
  longint pause_start;
  int pause_blocks;
  int pause_timer;

  // link
  int train_count;
  int retrain_seen_count;

  initial begin
    pcs_rx_valid = 0;
    pcs_rx_data = '0;
    pcs_rx_sop = 0;
    pcs_rx_eop = 0;
    pcs_rx_bytes = '0;
    pcs_rx_err = 0;
    pcs_tx_pause = 0;
    pcs_fc_rx_valid = 0;
    pcs_fc_rx_vl = '0;
    pcs_fc_rx_fctbs = '0;
    pcs_fc_rx_fccl = '0;
    pcs_link_up = 0;
    current = null;
    tx_current = null;
    block_index = 0;
    gap_count = 0;
    fc_vl = 0;
    last_fc = 0;
    last_tx_fc = 0;
    drain_vl = 0;
    pause_start = -1;
    pause_blocks = 0;
    pause_timer = 0;
    train_count = 0;
    stall_count = 0;
    for (int v = 0; v < NUM_VLS; v++) begin
      partner_capacity[v] = 256;
      peak_occupancy[v] = 0;
    end
    partner_reset();
  end

  function automatic void partner_reset();
    create_queues();
    for (int v = 0; v < NUM_VLS; v++) begin
      partner_fctbs[v] = '0;
      known_fccl[v] = '0;
      known_fccl_valid[v] = 0;
      partner_abr[v] = '0;
      occupancy[v] = 0;
    end
    clear_partner_credits();
  endfunction

  function automatic logic [11:0] partner_fccl(int v);
    int free_blocks = partner_capacity[v] - occupancy[v];
    if (partner_manual_fccl || manual_fccl_on[v])
      return manual_fccl[v];
    if (free_blocks > 2048)
      free_blocks = 2048;
    if (free_blocks < 0)
      free_blocks = 0;
    return partner_abr[v] + 12'(free_blocks);
  endfunction

  function automatic logic [11:0] tile_field(logic [NUM_VLS*CREDIT_WIDTH-1:0] bus, int v);
    return bus[CREDIT_WIDTH * v +: CREDIT_WIDTH];
  endfunction

  function automatic bit may_send(swp_packet p);
    int v = int'(p.vl);
    int need;
    logic [11:0] after;
    if (p.ignore_credits || !partner_obey_credits)
      return 1;
    if (v >= NUM_VLS)
      return 1;
    if (!known_fccl_valid[v])
      return 0;
    need = (p.blocks.size() > p.exp_len) ? p.blocks.size() : blocks_of(int'(p.pktlen));
    after = known_fccl[v] - partner_fctbs[v] - 12'(need);
    return after <= 12'd2048;
  endfunction

  // credit that the partner may still use on a VL
  function automatic int credit_left(int v);
    logic [11:0] left = known_fccl[v] - partner_fctbs[v];
    if (!known_fccl_valid[v] || left > 12'd2048)
      return 0;
    return int'(left);
  endfunction

  function automatic int fctbs_of(int v);
    return int'(partner_fctbs[v]);
  endfunction

  function automatic void request_fc(int v, logic [11:0] fccl, longint at_edge, bit forced = 0);
    fc_cmd_vl.push_back(v);
    fc_cmd_fccl.push_back(fccl);
    fc_cmd_edge.push_back(at_edge);
    fc_cmd_force.push_back(forced);
  endfunction

  // the packet to send next: the queue's head, or with per-VL queues the first
  // packet of any VL whose oldest packet has credit
  function automatic int next_sendable();
    logic [15:0] held;
    bit open_now;
    held = '0;
    open_now = link_open && (cycle - link_open_since >= SETTLE_CYCLES) && link_up;
    foreach (rx_send_q[i]) begin
      int v;
      v = int'(rx_send_q[i].vl);
      if (!held[v]) begin
        if ((open_now || rx_send_q[i].ignore_credits) && may_send(rx_send_q[i]))
          return i;
        held[v] = 1;
      end
      if (!partner_per_vl)
        return -1;
    end
    return -1;
  endfunction

  // nothing sent for a while although packets wait
  function automatic bit stalled(int cycles);
    return current == null && rx_send_q.size() > 0 && stall_count >= cycles;
  endfunction

  function automatic bit idle();
    return current == null && rx_send_q.size() == 0;
  endfunction

  // ---------------------------------------------------------------
  // link state machine

  always @(posedge clk) begin
    if (link_force_down) begin
      if (pcs_link_up && current == null) begin
        if (tracing())
          $display("trace %0d link dropped by the bench", cycle);
        pcs_link_up <= 0;
        link_up = 0;
        partner_reset();
      end
      train_count = 0;
    end else if (pcs_link_up) begin
      if (pcs_link_retrain && !in_reset) begin
        retrain_seen_count++;
        if (retrain_seen_count >= 2 && current == null) begin
          if (tracing())
            $display("trace %0d link dropped on the tile's retrain request", cycle);
          pcs_link_up <= 0;
          link_up = 0;
          partner_reset();
          retrain_seen_count = 0;
        end
      end else begin
        retrain_seen_count = 0;
      end
    end else begin
      if (!pcs_link_retrain && !in_reset)
        train_count++;
      else
        train_count = 0;
      if (train_count >= TRAIN_CYCLES) begin
        pcs_link_up <= 1;
        link_up = 1;
        train_count = 0;
      end
    end
  end

  // ---------------------------------------------------------------
  // partner transmitter and its flow-control packets

  always @(posedge clk) begin
    bit boundary;
    bit settled;
    bit fc_sent;
    swp_packet next;

    boundary = (current == null);
    settled = link_open && (cycle - link_open_since >= SETTLE_CYCLES) && link_up;
    fc_sent = 0;
    pcs_fc_rx_valid <= 0;

    // a flow-control packet sits ahead of the block driven in this cycle
    if (fc_cmd_vl.size() > 0 && fc_cmd_force[0] && fc_cmd_edge[0] <= cycle + 1) begin
      int v;
      logic [11:0] value;
      v = fc_cmd_vl.pop_front();
      value = fc_cmd_fccl.pop_front();
      void'(fc_cmd_edge.pop_front());
      void'(fc_cmd_force.pop_front());
      pcs_fc_rx_valid <= 1;
      pcs_fc_rx_vl <= 4'(v);
      pcs_fc_rx_fctbs <= partner_fctbs[v];
      pcs_fc_rx_fccl <= value;
      record_fccl(v, cycle + 1, value);
    end else if (boundary && settled) begin
      if (fc_cmd_vl.size() > 0 && fc_cmd_edge[0] <= cycle + 1) begin
        int v;
        logic [11:0] value;
        v = fc_cmd_vl.pop_front();
        value = fc_cmd_fccl.pop_front();
        void'(fc_cmd_edge.pop_front());
        void'(fc_cmd_force.pop_front());
        pcs_fc_rx_valid <= 1;
        pcs_fc_rx_vl <= 4'(v);
        pcs_fc_rx_fctbs <= partner_fctbs[v];
        pcs_fc_rx_fccl <= value;
        record_fccl(v, cycle + 1, value);
        fc_sent = 1;
      end else if (partner_fc_interval > 0 && cycle - last_fc >= partner_fc_interval) begin
        logic [11:0] value;
        value = partner_fccl(fc_vl);
        pcs_fc_rx_valid <= 1;
        pcs_fc_rx_vl <= 4'(fc_vl);
        pcs_fc_rx_fctbs <= partner_fctbs[fc_vl];
        pcs_fc_rx_fccl <= value;
        record_fccl(fc_vl, cycle + 1, value);
        fc_vl = (fc_vl + 1) % NUM_VLS;
        fc_sent = 1;
      end
      if (fc_sent)
        last_fc = cycle;
    end

    // data blocks
    pcs_rx_valid <= 0;
    pcs_rx_sop <= 0;
    pcs_rx_eop <= 0;
    pcs_rx_err <= 0;
    if (current == null && rx_send_q.size() > 0) begin
      int pick;
      pick = next_sendable();
      next = rx_send_q[(pick < 0) ? 0 : pick];
      if (gap_count < next.gap_before) begin
        gap_count++;
      end else if (pick >= 0) begin
        current = next;
        rx_send_q.delete(pick);
        block_index = 0;
        gap_count = 0;
        stall_count = 0;
        if (current.vl < 4'(NUM_VLS) && !current.ignore_credits)
          current.credit_at_send = credit_left(int'(current.vl));
        classify_rx(current, cycle + 1);
      end else begin
        stall_count++;
      end
    end
    if (current != null) begin
      int last;
      last = (current.cut_after >= 0) ? current.cut_after : current.blocks.size() - 1;
      pcs_rx_valid <= 1;
      pcs_rx_data <= current.blocks[block_index];
      pcs_rx_sop <= (block_index == 0);
      pcs_rx_eop <= (block_index == last) && (current.cut_after < 0);
      pcs_rx_bytes <= (block_index == last) ? current.wire_last_bytes : 6'(0);
      pcs_rx_err <= (block_index == current.err_block);
      if (current.vl < 4'(NUM_VLS))
        partner_fctbs[current.vl] = partner_fctbs[current.vl] + 12'd1;
      if (block_index == last)
        current = null;
      else
        block_index++;
    end
  end

  // ---------------------------------------------------------------
  // partner receiver: flow control from the tile, its buffer, the scoreboard of pcs_tx

  always @(posedge clk)
    if (tracing() && pcs_tx_valid)
      $display("trace %0d pcs_tx sop %b eop %b bytes %0d bad %b data %h..", cycle, pcs_tx_sop, pcs_tx_eop, pcs_tx_bytes,
               pcs_tx_bad, pcs_tx_data[511:448]);

  always @(posedge clk) begin
    bit tx_boundary;
    tx_boundary = (tx_current == null) && !(pcs_tx_valid && !pcs_tx_sop);

    // our flow-control packet, placed ahead of the block presented now
    if (tx_boundary && link_up && tx_fc_interval > 0 && cycle - last_tx_fc >= tx_fc_interval && !in_reset) begin
      for (int v = 0; v < NUM_VLS; v++) begin
        partner_abr[v] = tile_field(pcs_fc_tx_fctbs, v);
        known_fccl[v] = tile_field(pcs_fc_tx_fccl, v);
        known_fccl_valid[v] = link_open && (cycle - link_open_since >= SETTLE_CYCLES);
      end
      last_tx_fc = cycle;
    end

    // drain
    if (partner_drain_period > 0 && (cycle % partner_drain_period) == 0) begin
      for (int k = 0; k < NUM_VLS; k++) begin
        int v;
        v = (drain_vl + k) % NUM_VLS;
        if (occupancy[v] > 0) begin
          occupancy[v]--;
          drain_vl = (v + 1) % NUM_VLS;
          break;
        end
      end
    end

    if (in_reset) begin
      tx_current = null;
    end else if (pcs_tx_valid) begin
      if (tx_current == null) begin
        check(pcs_tx_sop, "tx_framing", "pcs_tx block without sop outside a packet");
        if (tx_expect_q.size() == 0) begin
          fail("tx_order", "pcs_tx packet with no granted packet outstanding");
        end else begin
          tx_current = tx_expect_q.pop_front();
          tx_index = 0;
        end
      end else begin
        check(!pcs_tx_sop, "tx_framing", $sformatf("sop inside packet %0d", tx_current.id));
        note_check("tx_no_gap");
      end
      if (tx_current != null) begin
        int v;
        int last;
        v = tx_current.grant_vl;
        last = tx_current.blocks.size() - 1;
        if (tx_index <= last) begin
          bit same;
          if (tx_index == last) begin
            int valid_bytes;
            valid_bytes = (tx_current.wire_last_bytes == 0) ? 64 : int'(tx_current.wire_last_bytes);
            same = 1;
            for (int i = 0; i < valid_bytes; i++)
              if (byte_of(pcs_tx_data, i) !== byte_of(tx_current.blocks[tx_index], i))
                same = 0;
          end else begin
            same = (pcs_tx_data === tx_current.blocks[tx_index]);
          end
          check(same, "tx_data", $sformatf("packet %0d VL %0d block %0d differs (VL rewrite or VCRC); first bytes seen %h expected %h",
                tx_current.id, v, tx_index, pcs_tx_data[511:448], tx_current.blocks[tx_index][511:448]));
          check(pcs_tx_eop == (tx_index == last), "tx_framing",
                $sformatf("packet %0d eop at block %0d of %0d", tx_current.id, tx_index, last + 1));
          if (tx_index == last) begin
            check(pcs_tx_bytes == tx_current.wire_last_bytes, "tx_data",
                  $sformatf("packet %0d bytes %0d expected %0d", tx_current.id, pcs_tx_bytes, tx_current.wire_last_bytes));
            check(pcs_tx_bad == tx_current.tx_bad, "tx_bad",
                  $sformatf("packet %0d bad %0b expected %0b", tx_current.id, pcs_tx_bad, tx_current.tx_bad));
          end
        end
        if (link_up && v < NUM_VLS) begin
          occupancy[v]++;
          partner_abr[v] = partner_abr[v] + 12'd1;
          if (occupancy[v] > peak_occupancy[v])
            peak_occupancy[v] = occupancy[v];
          check(occupancy[v] <= partner_capacity[v], "partner_no_overrun",
                $sformatf("partner VL %0d buffer holds %0d blocks, capacity %0d", v, occupancy[v], partner_capacity[v]));
        end
        tx_blocks_out++;
        tx_blocks[queue_of(4'(v))]++;
        if (tx_index == last) begin
          tx_packets[queue_of(4'(v))]++;
          tx_sent++;
          tx_current = null;
        end else begin
          tx_index++;
        end
      end
    end else if (tx_current != null) begin
      fail("tx_no_gap", $sformatf("gap inside packet %0d at block %0d on pcs_tx", tx_current.id, tx_index));
    end

    // pause: blocks that still arrive after it is seen
    if (pcs_tx_pause) begin
      if (pause_start < 0) begin
        pause_start = cycle;
        pause_blocks = 0;
      end else if (pcs_tx_valid) begin
        pause_blocks++;
        check(pause_blocks <= TX_PAUSE_BLOCKS, "tx_pause_drain",
              $sformatf("%0d blocks on pcs_tx since pause at cycle %0d", pause_blocks, pause_start));
      end
    end else begin
      pause_start = -1;
    end
  end

  // ---------------------------------------------------------------
  // random pause

  bit pause_state;

  always @(posedge clk) begin
    if (pause_random) begin
      if (pause_timer > 0) begin
        pause_timer--;
      end else begin
        pause_state = !pause_state;
        pause_timer = pause_state ? int'($urandom_range(pause_high_max, pause_high_min))
                                  : int'($urandom_range(pause_low_max, pause_low_min));
      end
    end else begin
      pause_state = 0;
    end
    pcs_tx_pause <= pause_state || pause_force;
  end

endmodule
