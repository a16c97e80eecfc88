// Unit testbench of swp_tx_side with crossbar, link partner and PCS models

`timescale 1ns/1ps

module swp_tx_side_tb;
  import swp_pkg::*;

  localparam int NQ = NUM_QUEUES;
  localparam int NV = NUM_VLS;
  localparam int PIPELINE_BLOCKS = 2;
  localparam int PAUSE_BLOCKS = MAX_PACKET_BLOCKS + 16 + PIPELINE_BLOCKS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5555 clk = !clk;

  // DUT signals
  logic pcs_tx_valid;
  logic [BLOCK_BITS-1:0] pcs_tx_data;
  logic pcs_tx_sop;
  logic pcs_tx_eop;
  logic [BYTES_WIDTH-1:0] pcs_tx_bytes;
  logic pcs_tx_bad;
  logic pcs_tx_pause = 1'b0;
  logic pcs_fc_rx_valid = 1'b0;
  logic [VL_WIDTH-1:0] pcs_fc_rx_vl = '0;
  logic [CREDIT_WIDTH-1:0] pcs_fc_rx_fccl = '0;
  logic [NV*CREDIT_WIDTH-1:0] pcs_fc_tx_fctbs;
  logic xbar_txreq_valid = 1'b0;
  logic [VL_WIDTH-1:0] xbar_txreq_vl = '0;
  logic [PORT_WIDTH-1:0] xbar_txreq_src = '0;
  logic [LEN_WIDTH-1:0] xbar_txreq_len = '0;
  logic [NQ-1:0] xbar_txreq_credit;
  logic xbar_txgnt_valid;
  logic [VL_WIDTH-1:0] xbar_txgnt_vl;
  logic [PORT_WIDTH-1:0] xbar_txgnt_src;
  logic xbar_txd_valid = 1'b0;
  logic [BLOCK_BITS-1:0] xbar_txd_data = '0;
  logic xbar_txd_sop = 1'b0;
  logic xbar_txd_eop = 1'b0;
  logic [BYTES_WIDTH-1:0] xbar_txd_bytes = '0;
  logic xbar_txd_bad = 1'b0;
  logic [8:0] cfg_pace_rate = 9'd256;
  logic [7:0] cfg_hp_limit = 8'd255;
  logic [ARB_ENTRIES*4-1:0] cfg_arb_high_vl = '0;
  logic [ARB_ENTRIES*8-1:0] cfg_arb_high_weight = '0;
  logic [ARB_ENTRIES*4-1:0] cfg_arb_low_vl = '0;
  logic [ARB_ENTRIES*8-1:0] cfg_arb_low_weight = '0;
  logic [NQ-1:0] ev_tx_packet;
  logic [NQ-1:0] ev_tx_block;
  logic link_open = 1'b0;
  logic init_busy = 1'b1;
  logic scan_en = 1'b0;

  swp_tx_side dut (.*);

  // test settings
  string test_name;
  int errors = 0;
  longint cycle = 0;
  int round_trip = 12;
  int push_delay = 2;
  int gap_percent = 0;
  int partner_capacity [NV];
  int drain_percent = 100;
  int fc_interval = 16;
  int fc_delay = 4;
  bit check_order = 1'b0;

  // partner buffer and packet lengths of the starve run, one profile per VL
  localparam int STARVE_PROFILES = 8;
  localparam int STARVE_CAPACITY [STARVE_PROFILES] = '{2, 3, 66, 70, 8, 1, 130, 4};
  localparam int STARVE_SHORTEST [STARVE_PROFILES] = '{1, 1, 1, 60, 1, 1, 1, 1};
  localparam int STARVE_LONGEST [STARVE_PROFILES] = '{1, 3, 66, 66, 8, 1, 66, 4};

  task automatic fail(string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  // packets
  class packet_t;
    int id;
    int queue;
    int src;
    int blocks;
    int bytes;
    bit bad;
    byte unsigned data[];
  endclass

  // per-queue lists are rings, as queue methods on an array element are unreliable in the simulator
  localparam int RING = 4096;
  packet_t source_items [NQ][RING];
  int source_head [NQ];
  int source_tail [NQ];
  packet_t pushed_items [NQ][64];
  int pushed_head [NQ];
  int pushed_tail [NQ];

  function automatic void source_add(int queue, packet_t packet);
    source_items[queue][source_tail[queue] % RING] = packet;
    source_tail[queue]++;
  endfunction

  function automatic int source_size(int queue);
    return source_tail[queue] - source_head[queue];
  endfunction

  function automatic packet_t source_take(int queue);
    packet_t packet;
    packet = source_items[queue][source_head[queue] % RING];
    source_head[queue]++;
    return packet;
  endfunction

  function automatic void source_clear(int queue);
    source_head[queue] = source_tail[queue];
  endfunction

  function automatic void pushed_add(int queue, packet_t packet);
    pushed_items[queue][pushed_tail[queue] % 64] = packet;
    pushed_tail[queue]++;
  endfunction

  function automatic int pushed_size(int queue);
    return pushed_tail[queue] - pushed_head[queue];
  endfunction

  function automatic packet_t pushed_take(int queue);
    packet_t packet;
    packet = pushed_items[queue][pushed_head[queue] % 64];
    pushed_head[queue]++;
    return packet;
  endfunction

  function automatic void pushed_clear(int queue);
    pushed_head[queue] = pushed_tail[queue];
  endfunction
  packet_t granted_list[$];
  packet_t expected_out[$];
  int next_id = 0;

  function automatic packet_t make_packet(int queue, int blocks);
    packet_t packet;
    int last;
    packet = new();
    packet.id = next_id;
    next_id++;
    packet.queue = queue;
    packet.src = $urandom_range(63);
    packet.blocks = blocks;
    // at least an LRH, a BTH, the ICRC and the VCRC
    last = (blocks == 1) ? 26 + 4 * $urandom_range(9) : 2 + 4 * $urandom_range(15);
    packet.bytes = 64 * (blocks - 1) + last;
    packet.bad = ($urandom_range(15) == 0);
    packet.data = new[packet.bytes];
    for (int index = 0; index < packet.bytes; index++)
      packet.data[index] = 8'($urandom);
    return packet;
  endfunction

  function automatic int queue_vl(int queue);
    return (queue == NV) ? 15 : queue;
  endfunction

  // InfiniBand VCRC, reflected, as the two field bytes in packet order
  function automatic logic [15:0] reference_vcrc(byte unsigned data[], int length);
    logic [15:0] state;
    logic feedback;
    state = 16'hFFFF;
    for (int index = 0; index < length - 2; index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = state[0] ^ data[index][bit_index];
        state = (state >> 1) ^ (feedback ? 16'hD008 : 16'h0000);
      end
    end
    state = ~state;
    return {state[7:0], state[15:8]};
  endfunction

  // expected output: VL rewritten, VCRC regenerated
  function automatic packet_t transmitted(packet_t packet);
    packet_t result;
    logic [15:0] crc;
    result = new();
    result.id = packet.id;
    result.queue = packet.queue;
    result.src = packet.src;
    result.blocks = packet.blocks;
    result.bytes = packet.bytes;
    result.bad = packet.bad;
    result.data = new[packet.bytes](packet.data);
    result.data[0] = {4'(queue_vl(packet.queue)), packet.data[0][3:0]};
    crc = reference_vcrc(result.data, result.bytes);
    result.data[result.bytes - 2] = crc[15:8];
    result.data[result.bytes - 1] = crc[7:0];
    return result;
  endfunction

  // crossbar: descriptor pushes against queue credits
  longint ready_items [NQ][64];
  int ready_head [NQ];
  int ready_tail [NQ];

  function automatic void ready_add(int queue, longint when);
    ready_items[queue][ready_tail[queue] % 64] = when;
    ready_tail[queue]++;
  endfunction

  function automatic int ready_size(int queue);
    return ready_tail[queue] - ready_head[queue];
  endfunction

  function automatic longint ready_first(int queue);
    return ready_items[queue][ready_head[queue] % 64];
  endfunction

  function automatic void ready_drop(int queue);
    ready_head[queue]++;
  endfunction

  function automatic void ready_clear(int queue);
    ready_head[queue] = ready_tail[queue];
  endfunction
  int push_pointer = 0;

  packet_t push_packet;
  int push_queue;
  int push_choice;
  always @(posedge clk) begin
    if (!rst_n) begin
      xbar_txreq_valid <= 1'b0;
    end
    else begin
      push_choice = -1;
      for (int queue = 0; queue < NQ; queue++) begin
        if (xbar_txreq_credit[queue])
          ready_add(queue, cycle + push_delay);
      end
      for (int offset = 0; offset < NQ; offset++) begin
        push_queue = (push_pointer + offset) % NQ;
        if (push_choice < 0 && !init_busy && source_size(push_queue) > 0 && ready_size(push_queue) > 0
            && ready_first(push_queue) <= cycle)
          push_choice = push_queue;
      end
      xbar_txreq_valid <= 1'b0;
      if (push_choice >= 0) begin
        push_packet = source_take(push_choice);
        ready_drop(push_choice);
        pushed_add(push_choice, push_packet);
        xbar_txreq_valid <= 1'b1;
        xbar_txreq_vl <= 4'(queue_vl(push_choice));
        xbar_txreq_src <= 6'(push_packet.src);
        xbar_txreq_len <= 7'(push_packet.blocks);
        push_pointer <= (push_choice + 1) % NQ;
      end
    end
  end

  // crossbar: grants matched to pushed descriptors, data in grant order
  typedef struct {
    packet_t packet;
    longint earliest;
  } delivery_t;

  delivery_t delivery[$];
  int hold_first_cycles = 0;
  longint granted_blocks_total = 0;
  longint granted_blocks_per_vl [NQ];
  longint grants_total = 0;
  int grant_vl_log[$];
  int grant_len_log[$];
  longint grant_cycle_log[$];

  // outstanding blocks at each grant: granted on the pins up to the cycle before, less blocks on the
  // data pins up to three cycles before
  longint pins_received = 0;
  longint pins_history[$];
  int outstanding_peak = 0;

  // the arbiter's next-cycle flags rely on a grant of L blocks being followed by the next one no
  // sooner than L cycles later
  longint last_grant_cycle = -1000;
  int last_grant_len = 0;

  delivery_t grant_item;
  packet_t grant_packet;
  longint grant_outstanding;
  int grant_queue_index;
  always @(posedge clk) begin
    if (rst_n) begin
      pins_received += longint'(xbar_txd_valid);
      pins_history.push_back(pins_received);
      if (pins_history.size() > 4)
        void'(pins_history.pop_front());
    end
    if (rst_n && xbar_txgnt_valid) begin
      grant_queue_index = (xbar_txgnt_vl == 4'd15) ? NV : int'(xbar_txgnt_vl);
      if (pins_history.size() == 4) begin
        grant_outstanding = granted_blocks_total - pins_history[0];
        if (grant_outstanding > outstanding_peak)
          outstanding_peak = int'(grant_outstanding);
        if (grant_outstanding > 16)
          fail($sformatf("grant with %0d blocks outstanding", grant_outstanding));
      end
      if (xbar_txgnt_vl != 4'd15 && xbar_txgnt_vl >= 4'(NV)) begin
        fail($sformatf("grant for VL %0d", xbar_txgnt_vl));
      end
      else if (pushed_size(grant_queue_index) == 0) begin
        fail($sformatf("grant for empty grant_queue_index %0d", grant_queue_index));
      end
      else begin
        grant_packet = pushed_take(grant_queue_index);
        if (cycle - last_grant_cycle < longint'(last_grant_len))
          fail($sformatf("grant %0d cycles after a grant of %0d blocks", cycle - last_grant_cycle, last_grant_len));
        last_grant_cycle = cycle;
        last_grant_len = grant_packet.blocks;
        if (xbar_txgnt_src != 6'(grant_packet.src))
          fail($sformatf("grant source %0d, expected %0d", xbar_txgnt_src, grant_packet.src));
        grant_item.packet = grant_packet;
        grant_item.earliest = cycle + round_trip;
        if (hold_first_cycles > 0) begin
          grant_item.earliest = cycle + hold_first_cycles;
          hold_first_cycles = 0;
        end
        delivery.push_back(grant_item);
        expected_out.push_back(transmitted(grant_packet));
        granted_blocks_total += grant_packet.blocks;
        granted_blocks_per_vl[grant_queue_index] += grant_packet.blocks;
        grants_total++;
        grant_vl_log.push_back(grant_queue_index);
        grant_len_log.push_back(grant_packet.blocks);
        grant_cycle_log.push_back(cycle);
      end
    end
    if (!link_open) begin
      for (int grant_queue_index = 0; grant_queue_index < NQ; grant_queue_index++)
        granted_blocks_per_vl[grant_queue_index] = 0;
    end
  end

  int send_block = 0;
  bit sending = 1'b0;

  packet_t send_packet;
  always @(posedge clk) begin
    xbar_txd_valid <= 1'b0;
    xbar_txd_sop <= 1'b0;
    xbar_txd_eop <= 1'b0;
    xbar_txd_bad <= 1'b0;
    if (rst_n && delivery.size() > 0 && delivery[0].earliest <= cycle
        && (sending || $urandom_range(99) >= gap_percent)) begin
      logic [BLOCK_BITS-1:0] block;
      send_packet = delivery[0].packet;
      block = {16{32'($urandom)}};
      for (int index = 0; index < 64; index++) begin
        if (64 * send_block + index < send_packet.bytes)
          block[BLOCK_BITS - 1 - 8 * index -: 8] = send_packet.data[64 * send_block + index];
      end
      xbar_txd_valid <= 1'b1;
      xbar_txd_data <= block;
      xbar_txd_sop <= (send_block == 0);
      xbar_txd_eop <= (send_block == send_packet.blocks - 1);
      xbar_txd_bytes <= 6'(send_packet.bytes - 64 * send_block);
      xbar_txd_bad <= send_packet.bad && (send_block == send_packet.blocks - 1);
      if (send_block == send_packet.blocks - 1) begin
        send_block = 0;
        sending = 1'b0;
        void'(delivery.pop_front());
      end
      else begin
        send_block++;
        sending = 1'b1;
      end
    end
  end

  // link partner: receive buffer per VL, FCCL out, ABR set from our FCTBS
  int used [NV];
  int received_count [NV];
  int abr [NV];
  int partner_vl = 0;
  int fc_queue_vl[$];
  int fc_queue_value[$];
  longint fc_queue_cycle[$];
  int latest_fccl [NV];
  bit fccl_seen [NV];

  int partner_free;
  int partner_fctbs;
  always @(posedge clk) begin
    if (!link_open) begin
      for (int vl = 0; vl < NV; vl++) begin
        used[vl] = 0;
        received_count[vl] = 0;
        abr[vl] = 0;
        latest_fccl[vl] = 0;
      end
      fc_queue_vl.delete();
      fc_queue_value.delete();
      fc_queue_cycle.delete();
    end
    if (rst_n && link_open) begin
      // our flow-control packets: ABR takes our FCTBS before this cycle's block
      if (cycle % fc_interval == 3) begin
        for (int vl = 0; vl < NV; vl++) begin
          partner_fctbs = int'(pcs_fc_tx_fctbs[vl * CREDIT_WIDTH +: CREDIT_WIDTH]);
          if (partner_fctbs != received_count[vl] % 4096)
            fail($sformatf("VL %0d FCTBS %0d, blocks sent %0d", vl, partner_fctbs, received_count[vl] % 4096));
          abr[vl] = partner_fctbs;
        end
      end

      if (pcs_tx_valid) begin
        if (pcs_tx_sop)
          partner_vl = int'(pcs_tx_data[BLOCK_BITS-1 -: 4]);
        if (partner_vl < NV) begin
          used[partner_vl]++;
          received_count[partner_vl]++;
          abr[partner_vl] = (abr[partner_vl] + 1) % 4096;
          if (used[partner_vl] > partner_capacity[partner_vl])
            fail($sformatf("VL %0d partner buffer overrun, %0d blocks", partner_vl, used[partner_vl]));
        end
      end

      for (int vl = 0; vl < NV; vl++) begin
        if (used[vl] > 0 && $urandom_range(99) < drain_percent)
          used[vl]--;
      end

      if (cycle % fc_interval == 0) begin
        for (int vl = 0; vl < NV; vl++) begin
          partner_free = partner_capacity[vl] - used[vl];
          if (partner_free > 2048)
            partner_free = 2048;
          fc_queue_vl.push_back(vl);
          fc_queue_value.push_back((abr[vl] + partner_free) % 4096);
          fc_queue_cycle.push_back(cycle + fc_delay);
        end
      end
    end

    pcs_fc_rx_valid <= 1'b0;
    if (fc_queue_cycle.size() > 0 && fc_queue_cycle[0] <= cycle) begin
      pcs_fc_rx_valid <= 1'b1;
      pcs_fc_rx_vl <= 4'(fc_queue_vl[0]);
      pcs_fc_rx_fccl <= 12'(fc_queue_value[0]);
      latest_fccl[fc_queue_vl[0]] = fc_queue_value[0];
      fccl_seen[fc_queue_vl[0]] = 1'b1;
      void'(fc_queue_vl.pop_front());
      void'(fc_queue_value.pop_front());
      void'(fc_queue_cycle.pop_front());
    end
  end

  // granted blocks never pass the partner's latest FCCL
  int credit_margin;
  always @(posedge clk) begin
    if (rst_n && link_open) begin
      for (int vl = 0; vl < NV; vl++) begin
        credit_margin = (latest_fccl[vl] - int'(granted_blocks_per_vl[vl] % 4096) + 4096) % 4096;
        if (granted_blocks_per_vl[vl] > 0 && credit_margin > 2048)
          fail($sformatf("VL %0d granted %0d blocks past FCCL %0d", vl, granted_blocks_per_vl[vl], latest_fccl[vl]));
      end
    end
  end

  // PCS: packets back to back, compared with the expected stream
  bit in_packet = 1'b0;
  byte unsigned out_bytes[$];
  int out_queue;
  int out_bad;
  int packets_out = 0;
  longint blocks_out = 0;
  longint blocks_out_per_queue [NQ];
  longint event_blocks [NQ];
  longint event_packets [NQ];
  longint packets_out_per_queue [NQ];

  packet_t out_wanted;
  int out_count;
  always @(posedge clk) begin
    if (rst_n) begin
      for (int queue = 0; queue < NQ; queue++) begin
        if (ev_tx_block[queue])
          event_blocks[queue]++;
        if (ev_tx_packet[queue])
          event_packets[queue]++;
      end
      if (in_packet && !pcs_tx_valid)
        fail("gap inside a packet on pcs_tx_");
      if (pcs_tx_valid) begin
        blocks_out++;
        if (pcs_tx_sop == in_packet)
          fail("sop out of place on pcs_tx_");
        if (pcs_tx_sop)
          out_bytes.delete();
        out_count = pcs_tx_eop ? ((pcs_tx_bytes == 0) ? 64 : int'(pcs_tx_bytes)) : 64;
        for (int index = 0; index < out_count; index++)
          out_bytes.push_back(pcs_tx_data[BLOCK_BITS - 1 - 8 * index -: 8]);
        in_packet = !pcs_tx_eop;
        if (pcs_tx_bad && !pcs_tx_eop)
          fail("bad without eop");
        if (pcs_tx_eop) begin
          if (expected_out.size() == 0) begin
            fail("packet out with none expected");
          end
          else begin
            out_wanted = expected_out.pop_front();
            packets_out++;
            packets_out_per_queue[out_wanted.queue]++;
            blocks_out_per_queue[out_wanted.queue] += out_wanted.blocks;
            if (out_bytes.size() != out_wanted.bytes)
              fail($sformatf("packet %0d: %0d bytes, expected %0d", out_wanted.id, out_bytes.size(), out_wanted.bytes));
            else begin
              for (int index = 0; index < out_wanted.bytes; index++) begin
                if (out_bytes[index] != out_wanted.data[index]) begin
                  fail($sformatf("packet %0d byte %0d: %h, expected %h", out_wanted.id, index, out_bytes[index], out_wanted.data[index]));
                  break;
                end
              end
            end
            if (pcs_tx_bad != out_wanted.bad)
              fail($sformatf("packet %0d bad %0d, expected %0d", out_wanted.id, pcs_tx_bad, out_wanted.bad));
          end
        end
      end
    end
  end

  // pause: no grant on the pins two cycles after pause is seen; blocks sent after it rises
  logic pause_history [3];
  int blocks_after_pause = 0;
  int blocks_after_pause_peak = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (xbar_txgnt_valid && pause_history[1])
        fail("grant two cycles after pause");
      if (pcs_tx_pause && !pause_history[0])
        blocks_after_pause = 0;
      else if (pcs_tx_pause && pcs_tx_valid)
        blocks_after_pause++;
      if (blocks_after_pause > blocks_after_pause_peak)
        blocks_after_pause_peak = blocks_after_pause;
      pause_history[2] = pause_history[1];
      pause_history[1] = pause_history[0];
      pause_history[0] = pcs_tx_pause;
    end
  end

  // arbitration model with a fixed set of eligible VLs
  bit model_eligible [NQ];
  int model_current [2];
  int model_vl [2];
  int model_remaining [2];
  int model_high_count = 0;
  int model_next [NQ];
  int model_length_items [NQ][1024];
  int model_length_count [NQ];

  function automatic int entry_vl(int table_index, int entry);
    return (table_index == 0) ? int'(cfg_arb_high_vl[entry * 4 +: 4]) : int'(cfg_arb_low_vl[entry * 4 +: 4]);
  endfunction

  function automatic int entry_weight(int table_index, int entry);
    return (table_index == 0) ? int'(cfg_arb_high_weight[entry * 8 +: 8]) : int'(cfg_arb_low_weight[entry * 8 +: 8]);
  endfunction

  // returns the VL the table would grant, and the entry it would use (or -1 to stay)
  function automatic int table_pick(int table_index, output int entry_used);
    entry_used = -1;
    if (model_vl[table_index] >= 0 && model_eligible[model_vl[table_index]] && model_remaining[table_index] > 0)
      return model_vl[table_index];
    for (int step = 1; step <= ARB_ENTRIES; step++) begin
      int entry;
      int vl;
      entry = (model_current[table_index] + step) % ARB_ENTRIES;
      vl = entry_vl(table_index, entry);
      if (entry_weight(table_index, entry) != 0 && vl < NV && model_eligible[vl]) begin
        entry_used = entry;
        return vl;
      end
    end
    return -1;
  endfunction

  function automatic int model_grant(int length_of [NQ]);
    int high_vl;
    int low_vl;
    int high_entry;
    int low_entry;
    bit allowed;
    if (model_eligible[NV])
      return NV;
    high_vl = table_pick(0, high_entry);
    low_vl = table_pick(1, low_entry);
    allowed = cfg_hp_limit == 8'd255 || model_high_count == 0 || model_high_count < 64 * int'(cfg_hp_limit);
    if (high_vl >= 0 && (allowed || low_vl < 0)) begin
      if (high_entry >= 0) begin
        model_current[0] = high_entry;
        model_remaining[0] = entry_weight(0, high_entry);
      end
      model_vl[0] = high_vl;
      model_remaining[0] -= length_of[high_vl];
      model_high_count = allowed ? model_high_count + length_of[high_vl] : length_of[high_vl];
      if (model_high_count > 16383)
        model_high_count = 16383;
      return high_vl;
    end
    if (low_vl >= 0) begin
      if (low_entry >= 0) begin
        model_current[1] = low_entry;
        model_remaining[1] = entry_weight(1, low_entry);
      end
      model_vl[1] = low_vl;
      model_remaining[1] -= length_of[low_vl];
      model_high_count = 0;
      return low_vl;
    end
    return -1;
  endfunction

  function automatic void model_reset();
    for (int table_index = 0; table_index < 2; table_index++) begin
      model_current[table_index] = ARB_ENTRIES - 1;
      model_vl[table_index] = -1;
      model_remaining[table_index] = 0;
    end
    model_high_count = 0;
  endfunction

  // checks the logged grant sequence against the model
  task automatic check_arbitration(int first, int count);
    int lengths [NQ];
    int index [NQ];
    int model_choice;
    for (int queue = 0; queue < NQ; queue++)
      index[queue] = 0;
    model_reset();
    for (int grant = 0; grant < count && grant < grant_vl_log.size(); grant++) begin
      for (int queue = 0; queue < NQ; queue++)
        lengths[queue] = (index[queue] < model_length_count[queue]) ? model_length_items[queue][index[queue]] : 1;
      model_choice = model_grant(lengths);
      if (model_choice != grant_vl_log[grant]) begin
        fail($sformatf("grant %0d on queue %0d, model says %0d", grant, grant_vl_log[grant], model_choice));
        break;
      end
      index[model_choice]++;
    end
  endtask

  // helpers
  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic start(bit open);
    for (int queue = 0; queue < NQ; queue++) begin
      ready_clear(queue);
      for (int slot = 0; slot < TX_QUEUE_DEPTH; slot++)
        ready_add(queue, 0);
    end
    rst_n <= 1'b0;
    init_busy <= 1'b1;
    link_open <= 1'b0;
    idle(4);
    rst_n <= 1'b1;
    idle(6);
    init_busy <= 1'b0;
    idle(2);
    if (open)
      link_open <= 1'b1;
  endtask

  function automatic void default_tables();
    for (int entry = 0; entry < ARB_ENTRIES; entry++) begin
      cfg_arb_high_vl[entry * 4 +: 4] = '0;
      cfg_arb_high_weight[entry * 8 +: 8] = '0;
      cfg_arb_low_vl[entry * 4 +: 4] = 4'(entry % NV);
      cfg_arb_low_weight[entry * 8 +: 8] = 8'd4;
    end
  endfunction

  function automatic bit queues_busy();
    for (int queue = 0; queue < NQ; queue++) begin
      if (source_size(queue) != 0 || pushed_size(queue) != 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (waited < limit && (expected_out.size() > 0 || delivery.size() > 0 || in_packet || queues_busy())) begin
      idle(1);
      waited++;
    end
    idle(10);
    for (int queue = 0; queue < NQ; queue++) begin
      if (source_size(queue) != 0 || pushed_size(queue) != 0)
        fail($sformatf("queue %0d left %0d unpushed, %0d ungranted", queue, source_size(queue), pushed_size(queue)));
    end
    if (expected_out.size() != 0)
      fail($sformatf("%0d packets never left", expected_out.size()));
  endtask

  task automatic check_events();
    for (int queue = 0; queue < NQ; queue++) begin
      if (event_blocks[queue] != blocks_out_per_queue[queue] || event_packets[queue] != packets_out_per_queue[queue])
        fail($sformatf("queue %0d events %0d blocks %0d packets, sent %0d blocks %0d packets", queue,
                       event_blocks[queue], event_packets[queue], blocks_out_per_queue[queue], packets_out_per_queue[queue]));
    end
  endtask

  // First edge at which the rewrite run's new entry is seen. A configuration register written at edge
  // W shows its value at edge W + 1, so the write lands in the cycle before.
  longint rewrite_seen_cycle = -1;

  always @(posedge clk) begin
    if (test_name == "rewrite" && rewrite_seen_cycle < 0 && cfg_arb_high_weight[7:0] == 8'd33)
      rewrite_seen_cycle = cycle;
  end

  // runs
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    for (int vl = 0; vl < NV; vl++) begin
      partner_capacity[vl] = 1000;
      latest_fccl[vl] = 0;
      fccl_seen[vl] = 1'b0;
    end
    for (int queue = 0; queue < NQ; queue++) begin
      granted_blocks_per_vl[queue] = 0;
      blocks_out_per_queue[queue] = 0;
      packets_out_per_queue[queue] = 0;
      event_blocks[queue] = 0;
      event_packets[queue] = 0;
    end
    default_tables();
    pause_history[0] = 1'b0;
    pause_history[1] = 1'b0;
    pause_history[2] = 1'b0;

    case (test_name)

      // one VL of one-block packets: a grant and a block every cycle
      "rate": begin
        longint first_cycle;
        longint grants_before;
        longint blocks_before;
        for (int count = 0; count < 3000; count++)
          source_add(0, make_packet(0, 1));
        start(1'b1);
        idle(200);
        first_cycle = cycle;
        grants_before = grants_total;
        blocks_before = blocks_out;
        idle(2000);
        $display("FIGURE arb_grants_per_cycle %0.3f", real'(grants_total - grants_before) / 2000.0);
        $display("FIGURE tx_blocks_per_cycle %0.3f", real'(blocks_out - blocks_before) / 2000.0);
        if (grants_total - grants_before < 1995)
          fail($sformatf("%0d grants in 2000 cycles", grants_total - grants_before));
        if (blocks_out - blocks_before < 1995)
          fail($sformatf("%0d blocks in 2000 cycles", blocks_out - blocks_before));
        wait_drained(5000);
      end

      // small partner buffers drained slowly; the partner model flags any overrun
      "starve": begin
        drain_percent = 30;
        fc_interval = 9;
        fc_delay = 2;
        // With fewer data VLs than buffer profiles the profiles are run in turn.
        for (int round = 0; round < (STARVE_PROFILES + NV - 1) / NV; round++) begin
          for (int vl = 0; vl < NV; vl++)
            partner_capacity[vl] = STARVE_CAPACITY[(round * NV + vl) % STARVE_PROFILES];
          for (int count = 0; count < 300; count++) begin
            for (int vl = 0; vl < NV; vl++) begin
              int profile;
              profile = (round * NV + vl) % STARVE_PROFILES;
              source_add(vl, make_packet(vl, $urandom_range(STARVE_SHORTEST[profile], STARVE_LONGEST[profile])));
            end
          end
          start(1'b1);
          wait_drained(200000);
        end
      end

      // weights, skipped entries and the high-priority limit against the model
      "arbitration": begin
        int scenario_grants;
        for (int scenario = 0; scenario < 4; scenario++) begin
          for (int entry = 0; entry < ARB_ENTRIES; entry++) begin
            cfg_arb_high_vl[entry * 4 +: 4] = 4'($urandom_range(NV - 1));
            cfg_arb_high_weight[entry * 8 +: 8] = ($urandom_range(2) == 0) ? 8'd0 : 8'($urandom_range(1, 20));
            cfg_arb_low_vl[entry * 4 +: 4] = 4'($urandom_range(NV + 1));
            cfg_arb_low_weight[entry * 8 +: 8] = ($urandom_range(3) == 0) ? 8'd0 : 8'($urandom_range(1, 100));
          end
          if (scenario == 0)
            cfg_arb_high_weight = '0;
          cfg_hp_limit = (scenario == 1) ? 8'd255 : (scenario == 2) ? 8'd0 : 8'd1;
          for (int queue = 0; queue < NQ; queue++) begin
            model_eligible[queue] = (queue < NV) && (queue != NV / 2 - 1) && (queue != NV - 2 || scenario != 2);
            model_length_count[queue] = 0;
            source_clear(queue);
          end
          for (int count = 0; count < 1000; count++) begin
            for (int queue = 0; queue < NV; queue++) begin
              if (model_eligible[queue]) begin
                packet_t packet;
                packet = make_packet(queue, ($urandom_range(5) == 0) ? $urandom_range(1, 66) : $urandom_range(1, 4));
                source_add(queue, packet);
                model_length_items[queue][model_length_count[queue]] = packet.blocks;
                model_length_count[queue]++;
              end
            end
          end
          grant_vl_log.delete();
          partner_capacity = '{default: 4000};
          // grants start once every active queue is full and every VL has its credit
          pcs_tx_pause <= 1'b1;
          start(1'b0);
          idle(120);
          link_open <= 1'b1;
          idle(100);
          pcs_tx_pause <= 1'b0;
          idle(3000);
          scenario_grants = grant_vl_log.size();
          $display("scenario %0d: %0d grants checked", scenario, scenario_grants);
          if (scenario_grants < 300)
            fail("too few grants to check");
          check_arbitration(0, scenario_grants);
          pcs_tx_pause <= 1'b1;
          idle(3);
          for (int waited = 0; waited < 20000 && (expected_out.size() > 0 || in_packet); waited++)
            idle(1);
          if (expected_out.size() != 0)
            fail("granted packets never left");
          for (int queue = 0; queue < NQ; queue++) begin
            source_clear(queue);
            pushed_clear(queue);
          end
          pcs_tx_pause <= 1'b0;
        end
      end

      // pause toggles; grant stop latency and blocks sent after pause
      "pause": begin
        for (int count = 0; count < 400; count++) begin
          for (int queue = 0; queue < NV; queue++)
            source_add(queue, make_packet(queue, $urandom_range(1, 66)));
        end
        start(1'b1);
        for (int burst = 0; burst < 100; burst++) begin
          idle($urandom_range(1, 200));
          pcs_tx_pause <= 1'b1;
          idle($urandom_range(1, 150));
          pcs_tx_pause <= 1'b0;
        end
        wait_drained(400000);
        $display("FIGURE blocks_after_pause %0d", blocks_after_pause_peak);
        if (blocks_after_pause_peak > PAUSE_BLOCKS)
          fail($sformatf("%0d blocks after pause, bound %0d", blocks_after_pause_peak, PAUSE_BLOCKS));
      end

      // source held back after a grant while more is granted, then pause (backlog bound)
      "backlog": begin
        for (int count = 0; count < 60; count++) begin
          for (int queue = 1; queue < 4; queue++)
            source_add(queue, make_packet(queue, 66));
        end
        for (int count = 0; count < 300; count++)
          source_add(0, make_packet(0, 1));
        start(1'b1);
        for (int round = 0; round < 10; round++) begin
          hold_first_cycles = 200;
          idle(150);
          pcs_tx_pause <= 1'b1;
          idle(300);
          pcs_tx_pause <= 1'b0;
          idle(50);
        end
        wait_drained(200000);
        $display("FIGURE blocks_after_pause %0d", blocks_after_pause_peak);
        $display("FIGURE outstanding_peak %0d", outstanding_peak);
        if (blocks_after_pause_peak > PAUSE_BLOCKS)
          fail($sformatf("%0d blocks after pause, bound %0d", blocks_after_pause_peak, PAUSE_BLOCKS));
        if (outstanding_peak < 10)
          fail("backlog never built up");
      end

      // grant pacing at several rates
      "pace": begin
        int rates [4] = '{256, 192, 100, 32};
        for (int queue = 0; queue < NV; queue++) begin
          for (int count = 0; count < 1500; count++)
            source_add(queue, make_packet(queue, $urandom_range(1, 66)));
        end
        start(1'b1);
        foreach (rates[index]) begin
          longint blocks_before;
          real measured;
          real wanted;
          cfg_pace_rate <= 9'(rates[index]);
          idle(300);
          blocks_before = granted_blocks_total;
          idle(8000);
          measured = real'(granted_blocks_total - blocks_before) / 8000.0;
          wanted = real'(rates[index]) / 256.0;
          $display("FIGURE pace_%0d_blocks_per_cycle %0.3f", rates[index], measured);
          if (measured > wanted + 0.01 || measured < wanted - 0.02)
            fail($sformatf("rate %0d gives %0.3f blocks per cycle", rates[index], measured));
        end
        cfg_pace_rate <= 9'd256;
        for (int queue = 0; queue < NQ; queue++)
          source_clear(queue);
        wait_drained(100000);
      end

      // tables rewritten under traffic, with VL15, credit limits and one-block packets
      "retable": begin
        drain_percent = 60;
        // Odd VLs carry one-block packets into small partner buffers. VL 2 and VL NV-3 get no traffic,
        // so an entry rewritten to them must never win.
        for (int vl = 0; vl < NV; vl++)
          partner_capacity[vl] = (vl % 2 == 1) ? $urandom_range(2, 8) : $urandom_range(MAX_PACKET_BLOCKS, 90);
        for (int count = 0; count < 3000; count++) begin
          int queue;
          queue = $urandom_range(NQ - 1);
          while (queue == 2 || queue == NV - 3)
            queue = queue + 1;
          source_add(queue, make_packet(queue, (queue % 2 == 0 && $urandom_range(7) == 0) ? $urandom_range(2, 66) : 1));
        end
        start(1'b1);
        fork
          begin
            for (int rewrite = 0; rewrite < 4000; rewrite++) begin
              idle($urandom_range(1, 6));
              for (int entry = 0; entry < ARB_ENTRIES; entry++) begin
                if ($urandom_range(3) == 0) begin
                  cfg_arb_high_vl[entry * 4 +: 4] = 4'($urandom_range(NV + 1));
                  cfg_arb_high_weight[entry * 8 +: 8] = ($urandom_range(2) == 0) ? 8'd0 : 8'($urandom_range(1, 3));
                end
                if ($urandom_range(3) == 0) begin
                  cfg_arb_low_vl[entry * 4 +: 4] = 4'($urandom_range(NV + 1));
                  cfg_arb_low_weight[entry * 8 +: 8] = ($urandom_range(4) == 0) ? 8'd0 : 8'($urandom_range(1, 3));
                end
              end
              cfg_hp_limit = 8'($urandom_range(0, 2));
            end
            default_tables();
          end
        join_none
        wait_drained(400000);
      end

      // The high table's only entry is rewritten while the table moves to it at every grant. A write
      // landing in cycle W governs the grants from cycle W + 3, and a rewrite of the current entry
      // applies at the next move.
      "rewrite": begin
        longint write_cycle;
        int vl_one_grants;
        int first_new;
        int run;
        cfg_hp_limit = 8'd255;
        cfg_arb_high_vl = '0;
        cfg_arb_high_weight = '0;
        cfg_arb_high_weight[7:0] = 8'd1;
        for (int count = 0; count < 2000; count++) begin
          source_add(0, make_packet(0, 1));
          source_add(1, make_packet(1, 1));
        end
        start(1'b1);
        idle(200);
        grant_vl_log.delete();
        grant_cycle_log.delete();
        idle(20);

        // entry 0 becomes VL1 with weight 33
        cfg_arb_high_vl[3:0] <= 4'd1;
        cfg_arb_high_weight[7:0] <= 8'd33;
        idle(2);
        write_cycle = rewrite_seen_cycle - 1;

        // back to VL0 with weight 1 in the second stay on VL1
        vl_one_grants = 0;
        for (int waited = 0; waited < 1000 && vl_one_grants < 40; waited++) begin
          idle(1);
          vl_one_grants = 0;
          foreach (grant_vl_log[index])
            vl_one_grants += int'(grant_vl_log[index] == 1);
        end
        cfg_arb_high_vl[3:0] <= 4'd0;
        cfg_arb_high_weight[7:0] <= 8'd1;
        idle(100);

        // last old grant at W + 2, then two whole stays of 33 on VL1, then VL0
        first_new = -1;
        foreach (grant_cycle_log[index]) begin
          if (first_new < 0 && grant_cycle_log[index] >= write_cycle + 3)
            first_new = index;
        end
        if (first_new < 1 || grant_cycle_log[first_new - 1] != write_cycle + 2 || grant_vl_log[first_new - 1] != 0)
          fail($sformatf("no VL0 grant in cycle W + 2 (write in cycle %0d)", write_cycle));
        run = 0;
        if (first_new >= 0) begin
          while (first_new + run < grant_vl_log.size() && grant_vl_log[first_new + run] == 1)
            run++;
          if (run != 66)
            fail($sformatf("%0d VL1 grants from cycle W + 3 (first on VL %0d in cycle %0d), expected 66",
                           run, grant_vl_log[first_new], grant_cycle_log[first_new]));
          else if (first_new + run >= grant_vl_log.size() || grant_vl_log[first_new + run] != 0)
            fail("no VL0 grant after the second stay on VL1");
        end
        $display("rewrite: write in cycle %0d, %0d VL1 grants in a row from cycle %0d", write_cycle, run,
                 (first_new >= 0) ? grant_cycle_log[first_new] : -1);
        for (int queue = 0; queue < NQ; queue++)
          source_clear(queue);
        default_tables();
        wait_drained(100000);
      end

      // everything at once, with gaps, VL15 and credit limits
      default: begin
        gap_percent = 20;
        drain_percent = 40;
        round_trip = 14;
        push_delay = 4;
        for (int vl = 0; vl < NV; vl++)
          partner_capacity[vl] = $urandom_range(MAX_PACKET_BLOCKS, 300);
        cfg_hp_limit = 8'd2;
        for (int entry = 0; entry < 8; entry++) begin
          cfg_arb_high_vl[entry * 4 +: 4] = 4'($urandom_range(NV - 1));
          cfg_arb_high_weight[entry * 8 +: 8] = 8'($urandom_range(0, 10));
        end
        for (int count = 0; count < 2000; count++) begin
          int queue;
          queue = $urandom_range(NQ - 1);
          source_add(queue, make_packet(queue, ($urandom_range(3) == 0) ? $urandom_range(1, 66) : $urandom_range(1, 3)));
        end
        start(1'b1);
        fork
          begin
            for (int burst = 0; burst < 40; burst++) begin
              idle($urandom_range(50, 400));
              pcs_tx_pause <= 1'b1;
              idle($urandom_range(1, 30));
              pcs_tx_pause <= 1'b0;
            end
          end
        join_none
        wait_drained(400000);
      end
    endcase

    check_events();
    $display("test %s: %0d packets, %0d blocks out, %0d errors", test_name, packets_out, blocks_out, errors);
    if (errors == 0 && packets_out > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #3000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
