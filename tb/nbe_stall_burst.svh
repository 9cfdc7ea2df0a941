  // stall bursts
  localparam int AT_ISSUE = 0;
  localparam int AT_CAPTURE = 1;
  localparam int AT_ADD = 2;
  localparam int AT_WRITE = 3;
  localparam int AFTER_POP = 4;
  localparam int FIFO_FULL = 5;
  localparam int I_CHANGE = 6;
  localparam int FLUSH_HELD = 7;
  localparam int AFTER_BARRIER = 8;
  localparam int STATE_COUNT = 9;

  localparam int BURST_LONGEST = 16;
  localparam int BURST_GAP = 32;
  localparam int TARGET_WAIT = 64;
  localparam int STATE_FLOOR = 4;

  localparam int POINT_ISSUE = 0;
  localparam int POINT_SUM = 1;
  localparam int POINTS = 2;

  bit          is_burst = 1'b0;
  bit          bursts_on = 1'b0;
  int          listed_segment = -1;
  logic [15:0] entry_list [$];
  int          entry_cursor [POINTS] = '{default: 0};
  logic [15:0] entry_pairs [POINTS] = '{default: '0};
  longint      pairs_counted [POINTS] = '{default: 0};

  int          burst_left = 0;
  int          burst_gap = 0;
  int          burst_target = 0;
  int          target_age = 0;
  bit          forcing = 1'b0;
  bit          force_start = 1'b0;
  bit          force_stop = 1'b0;
  bit          flush_check = 1'b0;
  bit          barrier_open = 1'b0;
  bit          first_started = 1'b0;
  longint      burst_count = 0;
  longint      burst_states [STATE_COUNT] = '{default: 0};
  longint      injected_cycles = 0;
  longint      bank_cycles = 0;
  longint      flush_cycles = 0;

  initial begin
    string name;
    is_burst = $value$plusargs("test=%s", name) && name == "stall_burst";
    bursts_on = is_burst && !$test$plusargs("no_bursts");
  end

  function automatic string state_name(input int state);
    case (state)
      AT_ISSUE: return "as a read-add-write issues";
      AT_CAPTURE: return "with a read-add-write at capture";
      AT_ADD: return "with a read-add-write at add";
      AT_WRITE: return "with a read-add-write at write";
      AFTER_POP: return "on a FIFO pop";
      FIFO_FULL: return "with the pair FIFO full";
      I_CHANGE: return "at an i change with a flush waiting";
      FLUSH_HELD: return "with a flush issued in the first held cycle";
      default: return "on the first entry behind a barrier";
    endcase
  endfunction

  // entries of the segment in stream order, as {j, i}
  task automatic list_entries();
    int count;
    logic [31:0] slot;

    entry_list.delete();
    for (int index = beat_first[segment]; index < beat_last[segment]; index++) begin
      if (header[index] && beats[index][3:0] == OP_PAIRS) begin
        count = payload_entries(index);
        for (int e = 0; e < count; e++) begin
          slot = beats[index + 1 + e / 16][32 * (e % 16) +: 32];
          entry_list.push_back(slot[15:0]);
        end
      end
    end
    for (int point = 0; point < POINTS; point++) begin
      entry_cursor[point] = 0;
      entry_pairs[point] = '0;
    end
  endtask

  // Lane L takes pair (a, L + LANES*g) in step 4g + a of an entry, so each
  // pair must arrive as the next step of its lane in the current entry.
  task automatic count_pair(input int point, input int lane, input logic [7:0] i, input logic [7:0] j,
                            input int a, input int b);
    string where;
    int entry;
    int step;
    int expected_a;
    int expected_b;
    logic [15:0] lane_pairs;

    where = (point == POINT_ISSUE) ? "issued to" : "summed from";
    if (entry_pairs[point] == 16'hffff) begin
      entry_cursor[point]++;
      entry_pairs[point] = '0;
    end
    entry = entry_cursor[point];
    if (entry >= entry_list.size())
      fail($sformatf("pair count: pair (%0d, %0d) of (%0d, %0d) %s lane %0d after the last of %0d entries",
                     a, b, i, j, where, lane, entry_list.size()));

    for (int k = 0; k < 16; k++) lane_pairs[k] = (k % 4) % LANES == lane;
    step = $countones(entry_pairs[point] & lane_pairs);
    expected_a = step % 4;
    expected_b = lane + LANES * (step / 4);
    if ({j, i} !== entry_list[entry] || a != expected_a || b != expected_b)
      fail($sformatf("pair count: entry %0d (%0d, %0d) has %0d of 16 pairs and expects (%0d, %0d) %s lane %0d, got (%0d, %0d) of (%0d, %0d)",
                     entry, entry_list[entry][7:0], entry_list[entry][15:8], $countones(entry_pairs[point]),
                     expected_a, expected_b, where, lane, a, b, i, j));
    entry_pairs[point][4 * a + b] = 1'b1;
    pairs_counted[point]++;
  endtask

  task automatic check_entries();
    int done;

    for (int point = 0; point < POINTS; point++) begin
      done = entry_cursor[point] + int'(entry_pairs[point] == 16'hffff);
      if (done != entry_list.size())
        fail($sformatf("pair count: %0d of %0d entries %s the lanes in full, entry %0d has pairs %b",
                       done, entry_list.size(), (point == POINT_ISSUE) ? "issued to" : "summed from",
                       entry_cursor[point], entry_pairs[point]));
    end
    $display("nbe_tb: segment %0d, each of %0d entries issued and summed its 16 pairs exactly once",
             segment, entry_list.size());
  endtask

  // runs at the falling edge, so it sees the settled values of the cycle
  task automatic watch_stalls();
    bit held;
    bit forced;
    int length;
    logic [STATE_COUNT-1:0] present;
    logic [STATE_COUNT-1:0] wanted;

    force_start = 1'b0;
    force_stop = 1'b0;
    if (segment < 0 || phase == PHASE_RESET || rst_n !== 1'b1) begin
      force_stop = forcing;
      forcing = 1'b0;
      burst_left = 0;
      flush_check = 1'b0;
      barrier_open = 1'b0;
      first_started = 1'b0;
      return;
    end
    held = dut.stall_core;

    // pairs entering the lanes, and pairs summed at stage 12
    for (int lane = 0; lane < LANES; lane++) begin
      if (dut.issue_valid && !dut.stall_lane[lane])
        count_pair(POINT_ISSUE, lane, dut.u_sequencer.entry_i, dut.u_sequencer.entry_j,
                   int'(dut.issue_a), int'(dut.issue_b[lane]));
      if (dut.tag_e.valid && !held)
        count_pair(POINT_SUM, lane, dut.tag_e.i, dut.tag_e.j, int'(dut.tag_e.a), lane + LANES * int'(dut.tag_e.g));
    end

    // states of this cycle
    present = '0;
    present[AT_ISSUE] = |dut.u_scatter.raw_issue;
    present[AT_CAPTURE] = |dut.u_scatter.capture_valid;
    present[AT_ADD] = |dut.u_scatter.add_valid;
    present[AT_WRITE] = |dut.u_scatter.write_valid;
    present[AFTER_POP] = dut.f_ren && !held;
    present[FIFO_FULL] = !dut.push_ready;
    present[I_CHANGE] = |dut.flush_pending && (dut.tag_e.valid && dut.tag_e.last_of_i
                                               || dut.tag_e1.valid && dut.tag_e1.last_of_i);
    present[FLUSH_HELD] = |(dut.flush_pending & ~dut.flush_grant);
    present[AFTER_BARRIER] = barrier_open && (dut.u_sequencer.head_entry || first_started);

    if (flush_check && held && |dut.flush_grant) burst_states[FLUSH_HELD]++;
    flush_check = 1'b0;

    // a burst forces the decision of this cycle and of the next ones, so the
    // held cycles start with the next cycle
    forced = 1'b0;
    if (burst_left > 0) begin
      forced = 1'b1;
      burst_left--;
    end else begin
      if (forcing) begin
        force_stop = 1'b1;
        forcing = 1'b0;
        pick(BURST_GAP, burst_gap);
        burst_gap++;
      end
      wanted = '0;
      wanted[burst_target] = 1'b1;
      for (int state = 0; state < STATE_COUNT; state++)
        if (burst_states[state] < STATE_FLOOR) wanted[state] = 1'b1;
      if (burst_gap > 0) begin
        burst_gap--;
      end else if (bursts_on && phase == PHASE_RUN && |(present & wanted)) begin
        // a bound, then a length up to it, so that short bursts come more often
        pick(BURST_LONGEST, length);
        pick(length + 1, length);
        burst_left = length;
        force_start = 1'b1;
        forcing = 1'b1;
        forced = 1'b1;
        burst_count++;
        for (int state = 0; state < STATE_COUNT; state++)
          if (present[state] && state != FLUSH_HELD) burst_states[state]++;
        flush_check = present[FLUSH_HELD];
        pick(STATE_COUNT, burst_target);
        target_age = 0;
      end else begin
        target_age++;
        if (target_age >= TARGET_WAIT) begin
          pick(STATE_COUNT, burst_target);
          target_age = 0;
        end
      end
    end

    if (forced) begin
      injected_cycles++;
    end else begin
      bank_cycles += longint'(dut.u_scatter.stall_bank);
      flush_cycles += longint'(dut.u_scatter.stall_flush);
    end

    // first entry behind a barrier, from the end marker to its first sum
    if (!held && dut.u_sequencer.head_marker) begin
      barrier_open = 1'b1;
      first_started = 1'b0;
    end else if (barrier_open && !held && dut.u_sequencer.start) begin
      first_started = 1'b1;
    end else if (first_started && !held && dut.tag_e.valid) begin
      barrier_open = 1'b0;
      first_started = 1'b0;
    end
  endtask

  task automatic report_bursts();
    for (int state = 0; state < STATE_COUNT; state++)
      $display("nbe_tb: %0d bursts start %s", burst_states[state], state_name(state));
    $display("nbe_tb: %0d pairs issued to the lanes, %0d summed", pairs_counted[POINT_ISSUE], pairs_counted[POINT_SUM]);
    $display("FIGURE stall_bursts %0d", burst_count);
    $display("FIGURE stall_injected_cycles %0d", injected_cycles);
    $display("FIGURE stall_bank_cycles %0d", bank_cycles);
    $display("FIGURE stall_flush_cycles %0d", flush_cycles);
    if (bursts_on) begin
      for (int state = 0; state < STATE_COUNT; state++)
        if (burst_states[state] == 0) fail({"no burst started ", state_name(state)});
    end
    if (bank_cycles == 0) fail("the lane bank-conflict stall never fired outside a burst");
  endtask

  // the stall decision is forced at the falling edge, away from the edge
  // that registers it, so that both simulators order it the same way
  always @(negedge clk) begin
    if (running && is_burst) begin
      if (phase == PHASE_RUN && segment != listed_segment) begin
        list_entries();
        listed_segment = segment;
      end
      watch_stalls();
      if (force_start) force dut.u_scatter.stall_next = 1'b1;
      if (force_stop) release dut.u_scatter.stall_next;

      // the bench ends the segment at the next rising edge
      if (phase == PHASE_QUIET && quiet_left == 1) begin
        check_entries();
        if (segment == segment_total - 1) report_bursts();
      end
    end
  end
