package nbe_rules_pkg;

  bit failed = 1'b0;
  int banks_found = 0;

  task automatic fail_rule(input longint cycle, input string rule);
    failed = 1'b1;
    $display("BENCH FAIL: cycle %0d: %s", cycle, rule);
    $fatal(1, "%s", rule);
  endtask

endpackage

// Every rule samples on the falling edge, when the registers and the logic
// behind them have settled, and names the cycle as the testbench counts it.

// bank pins as the macro sees them
module nbe_bank_rules (
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [7:0]   addr_in,
  input logic [127:0] wd_in
);

  import nbe_rules_pkg::*;

  localparam int DEPTH = 5;
  localparam int CLEAR_WORDS = 256;

  // The bank number is taken from the instance name (u_jacc0 to u_jacc3),
  // which synthesis and the flattened netlists keep. The force tables use the
  // same macro and are left alone.
  int bank = -1;

  initial begin
    string path;
    byte   digit;
    path = $sformatf("%m");
    for (int k = 0; k + 6 < path.len(); k++) begin
      digit = path.getc(k + 6);
      if (path.substr(k, k + 5) == "u_jacc" && digit >= "0" && digit <= "3") begin
        bank = digit - "0";
      end
    end
    if (bank >= 0) banks_found++;
  end

  longint edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // history, index 0 the newest cycle
  logic [DEPTH-1:0]      read_seen = '0;
  logic [DEPTH-1:0]      write_seen = '0;
  logic [DEPTH-1:0]      zero_seen = '0;
  logic [DEPTH-1:0][7:0] address_seen = '0;
  int                    clear_next = 0;
  bit                    armed = 1'b0;

  always @(negedge clk) begin
    longint     cycle;
    logic [7:0] address;
    bit         legal;

    cycle = edges + 1;
    if (bank >= 0) begin
      read_seen = {read_seen[DEPTH-2:0], ce_in === 1'b1 && we_in === 1'b0};
      write_seen = {write_seen[DEPTH-2:0], ce_in === 1'b1 && we_in === 1'b1};
      zero_seen = {zero_seen[DEPTH-2:0], wd_in === 128'd0};
      address_seen = {address_seen[DEPTH-2:0], addr_in};

      // the state before the first reset is arbitrary, so the rules start
      // after the first complete post-reset clear
      if (write_seen[0] && zero_seen[0] && address_seen[0] === 8'd0) begin
        clear_next = 1;
      end else if (write_seen[0] && zero_seen[0] && clear_next > 0 && address_seen[0] === 8'(clear_next)) begin
        clear_next++;
      end else begin
        clear_next = 0;
      end
      if (clear_next == CLEAR_WORDS) begin
        armed = 1'b1;
      end

      // A write one cycle back: a read-add-write three cycles after its read,
      // a drain's zero write two cycles after its read, or a zero write of the
      // clear. The first cycle of a reset can turn a lane read into a zero
      // write, which the clear's write of address 0 then follows.
      if (armed && write_seen[1]) begin
        address = address_seen[1];
        legal = read_seen[4] && address_seen[4] === address;
        if (zero_seen[1]) begin
          legal |= read_seen[3] && address_seen[3] === address;
          legal |= address === 8'd0;
          legal |= write_seen[2] && zero_seen[2] && address_seen[2] === address - 8'd1;
          legal |= write_seen[0] && zero_seen[0] && address_seen[0] === 8'd0;
        end
        if (!legal) begin
          fail_rule(cycle - 1, $sformatf("bank %0d writes address %0d, but it was not read three cycles before, nor read two cycles before for a zero write, and no clear is running",
                                         bank, address));
        end
      end

      // A read four cycles back is followed by its write, unless a reset
      // starts the clear in between.
      if (armed && read_seen[4]) begin
        address = address_seen[4];
        legal = write_seen[1] && address_seen[1] === address;
        legal |= write_seen[2] && zero_seen[2] && address_seen[2] === address;
        for (int age = 0; age < 4; age++) begin
          legal |= write_seen[age] && zero_seen[age] && address_seen[age] === 8'd0;
        end
        if (!legal) begin
          fail_rule(cycle - 4, $sformatf("bank %0d reads address %0d, and no write of that address follows two or three cycles later",
                                         bank, address));
        end
      end
    end
  end

  final begin
    if (bank >= 0 && !armed && !failed) begin
      $display("BENCH FAIL: cycle %0d: bank %0d saw no complete post-reset clear, so its rules never ran", edges, bank);
    end
  end

endmodule

// bank enables against the scatter's requests
module nbe_scatter_rules #(
  parameter int LANES = 2
) (
  input logic                 clk,
  input logic                 rst,
  input logic                 stall_core,
  input nbe_pkg::tag_t        tag_e,
  input logic [3:0]           flush_grant,
  input logic [7:0]           flush_addr,
  input logic                 drain_read,
  input logic [9:0]           drain_word,
  input logic [3:0]           b_ce,
  input logic [3:0]           b_we,
  input logic [3:0][7:0]      b_addr,
  input logic [3:0][127:0]    b_wdata,
  input logic [3:0]           capture_valid,
  input logic [3:0]           add_valid,
  input logic [3:0]           write_valid,
  input logic                 fetch_valid,
  input logic                 zero_valid
);

  import nbe_rules_pkg::*;

  localparam int CLEAR_WORDS = 256;

  longint edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // requests of the last three cycles, index 0 the cycle before
  logic [2:0][3:0]      raw_issued = '0;
  logic [2:0][3:0][7:0] raw_address = '0;
  logic [1:0][3:0]      drain_issued = '0;
  logic [1:0][7:0]      drain_address = '0;
  int                   clear_left = 0;
  logic [7:0]           clear_address = '0;
  bit                   reset_done = 1'b0;
  bit                   armed = 1'b0;

  always @(negedge clk) begin
    longint     cycle;
    logic [3:0] lane;
    logic [3:0] raw_read;
    logic [3:0] drain_hit;
    logic [3:0] raw_write;
    logic [3:0] zero_write;
    logic [3:0][7:0] read_address;
    logic [3:0] read_expected;
    logic [3:0] write_expected;
    logic [7:0] address;
    int         sources;

    cycle = edges + 1;

    // reset clears the read-add-write stages and the drain's stages
    if (reset_done && (capture_valid !== 4'b0000 || add_valid !== 4'b0000 || write_valid !== 4'b0000
                       || fetch_valid !== 1'b0 || zero_valid !== 1'b0)) begin
      fail_rule(cycle, $sformatf("scatter: valid bits after a reset edge: capture %b, add %b, write %b, fetch %b, zero %b",
                                 capture_valid, add_valid, write_valid, fetch_valid, zero_valid));
    end

    for (int bank = 0; bank < 4; bank++) begin
      lane[bank] = stall_core === 1'b0 && tag_e.valid === 1'b1 && tag_e.group_end === 1'b1
                   && tag_e.g === 2'(bank / LANES);
      raw_read[bank] = lane[bank] || flush_grant[bank] === 1'b1;
      drain_hit[bank] = drain_read === 1'b1 && drain_word[1:0] === 2'(bank);
    end
    raw_write = raw_issued[2];
    zero_write = drain_issued[1];
    read_expected = raw_read | drain_hit;
    write_expected = raw_write | zero_write | {4{clear_left > 0}};

    if (armed) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (b_ce[bank] !== (read_expected[bank] || write_expected[bank])) begin
          fail_rule(cycle, $sformatf("scatter: bank %0d enable is %b, expected %b (read-add-write read %b, write %b, drain read %b, zero write %b, clear %b)",
                                     bank, b_ce[bank], read_expected[bank] || write_expected[bank], raw_read[bank],
                                     raw_write[bank], drain_hit[bank], zero_write[bank], clear_left > 0));
        end
        if (b_ce[bank] === 1'b1 && b_we[bank] !== write_expected[bank]) begin
          fail_rule(cycle, $sformatf("scatter: bank %0d write enable is %b, expected %b (read-add-write read %b, write %b, drain read %b, zero write %b, clear %b)",
                                     bank, b_we[bank], write_expected[bank], raw_read[bank], raw_write[bank],
                                     drain_hit[bank], zero_write[bank], clear_left > 0));
        end

        // address and data where one access alone reaches the bank
        sources = int'(raw_read[bank]) + int'(drain_hit[bank]) + int'(raw_write[bank]) + int'(zero_write[bank])
                + int'(clear_left > 0);
        if (sources == 1) begin
          if (raw_read[bank]) address = lane[bank] ? tag_e.j : flush_addr;
          else if (drain_hit[bank]) address = drain_word[9:2];
          else if (raw_write[bank]) address = raw_address[2][bank];
          else if (zero_write[bank]) address = drain_address[1];
          else address = clear_address;
          if (b_addr[bank] !== address) begin
            fail_rule(cycle, $sformatf("scatter: bank %0d address is %0d, expected %0d", bank, b_addr[bank], address));
          end
          if ((zero_write[bank] || clear_left > 0) && b_wdata[bank] !== 128'd0) begin
            fail_rule(cycle, $sformatf("scatter: bank %0d zero write carries %h", bank, b_wdata[bank]));
          end
        end
      end
    end

    // advance to the next cycle, and drop what the coming reset edge clears
    for (int bank = 0; bank < 4; bank++) begin
      read_address[bank] = lane[bank] ? tag_e.j : flush_addr;
    end
    raw_issued = {raw_issued[1:0], raw_read};
    raw_address = {raw_address[1:0], read_address};
    drain_issued = {drain_issued[0], drain_hit};
    drain_address = {drain_address[0], drain_word[9:2]};
    if (clear_left > 0) begin
      clear_left--;
      clear_address++;
    end
    reset_done = rst === 1'b1;
    if (rst === 1'b1) begin
      raw_issued = '0;
      drain_issued = '0;
      clear_left = CLEAR_WORDS;
      clear_address = 8'd0;
      armed = 1'b1;
    end
  end

endmodule

// tag pipeline and issue schedule
module nbe_sequencer_rules #(
  parameter int LANES = 2
) (
  input logic          clk,
  input logic          rst,
  input logic          stall,
  input nbe_pkg::tag_t tags [1:nbe_pkg::LANE_LATENCY],
  input logic          entry_valid,
  input logic          start,
  input logic          f_wen,
  input logic [63:0]   f_wdata
);

  import nbe_rules_pkg::*;

  localparam int STEPS = 16 / LANES;

  longint edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  bit     conflict_free = 1'b0;
  bit     reset_done = 1'b0;
  bit     armed = 1'b0;
  int     pushed = 0;
  int     started = 0;
  longint first_issue = -1;
  longint last_issue = -1;

  initial begin
    conflict_free = $test$plusargs("conflict_free");
  end

  always @(negedge clk) begin
    longint cycle;
    bit     issuing;

    cycle = edges + 1;

    // the gated clock takes a reset only in a cycle that is not held
    if (reset_done) begin
      if (entry_valid !== 1'b0) begin
        fail_rule(cycle, "sequencer: entry valid after a reset edge");
      end
      for (int stage = 1; stage <= nbe_pkg::LANE_LATENCY; stage++) begin
        if (tags[stage].valid !== 1'b0) begin
          fail_rule(cycle, $sformatf("sequencer: tag stage %0d valid after a reset edge", stage));
        end
      end
    end

    // In a run without conflicts every entry follows the one before in the
    // next cycle, across i changes too, so a list of E entries issues in
    // exactly E * 16/N cycles.
    if (conflict_free && armed) begin
      issuing = entry_valid === 1'b1 && stall === 1'b0;
      if (stall !== 1'b0) begin
        fail_rule(cycle, "sequencer: held in a run without conflicts");
      end
      if (issuing) begin
        if (first_issue < 0) first_issue = cycle;
        last_issue = cycle;
      end else if (first_issue >= 0 && started < pushed) begin
        fail_rule(cycle, $sformatf("sequencer: no step issued while %0d of %0d entries wait", pushed - started, pushed));
      end else if (first_issue >= 0 && last_issue == cycle - 1) begin
        if (last_issue - first_issue + 1 != longint'(STEPS) * started) begin
          fail_rule(cycle, $sformatf("sequencer: %0d entries issued in %0d cycles, the schedule gives %0d",
                                     started, last_issue - first_issue + 1, STEPS * started));
        end
        $display("nbe_rules: %0d entries issued in %0d cycles from cycle %0d", started,
                 last_issue - first_issue + 1, first_issue);
      end
      if (f_wen === 1'b1 && f_wdata[32] === 1'b0) pushed++;
      if (start === 1'b1 && stall === 1'b0) started++;
    end

    reset_done = rst === 1'b1 && stall === 1'b0;
    if (rst === 1'b1) begin
      armed = 1'b1;
      pushed = 0;
      started = 0;
      first_issue = -1;
      last_issue = -1;
    end
  end

endmodule

// pair-list header to the drain's first word, at the ports
module nbe_cycle_rules (
  input logic         clk,
  input logic         rst_n,
  input logic [511:0] in_data,
  input logic         in_valid,
  input logic         in_ready,
  input logic         force_valid
);

  import nbe_rules_pkg::*;

  localparam logic [3:0] OP_PAIRS = 4'd2;
  localparam logic [3:0] OP_DRAIN = 4'd5;

  longint edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  bit     conflict_free = 1'b0;
  int     beats_left = 0;
  longint pairs_cycle = -1;
  bit     drain_taken = 1'b0;
  int     windows = 0;
  longint first_window = 0;
  bit     banks_checked = 1'b0;

  initial begin
    conflict_free = $test$plusargs("conflict_free");
  end

  // The segments carry the same packets apart from the entries' i clusters,
  // and an i change costs no cycle, so the count from the pair-list header
  // to the drain's first word must repeat. Only the latency around the list
  // is left to the design, which is why segments are compared with the first.
  always @(negedge clk) begin
    longint cycle;
    longint window;

    cycle = edges + 1;
    if (!banks_checked && edges > 0) begin
      if (banks_found != 4) begin
        fail_rule(cycle, $sformatf("the bank rules found %0d of the four accumulator banks", banks_found));
      end
      banks_checked = 1'b1;
    end

    if (conflict_free) begin
      if (rst_n !== 1'b1) begin
        beats_left = 0;
        pairs_cycle = -1;
        drain_taken = 1'b0;
      end else begin
        if (in_valid === 1'b1 && in_ready === 1'b1) begin
          if (beats_left == 0) begin
            beats_left = int'(in_data[31:16]);
            if (in_data[3:0] == OP_PAIRS && in_data[47:32] != 16'd0 && in_data[31:16] != 16'd0 && pairs_cycle < 0)
              pairs_cycle = cycle;
            if (in_data[3:0] == OP_DRAIN && pairs_cycle >= 0)
              drain_taken = 1'b1;
          end else begin
            beats_left--;
          end
        end
        if (drain_taken && force_valid === 1'b1) begin
          window = cycle - pairs_cycle;
          $display("nbe_rules: %0d cycles from the pair-list header to the drain's first word", window);
          if (windows == 0) begin
            first_window = window;
          end else if (window != first_window) begin
            fail_rule(cycle, $sformatf("%0d cycles from the pair-list header to the drain's first word, %0d in the first list",
                                       window, first_window));
          end
          windows++;
          pairs_cycle = -1;
          drain_taken = 1'b0;
        end
      end
    end
  end

  // a run that stops at a failed rule has already said why
  final begin
    if (conflict_free && windows < 2 && !failed) begin
      $display("BENCH FAIL: cycle %0d: the run ended with %0d pair lists timed, and the comparison needs two",
               edges, windows);
    end
  end

endmodule

bind fakeram_256x128 nbe_bank_rules u_bank_rules (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);

bind nbe_j_scatter nbe_scatter_rules #(
  .LANES (LANES)
) u_scatter_rules (
  .clk           (clk),
  .rst           (rst),
  .stall_core    (stall_core),
  .tag_e         (tag_e),
  .flush_grant   (flush_grant),
  .flush_addr    (flush_addr),
  .drain_read    (drain_read),
  .drain_word    (drain_word),
  .b_ce          (b_ce),
  .b_we          (b_we),
  .b_addr        (b_addr),
  .b_wdata       (b_wdata),
  .capture_valid (capture_valid),
  .add_valid     (add_valid),
  .write_valid   (write_valid),
  .fetch_valid   (fetch_valid),
  .zero_valid    (zero_valid)
);

bind nbe_pair_sequencer nbe_sequencer_rules #(
  .LANES (LANES)
) u_sequencer_rules (
  .clk         (clk),
  .rst         (rst),
  .stall       (stall),
  .tags        (tag_stage),
  .entry_valid (entry_valid),
  .start       (start),
  .f_wen       (f_wen),
  .f_wdata     (f_wdata)
);

bind nbe nbe_cycle_rules u_cycle_rules (
  .clk         (clk),
  .rst_n       (rst_n),
  .in_data     (in_data),
  .in_valid    (in_valid),
  .in_ready    (in_ready),
  .force_valid (force_valid)
);
