// Unit testbench of swp_vcrc against a bit-serial InfiniBand VCRC

`timescale 1ns/1ps

module swp_vcrc_tb;
  import swp_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_sop = 1'b0;
  logic in_eop = 1'b0;
  logic [BYTES_WIDTH-1:0] in_bytes = '0;
  logic [BLOCK_BITS-1:0] in_data = '0;
  logic out_valid;
  logic [15:0] out_crc;

  swp_vcrc dut (.*);

  always #0.5555 clk = !clk;

  // Bit-serial InfiniBand VCRC over bytes 0 .. length-3 (reflected polynomial 0xD008), returned as
  // the two VCRC bytes in packet order.
  function automatic logic [15:0] reference_vcrc(ref byte unsigned packet[$]);
    logic [15:0] state;
    state = 16'hFFFF;
    for (int index = 0; index < packet.size() - 2; index++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if (state[0] ^ packet[index][bit_index])
          state = (state >> 1) ^ 16'hD008;
        else
          state = state >> 1;
      end
    end
    state = ~state;
    return {state[7:0], state[15:8]};
  endfunction

  // expected results and their cycles
  logic [15:0] expected_crc[$];
  longint expected_cycle[$];
  longint cycle = 0;
  int checked = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (expected_cycle.size() > 0 && expected_cycle[0] == cycle) begin
        if (!out_valid) begin
          $display("ERROR cycle %0d: out_valid missing", cycle);
          errors++;
        end
        else if (out_crc !== expected_crc[0]) begin
          $display("ERROR cycle %0d: crc %h, expected %h", cycle, out_crc, expected_crc[0]);
          errors++;
        end
        checked++;
        void'(expected_cycle.pop_front());
        void'(expected_crc.pop_front());
      end
      else if (out_valid) begin
        $display("ERROR cycle %0d: unexpected out_valid", cycle);
        errors++;
      end
    end
  end

  // one packet, back to back blocks, random bytes past its end
  task automatic send_bytes(byte unsigned packet[$], logic [15:0] expected);
    int length;
    int blocks;
    length = packet.size();
    blocks = (length + 63) / 64;
    for (int block = 0; block < blocks; block++) begin
      in_valid <= 1'b1;
      in_sop <= (block == 0);
      in_eop <= (block == blocks - 1);
      in_bytes <= BYTES_WIDTH'(length - 64 * block);
      for (int index = 0; index < 64; index++) begin
        if (64 * block + index < length)
          in_data[BLOCK_BITS - 1 - 8 * index -: 8] <= packet[64 * block + index];
        else
          in_data[BLOCK_BITS - 1 - 8 * index -: 8] <= 8'($urandom);
      end
      if (block == blocks - 1) begin
        expected_crc.push_back(expected);
        expected_cycle.push_back(cycle + VCRC_LATENCY);
      end
      @(posedge clk);
    end
    in_valid <= 1'b0;
    in_sop <= 1'b0;
    in_eop <= 1'b0;
    in_data <= {16{32'($urandom)}};
  endtask

  // random packet of 4*words+2 bytes against the reference
  task automatic send_packet(int words);
    byte unsigned packet[$];
    for (int index = 0; index < 4 * words + 2; index++)
      packet.push_back(8'($urandom));
    send_bytes(packet, reference_vcrc(packet));
  endtask

  task automatic idle(int cycles);
    for (int count = 0; count < cycles; count++)
      @(posedge clk);
  endtask

  int packets = 0;
  int words;
  byte unsigned example[$];

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Known packet of 26 bytes (local route header and 16 payload bytes) with its VCRC e5 34, checked
    // against the reference and then against the fixed value.
    example = {8'h00, 8'h02, 8'h00, 8'h01, 8'h00, 8'h06, 8'h00, 8'h02, 8'h00, 8'h01};
    for (int index = 2; index < 16; index++)
      example.push_back(8'(index));
    example.push_back(8'he5);
    example.push_back(8'h34);
    if (reference_vcrc(example) !== 16'he534) begin
      $display("ERROR: reference VCRC of the known packet %h, expected e534", reference_vcrc(example));
      errors++;
    end
    send_bytes(example, 16'he534);
    packets++;

    // every last-block class for one, two, three and 66 blocks, back to back
    for (int blocks = 1; blocks <= 3; blocks++) begin
      for (int last_words = 0; last_words < 16; last_words++) begin
        words = 16 * (blocks - 1) + last_words;
        send_packet(words);
        packets++;
      end
    end
    for (int last_words = 0; last_words < 16; last_words++) begin
      send_packet(16 * 65 + last_words);
      packets++;
    end

    // random lengths with random gaps
    for (int count = 0; count < 3000; count++) begin
      if ($urandom_range(3) == 0)
        words = $urandom_range(1055);
      else
        words = $urandom_range(64);
      send_packet(words);
      packets++;
      if ($urandom_range(2) == 0)
        idle($urandom_range(3));
    end

    idle(8);
    if (expected_cycle.size() != 0) begin
      $display("ERROR: %0d results never came", expected_cycle.size());
      errors++;
    end
    $display("packets %0d, results checked %0d, errors %0d", packets, checked, errors);
    if (errors == 0 && checked == packets)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
