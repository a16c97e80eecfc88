// Receive buffer: two banks of 256 rows, four 128-bit macros a bank

// Each queue owns a range of rows, used as one ring in each bank, and a ring of positions, two a
// row, that orders its blocks and keeps a bank bit and an end mark for each. A block goes into the
// bank that the reader does not use in that cycle, or with the reader idle into the queue's
// emptier ring. The admit limit of a queue is the free rows of its fuller ring less a spare row,
// so every block the partner may still send fits in either ring and the reader never yields.
// The reader takes granted packets in order through a next stage, which fetches the first bank
// tag, and a current stage, which reads one block every cycle.

module swp_rx_buffer
  import swp_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,

  // ranges
  input  logic [NUM_QUEUES*ROW_WIDTH-1:0]     cfg_region_first,
  input  logic [NUM_QUEUES*ROW_WIDTH-1:0]     cfg_region_last,
  input  logic [NUM_QUEUES-1:0]               credit_fits,
  output logic [NUM_QUEUES-1:0]               region_pending,
  output logic [NUM_QUEUES*ROW_WIDTH-1:0]     active_first,
  output logic [NUM_QUEUES*ROW_WIDTH-1:0]     active_last,
  output logic [NUM_QUEUES*8-1:0]             admit_limit,
  output logic [NUM_QUEUES*POSITION_WIDTH-1:0] release_base,

  // header of each queue in the ingress stages before its accept
  input  logic [NUM_QUEUES-1:0]               arriving,

  // packet accepted by ingress in this cycle
  input  logic                                accept_valid,
  input  logic [3:0]                          accept_queue,
  input  logic [LEN_WIDTH-1:0]                accept_len,

  // block write request
  input  logic                                write_valid,
  input  logic [3:0]                          write_queue,
  input  logic                                write_first,
  input  logic                                write_last,
  input  logic                                write_end,
  input  logic                                write_check,
  input  logic [LEN_WIDTH-1:0]                write_len,
  input  logic [BLOCK_BITS-1:0]               write_data,

  // late VCRC result of the oldest packet waiting for it
  input  logic                                check_valid,
  input  logic                                check_bad,

  // start of each stored packet
  output logic                                start_valid,
  output logic [POSITION_WIDTH-1:0]           start_position,
  output logic [POSITION_WIDTH-1:0]           start_next,
  output logic [ROW_WIDTH-1:0]                start_row0,
  output logic [ROW_WIDTH-1:0]                start_row1,

  // next granted packet
  input  logic                                read_valid,
  output logic                                read_ready,
  input  logic [3:0]                          read_queue,
  input  logic [POSITION_WIDTH-1:0]           read_position,
  input  logic [ROW_WIDTH-1:0]                read_row0,
  input  logic [ROW_WIDTH-1:0]                read_row1,
  input  logic [LEN_WIDTH-1:0]                read_len,

  // reader state for the release check
  output logic                                launch_valid,
  output logic [3:0]                          launch_queue,
  output logic [POSITION_WIDTH-1:0]           launch_position,
  output logic [ROW_WIDTH-1:0]                launch_row0,
  output logic [ROW_WIDTH-1:0]                launch_row1,
  output logic                                next_valid,
  output logic [3:0]                          next_queue,
  output logic [POSITION_WIDTH-1:0]           next_position,

  // ring space release
  input  logic [NUM_QUEUES-1:0]               queue_busy,
  input  logic                                release_valid,
  input  logic [3:0]                          release_queue,
  input  logic [POSITION_WIDTH-1:0]           release_position,
  input  logic [ROW_WIDTH-1:0]                release_row0,
  input  logic [ROW_WIDTH-1:0]                release_row1,

  // crossbar data
  output logic                                xbar_rxd_valid,
  output logic [BLOCK_BITS-1:0]               xbar_rxd_data,
  output logic                                xbar_rxd_sop,
  output logic                                xbar_rxd_eop,
  output logic [BYTES_WIDTH-1:0]              xbar_rxd_bytes,
  output logic                                xbar_rxd_bad,

  // memory BIST
  input  logic                                bist_active,
  input  logic                                bist_write,
  input  logic                                bist_read,
  input  logic                                bist_data,
  input  logic                                bist_clear,
  input  logic [BIST_ADDR_WIDTH-1:0]          bist_addr,
  output logic [2*NUM_SLICES-1:0]             bist_fail
);

  localparam int NQ = NUM_QUEUES;
  localparam int PW = POSITION_WIDTH;
  localparam int RW = ROW_WIDTH;
  localparam int CW = ROW_WIDTH + 1;
  localparam int LW = LEN_WIDTH;
  localparam int CHECK_DEPTH = 4;

  typedef struct packed {
    logic valid;
    logic pad;
    logic bank;
    logic sop;
    logic eop;
    logic bad;
  } read_meta_t;

  function automatic logic [RW-1:0] next_row(logic [RW-1:0] row, logic [RW-1:0] first, logic [RW-1:0] last);
    return (row == last) ? first : row + RW'(1);
  endfunction

  function automatic logic [PW-1:0] step_position(logic [PW-1:0] position, logic [RW-1:0] first, logic [RW-1:0] last);
    return position[0] ? {next_row(position[PW-1:1], first, last), 1'b0} : {position[PW-1:1], 1'b1};
  endfunction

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

  // ---------------------------------------------------------------------------------------------
  // ranges in force

  logic [RW-1:0] first_row [NQ];
  logic [RW-1:0] last_row [NQ];
  logic [CW-1:0] row_count [NQ];
  logic [RW-1:0] config_first [NQ];
  logic [RW-1:0] config_last [NQ];
  logic [CW-1:0] config_count [NQ];
  logic [NQ-1:0] config_differs;
  logic [NQ-1:0] apply;

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      config_first[q] = cfg_region_first[q*RW +: RW];
      config_last[q] = cfg_region_last[q*RW +: RW];
      config_count[q] = (config_last[q] >= config_first[q]) ? CW'(config_last[q]) - CW'(config_first[q]) + CW'(1) : '0;
      config_differs[q] = config_first[q] != first_row[q] || config_last[q] != last_row[q];
    end
  end

  // the ranges follow the configuration registers while in reset
  always_ff @(posedge clk) begin
    for (int q = 0; q < NQ; q++) begin
      if (!rst_n || apply[q]) begin
        first_row[q] <= config_first[q];
        last_row[q] <= config_last[q];
        row_count[q] <= config_count[q];
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // ring state: write tails, release point of the oldest live packet, reserved blocks

  logic [RW-1:0] tail [NQ][2];
  logic [PW-1:0] position_tail [NQ];
  logic [PW-1:0] release_point [NQ];
  logic [RW-1:0] release_row [NQ][2];
  logic [7:0]    reserve [NQ];
  logic          prefer1 [NQ];
  logic [7:0]    limit [NQ];

  logic [CW-1:0] used [NQ][2];
  logic [PW:0]   positions_used [NQ];
  logic [7:0]    limit_next [NQ];
  logic [NQ-1:0] ring_empty;

  // The admit limit is kept as running rooms per ring and for the positions, so that it is a
  // three-way minimum of registers. Space released in one cycle enters the rooms in the next,
  // which only holds the limit low for a cycle.
  logic signed [CW+1:0] row_room [NQ][2];
  logic signed [PW+1:0] position_room [NQ];
  logic [CW-1:0]        freed_rows [NQ][2];
  logic [PW:0]          freed_positions [NQ];
  logic [LW-1:0]        given_back [NQ];

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      logic signed [PW+1:0] fewer;
      for (int b = 0; b < 2; b++) begin
        used[q][b] = (tail[q][b] >= release_row[q][b]) ? CW'(tail[q][b]) - CW'(release_row[q][b])
                                                       : CW'(tail[q][b]) - CW'(release_row[q][b]) + row_count[q];
      end
      positions_used[q] = (position_tail[q] >= release_point[q]) ? (PW+1)'(position_tail[q]) - (PW+1)'(release_point[q])
                          : (PW+1)'(position_tail[q]) - (PW+1)'(release_point[q]) + {row_count[q], 1'b0};

      fewer = (row_room[q][0] < row_room[q][1]) ? (PW+2)'(row_room[q][0]) : (PW+2)'(row_room[q][1]);
      if (position_room[q] < fewer)
        fewer = position_room[q];
      limit_next[q] = (fewer <= 0) ? '0 : 8'(fewer);

      ring_empty[q] = release_point[q] == position_tail[q] && release_row[q][0] == tail[q][0]
                      && release_row[q][1] == tail[q][1] && reserve[q] == '0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // bank tags: bank and end mark of each position

  logic tag_bank [BUFFER_BLOCKS];
  logic tag_end [BUFFER_BLOCKS];

  // ---------------------------------------------------------------------------------------------
  // reader: next stage and current stage

  logic          n_valid;
  logic [3:0]    n_queue;
  logic [PW-1:0] n_position;
  logic [RW-1:0] n_row [2];
  logic [LW-1:0] n_len;
  logic [RW-1:0] n_first;
  logic [RW-1:0] n_last;

  logic          c_valid;
  logic [3:0]    c_queue;
  logic [PW-1:0] c_position;
  logic [PW-1:0] c_next;
  logic [RW-1:0] c_row [2];
  logic [LW-1:0] c_remaining;
  logic          c_sop;
  logic          c_pad;
  logic [RW-1:0] c_first;
  logic [RW-1:0] c_last;
  logic          c_bank;
  logic          c_end;
  logic          c_final;

  logic          c_last_issue;
  logic          n_to_c;
  logic          n_take;
  logic          reading;
  logic [PW-1:0] tag_address;
  logic [NQ-1:0] reader_holds;

  assign c_last_issue = c_valid && c_final;
  assign n_to_c = n_valid && (!c_valid || c_last_issue);
  assign n_take = read_valid && (!n_valid || n_to_c);
  assign read_ready = !n_valid || n_to_c;
  assign reading = c_valid && !c_pad;

  // One tag read a cycle: the next block of the current packet, or the first of the next packet.
  // The address is registered, from the values the stages take at the same edge.
  logic [PW-1:0] n_position_next;
  logic [PW-1:0] c_next_next;
  logic          c_valid_next;
  logic          c_final_next;

  always_comb begin
    n_position_next = n_take ? read_position : n_position;
    c_valid_next = n_to_c || (c_valid && !c_last_issue);
    if (n_to_c) begin
      c_next_next = step_position(n_position, n_first, n_last);
      c_final_next = n_len == LW'(1);
    end else if (c_valid) begin
      c_next_next = step_position(c_next, c_first, c_last);
      c_final_next = c_remaining == LW'(2);
    end else begin
      c_next_next = c_next;
      c_final_next = c_final;
    end
  end

  always_ff @(posedge clk) begin
    tag_address <= (!c_valid_next || c_final_next) ? n_position_next : c_next_next;
  end

  logic [1:0] tag_read;

  always_comb begin
    logic [1:0] stage [BUFFER_BLOCKS];
    for (int p = 0; p < BUFFER_BLOCKS; p++)
      stage[p] = {tag_bank[p], tag_end[p]};
    for (int level = 0; level < PW; level++) begin
      for (int i = 0; i < (BUFFER_BLOCKS >> (level + 1)); i++)
        stage[i] = tag_address[level] ? stage[2 * i + 1] : stage[2 * i];
    end
    tag_read = stage[0];
  end

  always_comb begin
    for (int q = 0; q < NQ; q++)
      reader_holds[q] = (n_valid && n_queue == 4'(q)) || (c_valid && c_queue == 4'(q));
  end

  // ---------------------------------------------------------------------------------------------
  // write side

  logic          write_bank;
  logic [RW-1:0] write_row;
  logic [PW-1:0] write_position;
  logic [PW-1:0] accepted_position;
  logic [PW-1:0] accepted_next;
  logic [PW-1:0] open_position;
  logic [LW-1:0] open_written;
  logic [LW-1:0] write_count;
  logic [PW:0]   accept_sum;
  logic [PW-1:0] accept_next;

  assign write_bank = reading ? !c_bank : prefer1[write_queue];
  assign write_row = tail[write_queue][write_bank];
  assign write_position = write_first ? accepted_position : open_position;

  // a short packet gives back the blocks it never wrote with its last one
  assign write_count = write_last ? write_len - (write_first ? LW'(0) : open_written) : LW'(1);

  assign accept_sum = {1'b0, position_tail[accept_queue]} + (PW+1)'(accept_len);
  assign accept_next = (accept_sum > {1'b0, last_row[accept_queue], 1'b1})
                       ? PW'(accept_sum - {row_count[accept_queue], 1'b0}) : accept_sum[PW-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_written <= '0;
      start_valid <= 1'b0;
    end else begin
      start_valid <= write_valid && write_first;
      if (write_valid)
        open_written <= write_first ? LW'(1) : open_written + LW'(1);
    end
    if (accept_valid) begin
      accepted_position <= position_tail[accept_queue];
      accepted_next <= accept_next;
    end
    if (write_valid)
      open_position <= step_position(write_position, first_row[write_queue], last_row[write_queue]);
    if (write_valid && write_first) begin
      start_position <= write_position;
      start_next <= accepted_next;
      start_row0 <= tail[write_queue][0];
      start_row1 <= tail[write_queue][1];
    end
  end

  // packets waiting for their VCRC result
  logic [PW-1:0]                  check_position [CHECK_DEPTH];
  logic [$clog2(CHECK_DEPTH)-1:0] check_write;
  logic [$clog2(CHECK_DEPTH)-1:0] check_read;
  logic                           check_push;
  logic                           mark_valid;
  logic [PW-1:0]                  mark_position;

  assign check_push = write_valid && write_last && write_check;
  assign mark_valid = check_valid && check_bad;
  assign mark_position = check_position[check_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_write <= '0;
      check_read <= '0;
    end else begin
      if (check_push)
        check_write <= check_write + 1'b1;
      if (check_valid)
        check_read <= check_read + 1'b1;
    end
    if (check_push)
      check_position[check_write] <= write_position;
  end

  logic [BUFFER_BLOCKS-1:0] write_select;
  logic [BUFFER_BLOCKS-1:0] mark_select;

  assign write_select = write_valid ? decode_position(write_position) : '0;
  assign mark_select = mark_valid ? decode_position(mark_position) : '0;

  always_ff @(posedge clk) begin
    for (int p = 0; p < BUFFER_BLOCKS; p++) begin
      if (write_select[p])
        tag_bank[p] <= write_bank;
      if (write_select[p])
        tag_end[p] <= write_end;
      else if (mark_select[p])
        tag_end[p] <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // ring bookkeeping, releases and range changes

  // rows and positions a release frees, counted into the rooms a cycle later
  logic [CW-1:0] freed_rows_next [NQ][2];
  logic [PW:0]   freed_positions_next [NQ];

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      logic          taken;
      logic          moving;
      logic [RW-1:0] row [2];
      logic [PW-1:0] position;
      taken = release_valid && release_queue == 4'(q);
      moving = taken || (!queue_busy[q] && !reader_holds[q]);
      row[0] = taken ? release_row0 : tail[q][0];
      row[1] = taken ? release_row1 : tail[q][1];
      position = taken ? release_position : position_tail[q];
      for (int b = 0; b < 2; b++) begin
        if (!moving)
          freed_rows_next[q][b] = '0;
        else if (row[b] >= release_row[q][b])
          freed_rows_next[q][b] = CW'(row[b]) - CW'(release_row[q][b]);
        else
          freed_rows_next[q][b] = CW'(row[b]) - CW'(release_row[q][b]) + row_count[q];
      end
      if (!moving)
        freed_positions_next[q] = '0;
      else if (position >= release_point[q])
        freed_positions_next[q] = (PW+1)'(position) - (PW+1)'(release_point[q]);
      else
        freed_positions_next[q] = (PW+1)'(position) - (PW+1)'(release_point[q]) + {row_count[q], 1'b0};
    end
  end

  // The sums come from registers, and the late accept picks one. A write hands back one block
  // to the other ring, and the blocks a short packet gives back enter both rings a cycle later.
  logic [7:0]           reserve_next [NQ];
  logic signed [CW+1:0] row_room_next [NQ][2];
  logic signed [PW+1:0] position_room_next [NQ];

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      logic                 accepted;
      logic                 written;
      logic [7:0]           reserve_written;
      logic signed [PW+1:0] positions_freed;
      accepted = accept_valid && accept_queue == 4'(q);
      written = write_valid && write_queue == 4'(q);
      reserve_written = reserve[q] - (written ? 8'(write_count) : 8'd0);
      reserve_next[q] = accepted ? reserve_written + 8'(accept_len) : reserve_written;
      for (int b = 0; b < 2; b++) begin
        logic signed [CW+1:0] grown;
        grown = row_room[q][b] + $signed({2'b00, freed_rows[q][b]}) + $signed({4'b0000, given_back[q]})
                + $signed((CW+2)'(written && write_bank != 1'(b)));
        row_room_next[q][b] = accepted ? grown - $signed((CW+2)'(accept_len)) : grown;
      end
      positions_freed = position_room[q] + $signed({1'b0, freed_positions[q]});
      position_room_next[q] = accepted ? positions_freed - $signed((PW+2)'(accept_len)) : positions_freed;
    end
  end

  // A range change is armed in the cycle where the queue is empty and idle, with no header of it
  // in the ingress input or parse stage and no write, and applies in the next. The armed cycle
  // holds the admit limit at zero, so no accept can meet the change. The input stage counts too,
  // because a header there would meet that zero limit and be refused within its credit.
  logic [NQ-1:0] apply_armed;
  logic [NQ-1:0] arm;

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      arm[q] = region_pending[q] && config_differs[q] && credit_fits[q] && ring_empty[q]
               && !queue_busy[q] && !reader_holds[q] && !arriving[q]
               && !(write_valid && write_queue == 4'(q));
      apply[q] = apply_armed[q] && region_pending[q] && config_differs[q] && credit_fits[q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      apply_armed <= '0;
    else
      apply_armed <= arm;
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < NQ; q++) begin
      if (!rst_n || apply[q]) begin
        position_tail[q] <= {config_first[q], 1'b0};
        release_point[q] <= {config_first[q], 1'b0};
        for (int b = 0; b < 2; b++) begin
          tail[q][b] <= config_first[q];
          release_row[q][b] <= config_first[q];
        end
        reserve[q] <= '0;
        prefer1[q] <= 1'b0;
        limit[q] <= (config_count[q] > CW'(1)) ? 8'(config_count[q] - CW'(1)) : '0;
        for (int b = 0; b < 2; b++) begin
          row_room[q][b] <= $signed({2'b00, config_count[q]}) - (CW+2)'(1);
          freed_rows[q][b] <= '0;
        end
        position_room[q] <= $signed({1'b0, config_count[q], 1'b0}) - (PW+2)'(1);
        freed_positions[q] <= '0;
        given_back[q] <= '0;
      end else begin
        if (accept_valid && accept_queue == 4'(q))
          position_tail[q] <= accept_next;
        for (int b = 0; b < 2; b++) begin
          if (write_valid && write_queue == 4'(q) && write_bank == 1'(b))
            tail[q][b] <= next_row(tail[q][b], first_row[q], last_row[q]);
        end
        reserve[q] <= reserve_next[q];

        // release up to the oldest live packet, or everything once the queue holds none
        if (release_valid && release_queue == 4'(q)) begin
          release_point[q] <= release_position;
          release_row[q][0] <= release_row0;
          release_row[q][1] <= release_row1;
        end else if (!queue_busy[q] && !reader_holds[q]) begin
          release_point[q] <= position_tail[q];
          release_row[q][0] <= tail[q][0];
          release_row[q][1] <= tail[q][1];
        end

        prefer1[q] <= row_room[q][1] > row_room[q][0];
        limit[q] <= arm[q] ? '0 : limit_next[q];
        freed_rows[q] <= freed_rows_next[q];
        freed_positions[q] <= freed_positions_next[q];
        given_back[q] <= (write_valid && write_queue == 4'(q)) ? write_count - LW'(1) : '0;
        position_room[q] <= position_room_next[q];
        row_room[q] <= row_room_next[q];
      end
    end
  end

  // The pending bit is high for every cycle in which the configured range differs from the
  // range in force, so a change that applies at once still shows for one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      region_pending <= '0;
    else
      region_pending <= config_differs & ~apply;
  end

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      active_first[q*RW +: RW] = first_row[q];
      active_last[q*RW +: RW] = last_row[q];
      admit_limit[q*8 +: 8] = limit[q];
      release_base[q*PW +: PW] = release_point[q];
    end
  end

  // ---------------------------------------------------------------------------------------------
  // macro pins

  logic                  pin_ce [2];
  logic                  pin_write [2];
  logic [RW-1:0]         pin_addr [2];
  logic [BLOCK_BITS-1:0] pin_wdata;
  logic [BLOCK_BITS-1:0] bank_rdata [2];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (!rst_n) begin
        pin_ce[b] <= 1'b0;
        pin_write[b] <= 1'b0;
      end else begin
        pin_ce[b] <= (write_valid && write_bank == 1'(b)) || (reading && c_bank == 1'(b));
        pin_write[b] <= write_valid && write_bank == 1'(b);
      end
      pin_addr[b] <= (write_valid && write_bank == 1'(b)) ? write_row : c_row[b];
    end
    pin_wdata <= write_data;
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
      swp_sram_256x128 u_sram (
        .clk         (clk),
        .test_mode   (test_mode),
        .ce          (pin_ce[b]),
        .write       (pin_write[b]),
        .addr        (pin_addr[b]),
        .wdata       (pin_wdata[BLOCK_BITS-1-SLICE_BITS*s -: SLICE_BITS]),
        .rdata       (bank_rdata[b][BLOCK_BITS-1-SLICE_BITS*s -: SLICE_BITS]),
        .bist_active (bist_active),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_data   (bist_data),
        .bist_clear  (bist_clear),
        .bist_addr   (bist_addr),
        .bist_fail   (bist_fail[b*NUM_SLICES+s])
      );
    end
  end

  // ---------------------------------------------------------------------------------------------
  // reader stages

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      if (n_take || n_to_c)
        n_valid <= n_take;
      if (n_to_c)
        c_valid <= 1'b1;
      else if (c_last_issue)
        c_valid <= 1'b0;
    end

    if (n_take) begin
      n_queue <= read_queue;
      n_position <= read_position;
      n_row[0] <= read_row0;
      n_row[1] <= read_row1;
      n_len <= read_len;
      n_first <= first_row[read_queue];
      n_last <= last_row[read_queue];
    end

    {c_bank, c_end} <= tag_read;

    if (n_to_c) begin
      c_queue <= n_queue;
      c_position <= n_position;
      c_next <= step_position(n_position, n_first, n_last);
      c_row[0] <= n_row[0];
      c_row[1] <= n_row[1];
      c_remaining <= n_len;
      c_final <= n_len == LW'(1);
      c_sop <= 1'b1;
      c_pad <= 1'b0;
      c_first <= n_first;
      c_last <= n_last;
    end else if (c_valid) begin
      c_position <= c_next;
      c_next <= step_position(c_next, c_first, c_last);
      c_remaining <= c_remaining - LW'(1);
      c_final <= c_remaining == LW'(2);
      c_sop <= 1'b0;

      // blocks after the end mark of a short packet are zero padding
      if (c_end)
        c_pad <= 1'b1;
      for (int b = 0; b < 2; b++) begin
        if (reading && c_bank == 1'(b))
          c_row[b] <= next_row(c_row[b], c_first, c_last);
      end
    end
  end

  // the first cycle of a packet in the current stage still holds its start
  assign launch_valid = c_valid && c_sop;
  assign launch_queue = c_queue;
  assign launch_position = c_position;
  assign launch_row0 = c_row[0];
  assign launch_row1 = c_row[1];
  assign next_valid = n_valid;
  assign next_queue = n_queue;
  assign next_position = n_position;

  // ---------------------------------------------------------------------------------------------
  // read pipeline: pins, macro, output register

  read_meta_t plan_meta;
  read_meta_t pin_meta;
  read_meta_t macro_meta;

  assign plan_meta = '{valid: c_valid, pad: c_pad, bank: c_bank, sop: c_valid && c_sop, eop: c_last_issue,
                       bad: c_last_issue && (c_pad || c_end)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_meta <= '0;
      macro_meta <= '0;
    end else begin
      pin_meta <= plan_meta;
      macro_meta <= pin_meta;
    end
  end

  // the byte count of a last block rides in its byte 63, which is cleared on the way out
  logic [BLOCK_BITS-1:0] out_data;

  always_comb begin
    out_data = macro_meta.pad ? '0 : bank_rdata[macro_meta.bank];
    if (macro_meta.eop)
      out_data[7:0] = '0;
  end

  // framing outputs are reset so that no control pin is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_rxd_valid <= 1'b0;
      xbar_rxd_sop <= 1'b0;
      xbar_rxd_eop <= 1'b0;
      xbar_rxd_bad <= 1'b0;
    end else begin
      xbar_rxd_valid <= macro_meta.valid;
      xbar_rxd_sop <= macro_meta.sop;
      xbar_rxd_eop <= macro_meta.eop;
      xbar_rxd_bad <= macro_meta.bad;
    end
    xbar_rxd_data <= out_data;
    xbar_rxd_bytes <= (macro_meta.eop && !macro_meta.pad) ? bank_rdata[macro_meta.bank][BYTES_WIDTH-1:0] : '0;
  end

  // ---------------------------------------------------------------------------------------------
  // checks

  // a write never finds its ring full, nor even short of the spare row
  always_ff @(posedge clk) begin
    if (rst_n && write_valid)
      assert (used[write_queue][write_bank] + CW'(2) <= row_count[write_queue])
        else $error("write into a full ring: queue %0d bank %0d", write_queue, write_bank);
    if (rst_n && accept_valid)
      assert (positions_used[accept_queue] + (PW+1)'(accept_len) < {row_count[accept_queue], 1'b0})
        else $error("accept beyond the position ring of queue %0d", accept_queue);
    if (rst_n && accept_valid)
      assert ((apply & (NQ'(1) << accept_queue)) == '0)
        else $error("range change of queue %0d meets an accept", accept_queue);
    if (rst_n && write_valid)
      assert ((apply & (NQ'(1) << write_queue)) == '0)
        else $error("range change of queue %0d meets a write", write_queue);
  end

endmodule
