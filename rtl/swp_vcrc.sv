// Packet VCRC, for the receive check and the transmit regeneration

// The VCRC takes the bits of each byte least significant first. We reverse each byte on the way in
// and each result byte on the way out, which is wiring only, and run a left-shifting CRC in between.
// We reduce every 32-bit word of a block to its contribution at the block end and sum the four words of
// each slice into a registered partial, which the next stage folds into the running CRC. In the last
// block the words past the covered bytes are dropped, so the fold sees a zero-padded block. We then move
// that block sum back over the padding and the running CRC forward over the covered words, each with a
// matrix chosen by the covered word count, so no byte shifter is needed.

module swp_vcrc
  import swp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic                   in_sop,
  input  logic                   in_eop,
  input  logic [BYTES_WIDTH-1:0] in_bytes,
  input  logic [BLOCK_BITS-1:0]  in_data,
  output logic                   out_valid,
  output logic [15:0]            out_crc
);

  localparam int CRC_BITS = 16;
  localparam int WORD_BITS = 32;
  localparam int WORDS = BLOCK_BITS / WORD_BITS;
  localparam int WORDS_PER_SLICE = SLICE_BITS / WORD_BITS;
  localparam int COUNT_WIDTH = $clog2(WORDS);
  localparam logic [CRC_BITS-1:0] POLYNOMIAL = 16'h100B;
  localparam logic [CRC_BITS-1:0] SEED = 16'hFFFF;

  // one zero bit through the CRC register, and its inverse
  function automatic logic [CRC_BITS-1:0] step_forward(logic [CRC_BITS-1:0] state);
    return {state[CRC_BITS-2:0], 1'b0} ^ (state[CRC_BITS-1] ? POLYNOMIAL : '0);
  endfunction

  function automatic logic [CRC_BITS-1:0] step_back(logic [CRC_BITS-1:0] state);
    return {state[0], state[CRC_BITS-1:1] ^ (state[0] ? POLYNOMIAL[CRC_BITS-1:1] : '0)};
  endfunction

  // coefficients of each block bit at the block end, by word and output bit
  function automatic logic [WORDS*CRC_BITS*WORD_BITS-1:0] word_rows();
    logic [WORDS*CRC_BITS*WORD_BITS-1:0] rows;
    logic [CRC_BITS-1:0] column;
    int word;
    int bit_index;
    rows = '0;
    column = POLYNOMIAL;
    for (int position = BLOCK_BITS - 1; position >= 0; position--) begin
      word = position / WORD_BITS;
      bit_index = WORD_BITS - 1 - position % WORD_BITS;
      for (int row = 0; row < CRC_BITS; row++)
        rows[(word * CRC_BITS + row) * WORD_BITS + bit_index] = column[row];
      column = step_forward(column);
    end
    return rows;
  endfunction

  // matrix of a whole zero block, by output bit
  function automatic logic [CRC_BITS*CRC_BITS-1:0] block_rows();
    logic [CRC_BITS*CRC_BITS-1:0] rows;
    logic [CRC_BITS-1:0] column;
    rows = '0;
    for (int input_bit = 0; input_bit < CRC_BITS; input_bit++) begin
      column = '0;
      column[input_bit] = 1'b1;
      for (int step = 0; step < BLOCK_BITS; step++)
        column = step_forward(column);
      for (int row = 0; row < CRC_BITS; row++)
        rows[row * CRC_BITS + input_bit] = column[row];
    end
    return rows;
  endfunction

  // Coefficient (row, input bit) for covered word count n sits at bit (row*16+input)*16+n. Forward
  // moves a state over n words; backward moves a block sum back over the 16-n padding words.
  function automatic logic [CRC_BITS*CRC_BITS*WORDS-1:0] count_coefficients(bit backward);
    logic [CRC_BITS*CRC_BITS*WORDS-1:0] coefficients;
    logic [CRC_BITS-1:0] column;
    int steps;
    coefficients = '0;
    for (int count = 0; count < WORDS; count++) begin
      steps = backward ? (WORDS - count) * WORD_BITS : count * WORD_BITS;
      for (int input_bit = 0; input_bit < CRC_BITS; input_bit++) begin
        column = '0;
        column[input_bit] = 1'b1;
        for (int step = 0; step < steps; step++)
          column = backward ? step_back(column) : step_forward(column);
        for (int row = 0; row < CRC_BITS; row++)
          coefficients[(row * CRC_BITS + input_bit) * WORDS + count] = column[row];
      end
    end
    return coefficients;
  endfunction

  // seed moved forward over n words, for a packet that ends in its first block
  function automatic logic [CRC_BITS*WORDS-1:0] seed_advances();
    logic [CRC_BITS*WORDS-1:0] advances;
    logic [CRC_BITS-1:0] state;
    state = SEED;
    for (int count = 0; count < WORDS; count++) begin
      advances[count * CRC_BITS +: CRC_BITS] = state;
      for (int step = 0; step < WORD_BITS; step++)
        state = step_forward(state);
    end
    return advances;
  endfunction

  localparam logic [WORDS*CRC_BITS*WORD_BITS-1:0] WORD_ROWS = word_rows();
  localparam logic [CRC_BITS*CRC_BITS-1:0] BLOCK_ROWS = block_rows();
  localparam logic [CRC_BITS*CRC_BITS*WORDS-1:0] FORWARD = count_coefficients(1'b0);
  localparam logic [CRC_BITS*CRC_BITS*WORDS-1:0] BACKWARD = count_coefficients(1'b1);
  localparam logic [CRC_BITS*WORDS-1:0] SEED_FORWARD = seed_advances();

  // Covered words of the last block. Packet lengths are 2 mod 4, so the bytes ahead of the VCRC field
  // are whole words; other byte counts are rounded down to a word.
  logic [COUNT_WIDTH-1:0] covered_words;
  logic [WORDS-1:0] word_keep;

  assign covered_words = COUNT_WIDTH'((in_bytes - BYTES_WIDTH'(2)) >> 2);

  always_comb begin
    for (int word = 0; word < WORDS; word++)
      word_keep[word] = !in_eop || (COUNT_WIDTH'(word) < covered_words);
  end

  // bytes in bit-reversed order
  logic [BLOCK_BITS-1:0] reversed_data;

  always_comb begin
    for (int index = 0; index < BLOCK_BITS; index++)
      reversed_data[index] = in_data[(index & ~7) + 7 - index % 8];
  end

  // word contributions and slice partial sums
  logic [CRC_BITS-1:0] word_sum [WORDS];
  logic [CRC_BITS-1:0] slice_sum [NUM_SLICES];

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      for (int row = 0; row < CRC_BITS; row++)
        word_sum[word][row] = ^(WORD_ROWS[(word * CRC_BITS + row) * WORD_BITS +: WORD_BITS]
                                & reversed_data[BLOCK_BITS - 1 - word * WORD_BITS -: WORD_BITS]);
    end
  end

  always_comb begin
    for (int slice = 0; slice < NUM_SLICES; slice++) begin
      slice_sum[slice] = '0;
      for (int word = slice * WORDS_PER_SLICE; word < (slice + 1) * WORDS_PER_SLICE; word++)
        slice_sum[slice] = slice_sum[slice] ^ (word_keep[word] ? word_sum[word] : '0);
    end
  end

  // Partial sum registers. The inputs have no register of their own, so they must come straight from
  // flops.
  logic [CRC_BITS-1:0] slice_sum_q [NUM_SLICES];
  logic valid_q;
  logic sop_q;
  logic eop_q;
  logic [COUNT_WIDTH-1:0] covered_words_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= in_valid;
  end

  always_ff @(posedge clk) begin
    sop_q <= in_sop;
    eop_q <= in_eop;
    covered_words_q <= covered_words;
    slice_sum_q <= slice_sum;
  end

  // block sum and running CRC
  logic [CRC_BITS-1:0] block_sum;
  logic [CRC_BITS-1:0] running;
  logic [CRC_BITS-1:0] running_next;
  logic [CRC_BITS-1:0] crc_state;

  always_comb begin
    block_sum = '0;
    for (int slice = 0; slice < NUM_SLICES; slice++)
      block_sum = block_sum ^ slice_sum_q[slice];
  end

  assign running = sop_q ? SEED : crc_state;

  always_comb begin
    for (int row = 0; row < CRC_BITS; row++)
      running_next[row] = ^(BLOCK_ROWS[row * CRC_BITS +: CRC_BITS] & running) ^ block_sum[row];
  end

  always_ff @(posedge clk) begin
    if (valid_q)
      crc_state <= running_next;
  end

  // last block: state forward over the covered words, block sum back over the padding
  logic [CRC_BITS-1:0] forward_row [CRC_BITS];
  logic [CRC_BITS-1:0] backward_row [CRC_BITS];
  logic [CRC_BITS-1:0] state_term;
  logic [CRC_BITS-1:0] block_term;

  logic [WORDS-1:0] count_select;
  logic [CRC_BITS-1:0] seed_term;

  always_comb begin
    for (int count = 0; count < WORDS; count++)
      count_select[count] = (covered_words_q == COUNT_WIDTH'(count));
  end

  always_comb begin
    for (int row = 0; row < CRC_BITS; row++) begin
      for (int input_bit = 0; input_bit < CRC_BITS; input_bit++) begin
        forward_row[row][input_bit] = |(FORWARD[(row * CRC_BITS + input_bit) * WORDS +: WORDS] & count_select);
        backward_row[row][input_bit] = |(BACKWARD[(row * CRC_BITS + input_bit) * WORDS +: WORDS] & count_select);
      end
    end
  end

  always_comb begin
    seed_term = '0;
    for (int count = 0; count < WORDS; count++)
      seed_term = seed_term | (count_select[count] ? SEED_FORWARD[count * CRC_BITS +: CRC_BITS] : '0);
  end

  always_comb begin
    for (int row = 0; row < CRC_BITS; row++) begin
      state_term[row] = ^(forward_row[row] & crc_state);
      block_term[row] = ^(backward_row[row] & block_sum);
    end
    if (sop_q)
      state_term = seed_term;
  end

  // result, low byte first with each byte reversed
  logic [CRC_BITS-1:0] result;
  logic [CRC_BITS-1:0] result_bytes;

  assign result = ~(state_term ^ block_term);

  always_comb begin
    for (int index = 0; index < CRC_BITS; index++)
      result_bytes[index] = result[(index & ~7) + 7 - index % 8];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= valid_q && eop_q;
  end

  always_ff @(posedge clk) begin
    if (valid_q && eop_q)
      out_crc <= result_bytes;
  end

endmodule
