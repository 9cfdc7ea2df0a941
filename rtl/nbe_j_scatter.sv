module nbe_j_scatter #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  output logic [LANES-1:0]        stall_lane,
  output logic                    stall_core,
  input  nbe_pkg::tag_t           tag_e3,
  input  nbe_pkg::tag_t           tag_e2,
  input  nbe_pkg::tag_t           tag_e1,
  input  nbe_pkg::tag_t           tag_e,
  input  logic [LANES-1:0][119:0] lane_force,
  input  logic [3:0]              flush_pending,
  input  logic [7:0]              flush_addr,
  input  logic [3:0][119:0]       flush_data,
  output logic [3:0]              flush_grant,
  output logic [3:0]              b_ce,
  output logic [3:0]              b_we,
  output logic [3:0][7:0]         b_addr,
  output logic [3:0][127:0]       b_wdata,
  input  logic [3:0][127:0]       b_rdata,
  input  logic                    drain_start,
  output logic                    drain_busy,
  output logic                    clear_busy,
  output logic                    scatter_idle,
  output logic [127:0]            force_data,
  output logic                    force_valid,
  input  logic                    force_ready
);

  import nbe_pkg::*;

  function automatic logic [3:0] lane_banks(tag_t tag);
    for (int bank = 0; bank < 4; bank++) begin
      lane_banks[bank] = tag.valid && tag.group_end && 2'(bank / LANES) == tag.g;
    end
  endfunction

  function automatic logic [119:0] force_add(logic [119:0] x, logic [119:0] y);
    for (int k = 0; k < 3; k++) begin
      force_add[40*k +: 40] = x[40*k +: 40] + y[40*k +: 40];
    end
  endfunction

  function automatic logic [119:0] force_sub(logic [119:0] x, logic [119:0] y);
    for (int k = 0; k < 3; k++) begin
      force_sub[40*k +: 40] = x[40*k +: 40] - y[40*k +: 40];
    end
  endfunction

  logic clk_held;

  nbe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~stall_core),
    .test_enable (scan_en),
    .gclk        (clk_held)
  );

  // partial sums
  logic [LANES-1:0][119:0] partial_sum;

  always_ff @(posedge clk_held) begin
    for (int lane = 0; lane < LANES; lane++) begin
      partial_sum[lane] <= force_sub(tag_e.a == 2'd0 ? 120'd0 : partial_sum[lane], lane_force[lane]);
    end
  end

  // requests of this cycle
  logic [3:0] lane_issue;
  logic [3:0] raw_issue;

  assign lane_issue = stall_core ? 4'b0000 : lane_banks(tag_e);
  assign raw_issue = lane_issue | flush_grant;

  // read-add-write pipeline, one per bank
  logic [3:0]        capture_valid;
  logic [3:0]        capture_flush;
  logic [3:0][7:0]   capture_addr;
  logic [3:0]        add_valid;
  logic [3:0][7:0]   add_addr;
  logic [3:0][119:0] add_old;
  logic [3:0][119:0] add_delta;
  logic [3:0]        write_valid;
  logic [3:0][7:0]   write_addr;
  logic [3:0][119:0] write_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 4'b0000;
      add_valid <= 4'b0000;
      write_valid <= 4'b0000;
    end else begin
      capture_valid <= raw_issue;
      add_valid <= capture_valid;
      write_valid <= add_valid;
    end
  end

  // a lane's request value is in its partial sum one cycle after issue, and
  // the flush copy cannot reload before that cycle ends
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      capture_flush[bank] <= !lane_issue[bank];
      capture_addr[bank] <= lane_issue[bank] ? tag_e.j : flush_addr;
      add_addr[bank] <= capture_addr[bank];
      if (capture_valid[bank]) begin
        add_old[bank] <= b_rdata[bank][119:0];
        add_delta[bank] <= capture_flush[bank] ? flush_data[bank] : partial_sum[bank % LANES];
      end
      write_addr[bank] <= add_addr[bank];
      if (add_valid[bank]) begin
        write_sum[bank] <= force_add(add_old[bank], add_delta[bank]);
      end
    end
  end

  // flush arbitration
  logic [3:0] e1_banks;
  logic [3:0] e2_banks;
  logic [3:0] e3_banks;
  logic [3:0] flush_busy;
  logic [3:0] flush_ahead;

  assign e1_banks = lane_banks(tag_e1);
  assign e2_banks = lane_banks(tag_e2);
  assign e3_banks = lane_banks(tag_e3);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      flush_busy[bank] = write_valid[bank] || capture_valid[bank] && capture_addr[bank] == flush_addr || add_valid[bank] && add_addr[bank] == flush_addr;
      flush_ahead[bank] = e1_banks[bank] && tag_e1.j == flush_addr || e2_banks[bank] && tag_e2.j == flush_addr || e3_banks[bank];
    end
  end

  assign flush_grant = flush_pending & ~flush_busy & ~lane_issue & (stall_core ? 4'b1111 : ~flush_ahead);

  // bank-address check on the tag that is E in the next cycle
  tag_t       next_e;
  logic [3:0] next_banks;
  logic [3:0] next_conflict;
  logic       stall_bank;
  logic       stall_flush;
  logic       stall_next;

  assign next_e = stall_core ? tag_e : tag_e1;
  assign next_banks = lane_banks(next_e);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      next_conflict[bank] = add_valid[bank] || capture_valid[bank] && capture_addr[bank] == next_e.j || lane_issue[bank] && tag_e.j == next_e.j || flush_grant[bank] && flush_addr == next_e.j;
    end
  end

  assign stall_bank = |(next_banks & next_conflict);
  assign stall_flush = next_e.valid && next_e.last_of_i && |(flush_pending & ~flush_grant);
  assign stall_next = stall_bank || stall_flush;

  // stall copies, kept apart for their separate fanout trees
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_core <= 1'b0;
    end else begin
      stall_core <= stall_next;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stall_lane
    always_ff @(posedge clk) begin
      if (rst) begin
        stall_lane[lane] <= 1'b0;
      end else begin
        stall_lane[lane] <= stall_next;
      end
    end
  end

  // post-reset clear
  logic       clear_run;
  logic [7:0] clear_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_run <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clear_run) begin
      clear_run <= clear_addr != 8'd255;
      clear_addr <= clear_addr + 8'd1;
    end
  end

  assign clear_busy = rst || clear_run;

  // drain reader
  logic       drain_reading;
  logic       drain_read;
  logic [9:0] drain_word;
  logic [2:0] drain_credits;
  logic       drain_taken;

  assign drain_read = drain_reading && drain_credits != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_reading <= 1'b0;
      drain_word <= 10'd0;
    end else if (drain_start) begin
      drain_reading <= 1'b1;
    end else if (drain_read) begin
      drain_reading <= drain_word != 10'd1023;
      drain_word <= drain_word + 10'd1;
    end
  end

  // word fetched from a bank, then its zero write
  logic       fetch_valid;
  logic       fetch_last;
  logic [1:0] fetch_bank;
  logic [7:0] fetch_addr;
  logic       zero_valid;
  logic       zero_last;
  logic [1:0] zero_bank;
  logic [7:0] zero_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      zero_valid <= 1'b0;
    end else begin
      fetch_valid <= drain_read;
      zero_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_last <= drain_word == 10'd1023;
    fetch_bank <= drain_word[1:0];
    fetch_addr <= drain_word[9:2];
    zero_last <= fetch_last;
    zero_bank <= fetch_bank;
    zero_addr <= fetch_addr;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_busy <= 1'b0;
    end else if (drain_start) begin
      drain_busy <= 1'b1;
    end else if (zero_valid && zero_last) begin
      drain_busy <= 1'b0;
    end
  end

  // output queue, head first
  logic [120:0]      fetch_word;
  logic [2:0][120:0] queue;
  logic [120:0]      queue_front;
  logic [1:0]        queue_count;
  logic [1:0]        queue_head;
  logic [1:0]        queue_tail;
  logic [120:0]      head_word;
  logic              head_load;
  logic              queue_pop;
  logic              queue_push;

  assign fetch_word = {fetch_last, b_rdata[fetch_bank][119:0]};
  assign head_load = force_ready || !force_valid;
  assign queue_pop = head_load && queue_count != 2'd0;
  assign queue_push = fetch_valid && !(head_load && queue_count == 2'd0);

  // the fetched word is written to the tail slot even when it goes straight
  // to the head, to keep force_ready off the slot enables. The credits leave
  // that slot free whenever a word arrives.
  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      queue[queue_tail] <= fetch_word;
    end
  end

  always_comb begin
    case (queue_head)
      2'd0: queue_front = queue[0];
      2'd1: queue_front = queue[1];
      default: queue_front = queue[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_word <= queue_count != 2'd0 ? queue_front : fetch_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      force_valid <= 1'b0;
      queue_count <= 2'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
    end else begin
      if (head_load) begin
        force_valid <= queue_count != 2'd0 || fetch_valid;
      end
      if (queue_pop) begin
        queue_head <= queue_head == 2'd2 ? 2'd0 : queue_head + 2'd1;
      end
      if (queue_push) begin
        queue_tail <= queue_tail == 2'd2 ? 2'd0 : queue_tail + 2'd1;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  assign force_data = {head_word[120], 7'd0, head_word[119:0]};

  // credits for the queue and the read in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_taken <= 1'b0;
      drain_credits <= 3'd4;
    end else begin
      drain_taken <= force_valid && force_ready;
      drain_credits <= drain_credits - 3'(drain_read) + 3'(drain_taken);
    end
  end

  // bank pins
  logic [3:0] drain_hit;
  logic [3:0] zero_hit;

  // the flush address is the default, so the grant reaches only ce
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      drain_hit[bank] = drain_read && drain_word[1:0] == 2'(bank);
      zero_hit[bank] = zero_valid && zero_bank == 2'(bank);
      b_ce[bank] = raw_issue[bank] || write_valid[bank] || drain_hit[bank] || zero_hit[bank] || clear_run;
      b_we[bank] = write_valid[bank] || zero_hit[bank] || clear_run;
      b_wdata[bank] = {8'd0, write_valid[bank] ? write_sum[bank] : 120'd0};
      if (lane_issue[bank]) begin
        b_addr[bank] = tag_e.j;
      end else if (write_valid[bank]) begin
        b_addr[bank] = write_addr[bank];
      end else if (drain_hit[bank]) begin
        b_addr[bank] = drain_word[9:2];
      end else if (zero_hit[bank]) begin
        b_addr[bank] = zero_addr;
      end else if (clear_run) begin
        b_addr[bank] = clear_addr;
      end else begin
        b_addr[bank] = flush_addr;
      end
    end
  end

  assign scatter_idle = capture_valid == 4'b0000 && add_valid == 4'b0000 && write_valid == 4'b0000 && flush_pending == 4'b0000;

  // checks
  logic [3:0][5:0] port_use;
  logic [3:0]      read_in_flight;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      port_use[bank] = {lane_issue[bank], flush_grant[bank], write_valid[bank], drain_hit[bank], zero_hit[bank], clear_run};
      read_in_flight[bank] = capture_valid[bank] && capture_addr[bank] == b_addr[bank] || add_valid[bank] && add_addr[bank] == b_addr[bank] || write_valid[bank] && write_addr[bank] == b_addr[bank];
    end
  end

  // the state before the first reset is arbitrary, so the checks start
  // only after one; the start value exists for simulation alone
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst && checks_armed) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_port_single: assert ((port_use[bank] & (port_use[bank] - 6'd1)) == 6'd0);
        raw_read_after_write: assert (!raw_issue[bank] || !read_in_flight[bank]);
      end
    end
  end

endmodule
