`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int CHECKED_BITS = 64;
  localparam real PERIOD_NS = 10.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [511:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] force_data;
  logic         force_valid;
  logic         force_ready = 1'b0;

  nbe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .force_data  (force_data),
    .force_valid (force_valid),
    .force_ready (force_ready)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int   length [CHAINS];
  int   inverted [CHAINS];
  int   errors [CHAINS];
  int   first_error [CHAINS];
  logic seen [CHAINS];
  bit   pattern [CHAINS][MAX_LENGTH + CHECKED_BITS];

  // chain k is fed its own xorshift sequence, so that swapped or shortened
  // chains show up as differences
  function automatic void make_patterns(int cycles);
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e3779b9 ^ (32'h01000193 * (chain + 1));
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  endfunction

  initial begin
    int   longest;
    int   failed;
    int   bit_index;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) begin
        $display("SCAN FAIL: no length or inversion given for chain %0d", chain);
        $fatal(1, "missing plusarg");
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
        $fatal(1, "bad length");
      end
      longest = length[chain] > longest ? length[chain] : longest;
      errors[chain] = 0;
      first_error[chain] = -1;
    end
    make_patterns(longest + CHECKED_BITS);

    // Inputs change on the falling edge. After rising edge t the last flop
    // of a chain of length L holds the bit shifted in at edge t - L + 1.
    for (int cycle = 0; cycle <= longest + CHECKED_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = cycle - length[chain];
        if (bit_index >= 0 && bit_index < CHECKED_BITS) begin
          expected = pattern[chain][bit_index] ^ inverted[chain][0];
          seen[chain] = scan_out[chain];
          if (seen[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = bit_index;
              $display("chain %0d: bit %0d reads %b, expected %b", chain, bit_index, seen[chain], expected);
            end
            errors[chain]++;
          end
        end
        if (cycle < longest + CHECKED_BITS) begin
          scan_in[chain] = pattern[chain][cycle];
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("PASS chain %0d: %0d flops, %s, %0d bits", chain, length[chain],
                 inverted[chain] ? "inverted" : "not inverted", CHECKED_BITS);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %s, %0d of %0d bits differ, the first at bit %0d", chain,
                 length[chain], inverted[chain] ? "inverted" : "not inverted", errors[chain], CHECKED_BITS,
                 first_error[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
