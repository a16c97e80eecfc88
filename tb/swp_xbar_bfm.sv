// Crossbar model for the swp_port testbench

module swp_xbar_bfm
  import swp_pkg::*;
  import swp_ref_pkg::*;
(
  input  logic                   clk,
  input  logic                   xbar_init_req,
  output logic                   xbar_init_ack,

  input  logic                   xbar_rxreq_valid,
  input  logic [VL_WIDTH-1:0]    xbar_rxreq_vl,
  input  logic [TAG_WIDTH-1:0]   xbar_rxreq_tag,
  input  logic [PORT_WIDTH-1:0]  xbar_rxreq_port,
  input  logic [VL_WIDTH-1:0]    xbar_rxreq_ovl,
  input  logic [LEN_WIDTH-1:0]   xbar_rxreq_len,
  output logic                   xbar_rxgnt_valid,
  output logic [VL_WIDTH-1:0]    xbar_rxgnt_vl,
  output logic [TAG_WIDTH-1:0]   xbar_rxgnt_tag,
  input  logic                   xbar_rxd_valid,
  input  logic [BLOCK_BITS-1:0]  xbar_rxd_data,
  input  logic                   xbar_rxd_sop,
  input  logic                   xbar_rxd_eop,
  input  logic [BYTES_WIDTH-1:0] xbar_rxd_bytes,
  input  logic                   xbar_rxd_bad,

  output logic                   xbar_txreq_valid,
  output logic [VL_WIDTH-1:0]    xbar_txreq_vl,
  output logic [PORT_WIDTH-1:0]  xbar_txreq_src,
  output logic [LEN_WIDTH-1:0]   xbar_txreq_len,
  input  logic [NUM_QUEUES-1:0]  xbar_txreq_credit,
  input  logic                   xbar_txgnt_valid,
  input  logic [VL_WIDTH-1:0]    xbar_txgnt_vl,
  input  logic [PORT_WIDTH-1:0]  xbar_txgnt_src,
  output logic                   xbar_txd_valid,
  output logic [BLOCK_BITS-1:0]  xbar_txd_data,
  output logic                   xbar_txd_sop,
  output logic                   xbar_txd_eop,
  output logic [BYTES_WIDTH-1:0] xbar_txd_bytes,
  output logic                   xbar_txd_bad,

  input  logic                   pcs_tx_pause
);

  localparam int INIT_DELAY = 4;

  // initialization
  int init_count;
  bit init_busy;
  longint ack_low_edge;

  // receive side
  swp_packet outstanding[NUM_QUEUES][RX_TAGS];
  swp_packet ready_q[$];
  longint ready_edge[$];
  swp_packet rx_current;
  int rx_index;
  longint rx_last_edge;
  int max_req_latency;
  longint reqs_seen;
  longint req_edges[$];

  // transmit side
  int tx_credit[NUM_QUEUES];
  int push_queue;
  swp_packet tx_current;
  bit tx_active;
  int tx_index;
  longint tx_captured;
  longint tx_granted_total;
  longint grants_seen;
  longint grant_edges[$];
  longint grant_blocks_per_vl[NUM_QUEUES];
  longint vl15_push_edge[$];
  int max_outstanding;
  logic [1:0] pause_history;

  initial begin
    xbar_init_ack = 0;
    xbar_rxgnt_valid = 0;
    xbar_rxgnt_vl = '0;
    xbar_rxgnt_tag = '0;
    xbar_txreq_valid = 0;
    xbar_txreq_vl = '0;
    xbar_txreq_src = '0;
    xbar_txreq_len = '0;
    xbar_txd_valid = 0;
    xbar_txd_data = '0;
    xbar_txd_sop = 0;
    xbar_txd_eop = 0;
    xbar_txd_bytes = '0;
    xbar_txd_bad = 0;
    init_count = 0;
    init_busy = 0;
    ack_low_edge = -1;
    rx_current = null;
    tx_current = null;
    tx_active = 0;
    rx_last_edge = -10;
    max_req_latency = 0;
    reqs_seen = 0;
    tx_captured = 0;
    tx_granted_total = 0;
    grants_seen = 0;
    max_outstanding = 0;
    push_queue = 0;
    pause_history = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      tx_credit[q] = 0;
      grant_blocks_per_vl[q] = 0;
      for (int t = 0; t < RX_TAGS; t++)
        outstanding[q][t] = null;
    end
  end

  // every request, grant and data of this port is discarded
  function automatic void flush();
    for (int q = 0; q < NUM_QUEUES; q++) begin
      for (int t = 0; t < RX_TAGS; t++)
        outstanding[q][t] = null;
      rx_expect_q[q].clear();
      rx_either_q[q].clear();
      tx_tile_q[q].clear();
      tx_credit[q] = TX_QUEUE_DEPTH;
    end
    ready_q.delete();
    ready_edge.delete();
    rx_grant_q.delete();
    rx_grant_cmd_vl.delete();
    rx_grant_cmd_tag.delete();
    tx_deliver_q.delete();
    tx_expect_q.delete();
    vl15_push_edge.delete();
    rx_current = null;
    tx_current = null;
    tx_active = 0;
    tx_granted_total = tx_captured;
  endfunction

  // requests not yet granted
  function automatic int outstanding_count(int q);
    int count = 0;
    for (int t = 0; t < RX_TAGS; t++)
      if (outstanding[q][t] != null && outstanding[q][t].t_grant < 0)
        count++;
    return count;
  endfunction

  function automatic int tx_outstanding_blocks();
    return int'(tx_granted_total - tx_captured);
  endfunction

  function automatic bit quiet();
    int pending = ready_q.size() + rx_grant_q.size() + tx_deliver_q.size();
    for (int q = 0; q < NUM_QUEUES; q++)
      pending += outstanding_count(q) + tx_tile_q[q].size() + tx_source_q[q].size();
    return pending == 0 && rx_current == null && !tx_active;
  endfunction

  // ---------------------------------------------------------------
  // initialization handshake

  always @(posedge clk) begin
    init_busy = xbar_init_req || xbar_init_ack;
    if (xbar_init_req && !xbar_init_ack && !in_reset) begin
      init_count++;
      if (init_count >= INIT_DELAY) begin
        flush();
        xbar_init_ack <= 1;
        init_count = 0;
      end
    end else if (xbar_init_ack && !xbar_init_req) begin
      xbar_init_ack <= 0;
      xbar_init_done = 1;
      ack_low_edge = cycle + 1;
    end
    if (xbar_init_req)
      xbar_init_done = 0;
  end

  // The tile takes pushes and grants in every cycle in which xbar_init_req and
  // xbar_init_ack are both low, from the cycle in which the acknowledgement
  // falls. Outside reset that holds for every cycle driven from an edge that sees
  // xbar_init_req low. init_push_offset holds the first push and grant after a
  // handshake back by that many cycles.
  function automatic bit next_cycle_open();
    if (in_reset || xbar_init_req)
      return 0;
    if (xbar_init_ack)
      return init_push_offset == 0;
    return xbar_init_done && cycle + 1 >= ack_low_edge + init_push_offset;
  endfunction

  // ---------------------------------------------------------------
  // receive side: requests

  always @(posedge clk) begin
    if (xbar_rxreq_valid && !in_reset) begin
      int q;
      swp_packet p;
      check(!init_busy, "xbar_init_quiet", "request pushed during crossbar initialization");
      check((xbar_rxreq_vl < 4'(NUM_VLS)) || (xbar_rxreq_vl == 4'd15), "rx_request",
            $sformatf("request on input VL %0d", xbar_rxreq_vl));
      q = queue_of(xbar_rxreq_vl);
      if (q >= NUM_QUEUES) begin
        q = 0;
      end else if (rx_expect_q[q].size() == 0 && rx_either_q[q].size() == 0) begin
        fail("rx_request", $sformatf("request VL %0d tag %0d port %0d with no packet expected",
             xbar_rxreq_vl, xbar_rxreq_tag, xbar_rxreq_port));
      end else begin
        swp_packet previous;
        if (rx_expect_q[q].size() > 0) begin
          p = rx_expect_q[q].pop();
        end else begin
          p = rx_either_q[q].pop();
          rx_either_accepted++;
        end
        p.t_req = cycle;
        p.tag = int'(xbar_rxreq_tag);
        if (tracing())
          $display("trace %0d request VL %0d tag %0d port %0d packet %0d", cycle, xbar_rxreq_vl, xbar_rxreq_tag,
                   xbar_rxreq_port, p.id);
        reqs_seen++;
        req_edges.push_back(cycle);
        if (cycle - p.t_sop > max_req_latency)
          max_req_latency = int'(cycle - p.t_sop);
        check(int'(xbar_rxreq_port) == p.exp_port, "rx_request",
              $sformatf("packet %0d DLID %h port %0d expected %0d", p.id, p.dlid, xbar_rxreq_port, p.exp_port));
        if (p.ovl_either)
          check(int'(xbar_rxreq_ovl) == p.exp_ovl || int'(xbar_rxreq_ovl) == p.ovl_other, "map_same_row",
                $sformatf("packet %0d output VL %0d expected %0d or %0d", p.id, xbar_rxreq_ovl, p.exp_ovl, p.ovl_other));
        else
          check(int'(xbar_rxreq_ovl) == p.exp_ovl, "rx_request",
                $sformatf("packet %0d SL %0d port %0d output VL %0d expected %0d", p.id, p.sl, p.exp_port, xbar_rxreq_ovl, p.exp_ovl));
        p.exp_ovl = int'(xbar_rxreq_ovl);
        check(int'(xbar_rxreq_len) == p.exp_len, "rx_request",
              $sformatf("packet %0d length %0d expected %0d", p.id, xbar_rxreq_len, p.exp_len));
        // a tag may return once the tile has captured the grant of its earlier request
        previous = outstanding[q][xbar_rxreq_tag];
        check(previous == null || (previous.t_grant >= 0 && previous.t_grant < cycle), "rx_tag_unique",
              $sformatf("VL %0d tag %0d of packet %0d reused while packet %0d, requested at %0d, is not granted",
              xbar_rxreq_vl, xbar_rxreq_tag, p.id, (previous == null) ? -1 : previous.id,
              (previous == null) ? -1 : previous.t_req));
        outstanding[q][xbar_rxreq_tag] = p;
        ready_q.push_back(p);
        ready_edge.push_back(cycle + rx_loop_delay);
      end
    end
  end

  // ---------------------------------------------------------------
  // receive side: grants, one a cycle

  function automatic bit grantable(swp_packet p);
    return !rx_port_blocked[p.exp_port] && !rx_vl_blocked[p.vl];
  endfunction

  always @(posedge clk) begin
    int pick;
    xbar_rxgnt_valid <= 0;
    pick = -1;
    if (next_cycle_open() && rx_grant_enable) begin
      if (rx_grant_mode == 2) begin
        if (rx_grant_cmd_vl.size() > 0) begin
          int q;
          q = queue_of(4'(rx_grant_cmd_vl[0]));
          foreach (ready_q[i])
            if (pick < 0 && queue_of(ready_q[i].vl) == q && ready_q[i].tag == rx_grant_cmd_tag[0] && ready_edge[i] <= cycle)
              pick = i;
          if (pick >= 0) begin
            void'(rx_grant_cmd_vl.pop_front());
            void'(rx_grant_cmd_tag.pop_front());
          end
        end
      end else begin
        int candidates[$];
        candidates.delete();
        foreach (ready_q[i])
          if (ready_edge[i] <= cycle && grantable(ready_q[i]))
            candidates.push_back(i);
        if (candidates.size() > 0)
          pick = (rx_grant_mode == 1) ? candidates[$urandom_range(candidates.size() - 1)] : candidates[0];
      end
    end
    if (force_rxgnt) begin
      xbar_rxgnt_valid <= 1;
      xbar_rxgnt_vl <= force_rxgnt_vl;
      xbar_rxgnt_tag <= force_rxgnt_tag;
      force_rxgnt = 0;
    end else if (pick >= 0) begin
      swp_packet p;
      p = ready_q[pick];
      ready_q.delete(pick);
      ready_edge.delete(pick);
      xbar_rxgnt_valid <= 1;
      xbar_rxgnt_vl <= p.vl;
      xbar_rxgnt_tag <= TAG_WIDTH'(p.tag);
      p.t_grant = cycle + 1;
      rx_grant_q.push_back(p);
      if (tracing())
        $display("trace %0d grant VL %0d tag %0d packet %0d", cycle + 1, p.vl, p.tag, p.id);
    end
  end

  // ---------------------------------------------------------------
  // receive side: packet data, in grant order and back to back

  // a granted packet starts D + 1 edges after the grant is captured, or right after the previous packet
  function automatic longint first_block_due(swp_packet p);
    longint due = p.t_grant + RX_GRANT_TO_DATA + 1;
    if (rx_last_edge + 1 > due)
      due = rx_last_edge + 1;
    return due;
  endfunction

  always @(posedge clk) begin
    if (in_reset) begin
      rx_current = null;
    end else if (xbar_rxd_valid) begin
      if (rx_current == null) begin
        check(xbar_rxd_sop, "rx_framing", "xbar_rxd block without sop outside a packet");
        if (rx_grant_q.size() == 0) begin
          fail("rx_grant_order", "xbar_rxd packet with no granted packet outstanding");
        end else begin
          longint due;
          rx_current = rx_grant_q.pop_front();
          rx_index = 0;
          if (tracing())
            $display("trace %0d data first block of packet %0d", cycle, rx_current.id);
          rx_current.t_first = cycle;
          due = first_block_due(rx_current);
          check(cycle == due, "rx_grant_to_data",
                $sformatf("packet %0d VL %0d tag %0d first block at %0d, due at %0d (grant captured %0d, previous end %0d)",
                rx_current.id, rx_current.vl, rx_current.tag, cycle, due, rx_current.t_grant, rx_last_edge));
        end
      end else begin
        check(!xbar_rxd_sop, "rx_framing", $sformatf("sop inside packet %0d", rx_current.id));
        note_check("rx_back_to_back");
      end
      if (rx_current != null) begin
        int last;
        bit same;
        last = rx_current.exp_len - 1;
        if (rx_index == last) begin
          int valid_bytes;
          valid_bytes = (rx_current.exp_last_bytes == 0) ? 64 : int'(rx_current.exp_last_bytes);
          same = 1;
          for (int i = 0; i < valid_bytes; i++)
            if (byte_of(xbar_rxd_data, i) !== byte_of(rx_current.exp_blocks[rx_index], i))
              same = 0;
        end else begin
          same = (xbar_rxd_data === rx_current.exp_blocks[rx_index]);
        end
        check(same, "rx_data", $sformatf("packet %0d VL %0d block %0d of %0d differs; seen %h.. expected %h..",
              rx_current.id, rx_current.vl, rx_index, last + 1, xbar_rxd_data[511:448], rx_current.exp_blocks[rx_index][511:448]));
        check(xbar_rxd_eop == (rx_index == last), "rx_framing",
              $sformatf("packet %0d eop %0b at block %0d of %0d", rx_current.id, xbar_rxd_eop, rx_index, last + 1));
        rx_blocks_out++;
        if (rx_index == last) begin
          if (rx_current.check_last_bytes)
            check(xbar_rxd_bytes == rx_current.exp_last_bytes, "rx_data",
                  $sformatf("packet %0d bytes %0d expected %0d", rx_current.id, xbar_rxd_bytes, rx_current.exp_last_bytes));
          check(xbar_rxd_bad == rx_current.exp_bad, "rx_bad",
                $sformatf("packet %0d bad %0b expected %0b (vcrc %0b length %0b pcs error block %0d)", rx_current.id,
                xbar_rxd_bad, rx_current.exp_bad, rx_current.vcrc_error, rx_current.length_error, rx_current.err_block));
          if (outstanding[queue_of(rx_current.vl)][rx_current.tag] == rx_current)
            outstanding[queue_of(rx_current.vl)][rx_current.tag] = null;
          rx_delivered++;
          rx_last_edge = cycle;
          rx_current = null;
        end else begin
          rx_index++;
        end
      end
    end else if (rx_current != null) begin
      fail("rx_back_to_back", $sformatf("gap inside packet %0d at block %0d on xbar_rxd", rx_current.id, rx_index));
    end else if (rx_grant_q.size() > 0 && !init_busy) begin
      if (cycle == first_block_due(rx_grant_q[0]))
        fail("rx_grant_to_data", $sformatf("packet %0d VL %0d tag %0d granted at %0d has not started at %0d",
             rx_grant_q[0].id, rx_grant_q[0].vl, rx_grant_q[0].tag, rx_grant_q[0].t_grant, cycle));
    end
  end

  // ---------------------------------------------------------------
  // transmit side: grants, descriptor pushes and credit returns, in that order each cycle

  always @(posedge clk) begin
    pause_history <= {pause_history[0], pcs_tx_pause};
    if (!in_reset && xbar_txgnt_valid) begin
      int q;
      int outstanding_blocks;
      q = queue_of(xbar_txgnt_vl);
      outstanding_blocks = tx_outstanding_blocks();
      check((xbar_txgnt_vl < 4'(NUM_VLS)) || (xbar_txgnt_vl == 4'd15), "tx_grant",
            $sformatf("grant on VL %0d", xbar_txgnt_vl));
      check(!init_busy, "xbar_init_quiet", "grant during crossbar initialization");
      check(link_open || cycle - link_closed_since < 4, "link_closed_no_grant", "grant while the link is closed");
      check(!pause_history[1], "tx_pause_stop", "grant two cycles after pause was captured");
      check(outstanding_blocks <= TX_LATENCY_BLOCKS, "tx_granted_bound",
            $sformatf("%0d blocks granted but not received at a new grant", outstanding_blocks));
      if (outstanding_blocks > max_outstanding)
        max_outstanding = outstanding_blocks;
      if (tx_tile_q[q].size() == 0) begin
        fail("tx_grant", $sformatf("grant VL %0d source %0d with no descriptor queued", xbar_txgnt_vl, xbar_txgnt_src));
      end else begin
        swp_packet p;
        int len;
        p = tx_tile_q[q].pop();
        len = p.blocks.size();
        check(int'(xbar_txgnt_src) == p.src, "tx_grant",
              $sformatf("grant VL %0d source %0d, queue head source %0d", xbar_txgnt_vl, xbar_txgnt_src, p.src));
        // a grant made before the tile saw the link drop belongs to the old link
        if (q != VL15_INDEX && cycle - partner_reset_edge > 3) begin
          int limit;
          logic [11:0] granted_after;
          limit = fccl_at(q, cycle - 2);
          granted_after = tx_granted_blocks[q] + 12'(len);
          check(limit >= 0 && ((12'(limit) - granted_after) <= 12'd2048), "tx_credit_no_overrun",
                $sformatf("VL %0d granted %0d blocks in total, partner limit %0d", q, granted_after, limit));
          tx_granted_blocks[q] = granted_after;
          if (vl15_push_edge.size() > 0)
            check(cycle - vl15_push_edge[0] < 5, "tx_vl15_first",
                  $sformatf("data VL %0d granted while a VL15 descriptor waits since %0d", q, vl15_push_edge[0]));
        end else if (q == VL15_INDEX) begin
          void'(vl15_push_edge.pop_front());
        end
        tx_granted_total += len;
        grant_blocks_per_vl[q] += len;
        grants_seen++;
        grant_edges.push_back(cycle);
        tx_granted++;
        p.t_deliver = cycle + tx_data_delay - 1;
        if (tx_random_delay_max > 0 && int'($urandom_range(99)) < tx_random_delay_percent)
          p.t_deliver += $urandom_range(tx_random_delay_max);
        tx_deliver_q.push_back(p);
        tx_expect_q.push_back(tx_expected(p, int'(vl_of_queue(q))));
      end
    end

    // descriptor pushes against credits
    xbar_txreq_valid <= 0;
    if (force_txreq) begin
      xbar_txreq_valid <= 1;
      xbar_txreq_vl <= force_txreq_vl;
      xbar_txreq_src <= 6'd63;
      xbar_txreq_len <= 7'd1;
      force_txreq = 0;
    end else if (next_cycle_open() && tx_push_enable) begin
      for (int k = 0; k < NUM_QUEUES; k++) begin
        int q;
        q = (push_queue + k) % NUM_QUEUES;
        if (tx_source_q[q].size() > 0 && tx_credit[q] > 0) begin
          swp_packet p;
          p = tx_source_q[q].pop();
          xbar_txreq_valid <= 1;
          xbar_txreq_vl <= vl_of_queue(q);
          xbar_txreq_src <= 6'(p.src);
          xbar_txreq_len <= 7'(p.blocks.size());
          p.t_push = cycle + 1;
          tx_tile_q[q].push(p);
          tx_credit[q]--;
          if (q == VL15_INDEX)
            vl15_push_edge.push_back(cycle + 1);
          push_queue = (q + 1) % NUM_QUEUES;
          break;
        end
      end
    end
    // credits are usable from the next edge, as through one crossbar stage
    if (!in_reset) begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (xbar_txreq_credit[q]) begin
          tx_credit[q]++;
          check(tx_credit[q] + tx_tile_q[q].size() <= TX_QUEUE_DEPTH, "tx_queue_credit",
                $sformatf("queue %0d: %0d credits with %0d descriptors held", q, tx_credit[q], tx_tile_q[q].size()));
        end
      end
    end
    if (xbar_txd_valid)
      tx_captured++;
    if (tracing() && xbar_txgnt_valid)
      $display("trace %0d transmit grant VL %0d source %0d", cycle, xbar_txgnt_vl, xbar_txgnt_src);
    if (tracing() && xbar_txd_valid)
      $display("trace %0d xbar_txd sop %b eop %b bytes %0d data %h..", cycle, xbar_txd_sop, xbar_txd_eop, xbar_txd_bytes,
               xbar_txd_data[511:448]);
  end

  // ---------------------------------------------------------------
  // transmit side: granted packets in grant order, each back to back

  always @(posedge clk) begin
    xbar_txd_valid <= 0;
    xbar_txd_sop <= 0;
    xbar_txd_eop <= 0;
    xbar_txd_bad <= 0;
    if (!init_busy && !in_reset) begin
      // The simulator (Verilator 5.046) dropped the null test of tx_current from a nested start
      // condition, and a packet in progress was replaced by the next one. We keep the busy state
      // in a bit.
      bit start;
      start = 0;
      if (!tx_active && !tx_deliver_hold && tx_deliver_q.size() > 0)
        start = (tx_deliver_q[0].t_deliver <= cycle);
      if (start) begin
        tx_current = tx_deliver_q.pop_front();
        tx_index = 0;
        tx_active = 1;
      end
      if (tx_active) begin
        int last;
        last = tx_current.blocks.size() - 1;
        if (tracing())
          $display("trace %0d crossbar presents packet %0d block %0d of %0d", cycle, tx_current.id, tx_index, last + 1);
        xbar_txd_valid <= 1;
        xbar_txd_data <= tx_current.blocks[tx_index];
        xbar_txd_sop <= (tx_index == 0);
        xbar_txd_eop <= (tx_index == last);
        xbar_txd_bytes <= (tx_index == last) ? tx_current.wire_last_bytes : 6'(0);
        xbar_txd_bad <= (tx_index == last) && tx_current.tx_bad;
        if (tx_index == last) begin
          tx_current = null;
          tx_active = 0;
        end else begin
          tx_index++;
        end
      end
    end
  end

endmodule
