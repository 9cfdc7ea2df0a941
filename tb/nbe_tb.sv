`timescale 1ns/1ps

module nbe_tb #(
  parameter int LANES = 2
);

  localparam int BEAT_DEPTH = 65536;
  localparam int WORD_DEPTH = 131072;
  localparam int SEGMENT_DEPTH = 512;

  localparam int RESET_CYCLES = 8;
  localparam int CLEAR_CYCLES = 3 + 256;
  localparam int CLEAR_MARGIN = 16;
  localparam int QUIET_CYCLES = 32;
  localparam int STALL_LIMIT = 8192;
  localparam int MISMATCH_LIMIT = 8;
  localparam int DRAIN_WORDS = 1024;
  localparam int TAIL_WORDS = 8;
  localparam int TAIL_HOLD = 100;

  // in_ready and force_valid may still be high in the cycles before the
  // reset pipeline reaches the units, so they are judged from the fifth
  // cycle of a reset on
  localparam int RESET_GRACE = 4;

  localparam logic [15:0] KIND_BEAT = 16'h0000;
  localparam logic [15:0] KIND_SEGMENT = 16'h0001;
  localparam logic [15:0] KIND_END = 16'h0002;
  localparam logic [15:0] KIND_EMPTY = 16'hffff;

  localparam logic [3:0] OP_PAIRS = 4'd2;
  localparam logic [3:0] OP_DRAIN = 4'd5;

  typedef enum int {PHASE_RESET, PHASE_RUN, PHASE_QUIET} phase_t;
  typedef enum int {CUT_BEAT, CUT_WORD, CUT_PAIRS} cut_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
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

  // clock
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    // verilator lint_off ZERODLY
    forever #(period_ns / 2.0) clk = ~clk;
    // verilator lint_on ZERODLY
  end

  // options
  string test_name = "";
  int    seed = 1;
  bit    gaps = 1'b0;
  bit    backpressure = 1'b0;
  bit    is_workload = 1'b0;
  bit    is_steps = 1'b0;
  bit    is_drain = 1'b0;
  bit    is_reset = 1'b0;

  // case files
  logic [527:0] beats [BEAT_DEPTH];
  logic [143:0] words [WORD_DEPTH];
  bit           header [BEAT_DEPTH];

  int beat_first [SEGMENT_DEPTH];
  int beat_last [SEGMENT_DEPTH];
  int word_first [SEGMENT_DEPTH];
  int word_last [SEGMENT_DEPTH];
  int segment_total = 0;
  int beat_lines = 0;
  int word_lines = 0;
  int beat_total = 0;
  int word_total = 0;

  // run state
  bit      running = 1'b0;
  phase_t  phase = PHASE_RESET;
  longint  cycle = 0;
  longint  cycle_limit = 0;
  int      segment = -1;
  int      low_count = 0;
  int      high_count = 0;
  bit      reset_armed = 1'b0;
  bit      ready_seen = 1'b0;
  int      reset_left = RESET_CYCLES;
  int      quiet_left = 0;
  int      idle_cycles = 0;

  int      present_index = 0;
  int      beat_end = 0;
  int      expect_index = 0;
  int      expect_end = 0;
  int      segment_words = 0;
  int      mismatches = 0;
  bit      beat_taken = 1'b0;
  bit      word_taken = 1'b0;
  bit      held_valid = 1'b0;
  logic [127:0] held_data = '0;

  int      gap_left = 0;
  int      ready_left = 0;
  bit      ready_level = 1'b1;
  int      hold_left = 0;
  int      hold_at = 0;

  bit      cut_planned = 1'b0;
  bit      cut_armed = 1'b0;
  bit      keep_valid = 1'b0;
  cut_t    cut_kind = CUT_BEAT;
  int      cut_beat = 0;
  int      cut_word = 0;
  int      cut_delay = 0;
  int      cut_left = 0;
  int      cut_count = 0;

  int      pairs_header = -1;
  int      drain_header = -1;
  longint  workload_entries = 0;
  longint  pairs_cycle = -1;
  longint  drain_cycle = -1;
  longint  first_valid_cycle = -1;

  logic         next_rst_n = 1'b0;
  logic         next_in_valid = 1'b0;
  logic [511:0] next_in_data = '0;
  logic         next_force_ready = 1'b0;

  logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  // random numbers come from tasks, because the simulators may skip or
  // repeat a function call with side effects inside an expression
  task automatic draw(output logic [31:0] value);
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    value = 32'((random_state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endtask

  task automatic pick(input int limit, output int value);
    logic [31:0] bits;
    draw(bits);
    value = (limit <= 1) ? 0 : int'(bits % 32'(limit));
  endtask

  task automatic fill_garbage(output logic [511:0] value);
    logic [31:0] bits;
    for (int k = 0; k < 16; k++) begin
      draw(bits);
      value[32*k +: 32] = bits;
    end
  endtask

  function automatic string describe(input logic [127:0] word);
    return $sformatf("fx %h fy %h fz %h pad %h last %b",
                     word[39:0], word[79:40], word[119:80], word[126:120], word[127]);
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL: cycle %0d, segment %0d: %s", cycle, segment, message);
    $fatal(1, "%s", message);
  endtask

  // load and index the case
  task automatic load_case();
    string folder;
    int    index;
    int    start;
    logic [15:0] kind;

    folder = {"tests/cases/", test_name};
    for (int i = 0; i < BEAT_DEPTH; i++) beats[i] = {KIND_EMPTY, 512'b0};
    for (int i = 0; i < WORD_DEPTH; i++) words[i] = {KIND_EMPTY, 128'b0};
    for (int i = 0; i < BEAT_DEPTH; i++) header[i] = 1'b0;
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/expect.hex"}, words);

    if (beats[0][527:512] === KIND_EMPTY)
      fail({folder, "/beats.hex is missing or empty"});
    if (words[0][143:128] === KIND_EMPTY)
      fail({folder, "/expect.hex is missing or empty"});

    index = 0;
    start = 0;
    segment_total = 0;
    forever begin
      if (index >= BEAT_DEPTH) fail("beats.hex has no end-of-file line");
      kind = beats[index][527:512];
      if (kind === KIND_BEAT) begin
        index++;
      end else if (kind === KIND_SEGMENT || kind === KIND_END) begin
        if (segment_total >= SEGMENT_DEPTH) fail("too many segments in beats.hex");
        beat_first[segment_total] = start;
        beat_last[segment_total] = index;
        segment_total++;
        index++;
        start = index;
        if (kind === KIND_END) break;
      end else begin
        fail($sformatf("beats.hex line %0d has kind %h", index + 1, kind));
      end
    end
    beat_lines = index;

    index = 0;
    start = 0;
    begin
      int count = 0;
      forever begin
        if (index >= WORD_DEPTH) fail("expect.hex has no end-of-file line");
        kind = words[index][143:128];
        if (kind === KIND_BEAT) begin
          index++;
        end else if (kind === KIND_SEGMENT || kind === KIND_END) begin
          if (count >= segment_total)
            fail("expect.hex has more segments than beats.hex");
          word_first[count] = start;
          word_last[count] = index;
          count++;
          index++;
          start = index;
          if (kind === KIND_END) break;
        end else begin
          fail($sformatf("expect.hex line %0d has kind %h", index + 1, kind));
        end
      end
      if (count != segment_total)
        fail($sformatf("beats.hex has %0d segments but expect.hex has %0d", segment_total, count));
    end
    word_lines = index;

    // a marker line before the end-of-file line leaves an empty last segment
    if (segment_total > 1 && beat_first[segment_total - 1] == beat_last[segment_total - 1]
        && word_first[segment_total - 1] == word_last[segment_total - 1])
      segment_total--;

    // mark headers by walking each segment's packets
    for (int s = 0; s < segment_total; s++) begin
      beat_total += beat_last[s] - beat_first[s];
      word_total += word_last[s] - word_first[s];
      index = beat_first[s];
      while (index < beat_last[s]) begin
        header[index] = 1'b1;
        index += 1 + int'(beats[index][31:16]);
      end
    end
  endtask

  function automatic int payload_entries(input int index);
    int entries = int'(beats[index][47:32]);
    int carried = 16 * int'(beats[index][31:16]);
    return (entries < carried) ? entries : carried;
  endfunction

  // pair list and drain that bound the sustained-rate window
  task automatic find_workload();
    for (int s = 0; s < segment_total && pairs_header < 0; s++) begin
      for (int i = beat_first[s]; i < beat_last[s]; i++) begin
        if (header[i] && beats[i][3:0] == OP_PAIRS) begin
          if (pairs_header < 0 && payload_entries(i) > 0) pairs_header = i;
          if (pairs_header >= 0) workload_entries += longint'(payload_entries(i));
        end
        if (header[i] && beats[i][3:0] == OP_DRAIN && pairs_header >= 0) begin
          drain_header = i;
          break;
        end
      end
    end
    if (pairs_header < 0 || drain_header < 0)
      fail("the workload has no pair list followed by a drain");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
    void'($value$plusargs("seed=%d", seed));
    gaps = $test$plusargs("gaps");
    backpressure = $test$plusargs("backpressure");
    is_workload = (test_name == "workload" || test_name == "waterbox_full");
    is_steps = (test_name == "steps");
    is_drain = (test_name == "drain");
    is_reset = (test_name == "reset");
    if (is_workload) begin
      gaps = 1'b0;
      backpressure = 1'b0;
    end
    random_state ^= 64'(seed) * 64'h0000_0100_0000_01b3;
    if (random_state == 0) random_state = 64'h1;

    load_case();
    if (is_workload) find_workload();
    cycle_limit = 100000 + 512 * longint'(beat_lines) + 64 * longint'(word_lines)
                + 2000 * longint'(segment_total);
    $display("nbe_tb: test %s, seed %0d, gaps %0d, backpressure %0d, %0d segments, %0d beats, %0d force words",
             test_name, seed, gaps, backpressure, segment_total, beat_total, word_total);
    running = 1'b1;
  end

  // reset planning
  task automatic start_reset(input bit mid_traffic);
    int choice;
    pick(2, choice);
    phase = PHASE_RESET;
    reset_left = RESET_CYCLES;
    keep_valid = mid_traffic && choice == 1;
    cut_planned = 1'b0;
    cut_armed = 1'b0;
    next_rst_n = 1'b0;
  endtask

  task automatic plan_cut();
    int beat_count = beat_last[segment] - beat_first[segment];
    int word_count = word_last[segment] - word_first[segment];
    int lists = 0;
    int chosen;
    int offset;

    // every other segment is cut, so that the one behind it runs in full
    cut_planned = is_reset && ((segment + seed) % 2 == 1) && (segment < segment_total - 1) && beat_count > 0;
    cut_armed = 1'b0;
    if (!cut_planned) return;

    for (int i = beat_first[segment]; i < beat_last[segment]; i++)
      if (header[i] && beats[i][3:0] == OP_PAIRS && payload_entries(i) > 0) lists++;

    cut_kind = cut_t'((cut_count + seed + 2) % 3);
    cut_count++;
    if (cut_kind == CUT_PAIRS && lists == 0) cut_kind = CUT_WORD;
    if (cut_kind == CUT_WORD && word_count == 0) cut_kind = CUT_BEAT;

    case (cut_kind)
      CUT_BEAT: begin
        pick(beat_count - 1, offset);
        cut_beat = beat_first[segment] + 1 + offset;
        if (cut_beat >= beat_last[segment]) cut_beat = beat_last[segment] - 1;
        pick(4, cut_delay);
        $display("nbe_tb: segment %0d is cut %0d cycles after beat %0d of %0d is accepted",
                 segment, cut_delay, cut_beat - beat_first[segment], beat_count);
      end
      CUT_WORD: begin
        pick(word_count, cut_word);
        pick(8, cut_delay);
        $display("nbe_tb: segment %0d is cut %0d cycles after force word %0d of %0d",
                 segment, cut_delay, cut_word, word_count);
      end
      default: begin
        pick(lists, chosen);
        for (int i = beat_first[segment]; i < beat_last[segment]; i++) begin
          if (header[i] && beats[i][3:0] == OP_PAIRS && payload_entries(i) > 0) begin
            if (chosen == 0) begin
              cut_beat = i;
              pick(8 * payload_entries(i) < 1000 ? 8 * payload_entries(i) : 1000, cut_delay);
              cut_delay += 12;
            end
            chosen--;
          end
        end
        $display("nbe_tb: segment %0d is cut %0d cycles after the pair-list header at beat %0d",
                 segment, cut_delay, cut_beat - beat_first[segment]);
      end
    endcase
  endtask

  task automatic release_reset();
    if (mismatches > 0)
      fail($sformatf("%0d force words differ from the expected words", mismatches));
    segment++;
    phase = PHASE_RUN;
    next_rst_n = 1'b1;
    keep_valid = 1'b0;
    present_index = beat_first[segment];
    beat_end = beat_last[segment];
    expect_index = word_first[segment];
    expect_end = word_last[segment];
    segment_words = 0;
    gap_left = 0;
    hold_left = 0;
    pick(16, hold_at);
    ready_seen = 1'b0;
    plan_cut();
  endtask

  // reset and clear rules at the ports
  task automatic check_reset_rules();
    if (rst_n == 1'b0) begin
      low_count++;
      high_count = 0;
      if (low_count > RESET_GRACE) begin
        reset_armed = 1'b1;
        if (in_ready !== 1'b0)
          fail($sformatf("in_ready = %b in cycle %0d of reset", in_ready, low_count));
        if (force_valid !== 1'b0)
          fail($sformatf("force_valid = %b in cycle %0d of reset", force_valid, low_count));
      end
    end else begin
      high_count++;
      low_count = 0;
      if (high_count <= CLEAR_CYCLES) begin
        if (in_ready !== 1'b0)
          fail($sformatf("in_ready = %b %0d cycles after rst_n rose, during the post-reset clear",
                         in_ready, high_count));
        if (force_valid !== 1'b0)
          fail($sformatf("force_valid = %b %0d cycles after rst_n rose, during the post-reset clear",
                         force_valid, high_count));
      end else if (!ready_seen) begin
        if (in_ready === 1'b1) begin
          ready_seen = 1'b1;
          $display("nbe_tb: in_ready rose %0d cycles after rst_n", high_count - 1);
        end else if (high_count > CLEAR_CYCLES + CLEAR_MARGIN) begin
          fail($sformatf("in_ready still low %0d cycles after rst_n rose", high_count - 1));
        end
      end
    end
    if (reset_armed && ($isunknown(in_ready) || $isunknown(force_valid)))
      fail($sformatf("in_ready = %b, force_valid = %b after reset", in_ready, force_valid));
  endtask

  // inbound port
  task automatic watch_inbound();
    int choice;
    int length;

    beat_taken = in_valid && (in_ready === 1'b1);
    if (!beat_taken) return;

    if (present_index == pairs_header) pairs_cycle = cycle;
    if (present_index == drain_header) drain_cycle = cycle;
    if (cut_planned && !cut_armed && cut_kind != CUT_WORD && present_index == cut_beat) begin
      cut_armed = 1'b1;
      cut_left = cut_delay;
    end
    present_index++;

    if (gaps) begin
      pick(64, choice);
      pick(240, length);
      if (choice == 0) gap_left = 16 + length;
      else if (choice < 16) gap_left = 1 + length % 4;
      else gap_left = 0;
    end
  endtask

  // force port
  task automatic watch_force();
    logic [127:0] expected;
    int position;

    word_taken = 1'b0;
    if (segment < 0) return;

    if (rst_n == 1'b1 && held_valid) begin
      if (force_valid !== 1'b1)
        fail("force_valid fell while force_ready was low and no word was taken");
      if (force_data !== held_data)
        fail($sformatf("force_data changed while force_ready was low: was %s, now %s",
                       describe(held_data), describe(force_data)));
    end

    if (force_valid === 1'b1) begin
      if (is_workload && drain_cycle >= 0 && first_valid_cycle < 0) first_valid_cycle = cycle;
      if (expect_index >= expect_end)
        fail($sformatf("extra force word after the %0d expected words of the segment: %s",
                       word_last[segment] - word_first[segment], describe(force_data)));

      if (force_ready) begin
        word_taken = 1'b1;
        expected = words[expect_index][127:0];
        position = segment_words % DRAIN_WORDS;
        if (force_data !== expected) begin
          mismatches++;
          $display("BENCH FAIL: cycle %0d, segment %0d: force word %0d of drain %0d (cluster %0d, slot %0d) differs",
                   cycle, segment, position, segment_words / DRAIN_WORDS, position / 4, position % 4);
          $display("  expected %s", describe(expected));
          $display("  got      %s", describe(force_data));
          if (mismatches >= MISMATCH_LIMIT)
            fail($sformatf("%0d force words differ from the expected words", mismatches));
        end
        if (force_data[127] !== (position == DRAIN_WORDS - 1) || force_data[126:120] !== 7'd0)
          fail($sformatf("force word %0d of a drain has bits 127:120 = %h", position, force_data[127:120]));
        expect_index++;
        segment_words++;

        if (is_steps && position == hold_at) begin
          pick(600, hold_left);
          hold_left += 600;
        end
        if (is_steps && position >= DRAIN_WORDS - 1 - TAIL_WORDS && position < DRAIN_WORDS - 1)
          hold_left = TAIL_HOLD;
        if (position == DRAIN_WORDS - 1) pick(16, hold_at);
        if (cut_planned && !cut_armed && cut_kind == CUT_WORD && segment_words == cut_word + 1) begin
          cut_armed = 1'b1;
          cut_left = cut_delay;
        end
      end
    end

    held_valid = (rst_n == 1'b1) && (force_valid === 1'b1) && !force_ready;
    held_data = force_data;
  endtask

  // watchdog
  task automatic watch_progress();
    if (cycle > cycle_limit)
      fail($sformatf("run exceeded its bound of %0d cycles", cycle_limit));
    if (beat_taken || word_taken || (force_valid === 1'b1 && !force_ready)
        || rst_n == 1'b0 || phase != PHASE_RUN)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > STALL_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles, %0d of %0d beats accepted, %0d of %0d force words taken, in_ready = %b, force_valid = %b",
                     idle_cycles, present_index - beat_first[segment], beat_end - beat_first[segment],
                     segment_words, expect_end - word_first[segment], in_ready, force_valid));
  endtask

  task automatic finish_run();
    real cycles_per_entry;
    real window;
    real percent;

    if (is_workload) begin
      if (pairs_cycle < 0 || first_valid_cycle < 0)
        fail("sustained rate window was not seen");
      cycles_per_entry = 16.0 / LANES;
      window = real'(first_valid_cycle - pairs_cycle);
      percent = 100.0 * real'(workload_entries) * cycles_per_entry / window;
      $display("nbe_tb: %0d entries in %0d cycles from the pair-list header to the first force word",
               workload_entries, first_valid_cycle - pairs_cycle);
      $display("FIGURE sustained_pct %0.2f", percent);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // next cycle's inputs
  task automatic plan_next_cycle();
    bit present;

    case (phase)
      PHASE_RESET: begin
        if (rst_n == 1'b0) reset_left--;
        if (reset_left <= 0) release_reset();
        else next_rst_n = 1'b0;
      end
      PHASE_RUN: begin
        next_rst_n = 1'b1;
        if (present_index >= beat_end && expect_index >= expect_end) begin
          if (mismatches > 0)
            fail($sformatf("%0d force words differ from the expected words", mismatches));
          phase = PHASE_QUIET;
          quiet_left = QUIET_CYCLES;
        end else if (cut_armed) begin
          if (cut_left <= 0) begin
            $display("nbe_tb: reset in segment %0d after %0d of %0d beats and %0d of %0d force words",
                     segment, present_index - beat_first[segment], beat_end - beat_first[segment],
                     segment_words, expect_end - word_first[segment]);
            start_reset(1'b1);
          end else begin
            cut_left--;
          end
        end
      end
      default: begin
        next_rst_n = 1'b1;
        quiet_left--;
        if (quiet_left <= 0) begin
          if (segment >= segment_total - 1) finish_run();
          else start_reset(1'b0);
        end
      end
    endcase

    present = (present_index < beat_end) && (phase == PHASE_RUN || (phase == PHASE_RESET && keep_valid));
    if (!present) next_in_valid = 1'b0;
    else if (in_valid && !beat_taken) next_in_valid = 1'b1;
    else if (gap_left > 0) begin
      gap_left--;
      next_in_valid = 1'b0;
    end else next_in_valid = 1'b1;

    // random idle data where the timing is random, so that a beat taken
    // without in_valid shows up as a wrong force word
    next_in_data = in_data;
    if (!next_in_valid && (gaps || is_reset)) fill_garbage(next_in_data);
    if (next_in_valid) next_in_data = beats[present_index][511:0];

    if (is_workload) begin
      next_force_ready = 1'b1;
    end else if (hold_left > 0) begin
      hold_left--;
      next_force_ready = 1'b0;
    end else if (backpressure) begin
      if (ready_left <= 0) begin
        int choice;
        int length;
        pick(128, choice);
        pick(700, length);
        if (is_drain && choice < 8) begin
          ready_level = 1'b0;
          ready_left = 100 + length;
        end else if (choice == 8) begin
          ready_level = 1'b0;
          ready_left = 20 + length % 180;
        end else begin
          ready_level = choice[0];
          ready_left = 1 + length % 4;
        end
      end
      ready_left--;
      next_force_ready = ready_level;
    end else begin
      next_force_ready = 1'b1;
    end
  endtask

  always @(posedge clk) begin
    if (running) begin
      cycle++;
      check_reset_rules();
      watch_inbound();
      watch_force();
      watch_progress();
      plan_next_cycle();
      rst_n <= next_rst_n;
      in_valid <= next_in_valid;
      in_data <= next_in_data;
      force_ready <= next_force_ready;
    end
  end

  // The stall-burst run reads and forces nets inside the design, so it is
  // compiled only into a separate build of the bench.
`ifdef NBE_STALL_BURST
`include "nbe_stall_burst.svh"
`else
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "stall_burst")
      fail("+test=stall_burst needs the bench built with NBE_STALL_BURST defined");
  end
`endif

endmodule
