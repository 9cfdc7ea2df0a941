module nbe_pair_sequencer #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   stall,
  input  logic                   scan_en,

  input  logic                   push,
  input  logic [32:0]            push_word,
  output logic                   push_ready,

  output logic                   f_wen,
  output logic [6:0]             f_waddr,
  output logic [63:0]            f_wdata,
  output logic                   f_ren,
  output logic [6:0]             f_raddr,
  input  logic [63:0]            f_rdata,

  output logic                   coord_read,
  output logic [7:0]             coord_addr,
  output logic                   i_next_load,
  output logic                   i_load,
  output logic                   j_load,

  output logic                   issue_valid,
  output logic [1:0]             issue_a,
  output logic [LANES-1:0][1:0]  issue_b,
  output logic [LANES-1:0][1:0]  issue_mode,

  output nbe_pkg::tag_t          tag_e3,
  output nbe_pkg::tag_t          tag_e2,
  output nbe_pkg::tag_t          tag_e1,
  output nbe_pkg::tag_t          tag_e,
  output logic                   seq_idle
);

  import nbe_pkg::*;

  localparam int STEPS = 16 / LANES;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(STEPS - 1);

  logic clk_held;

  nbe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gclk        (clk_held)
  );

  // fifo write side, free clock
  logic [7:0] write_ptr;
  logic [7:0] fetch_ptr;
  logic       fifo_pending;
  logic [7:0] commit_ptr;

  // a slot is freed only after its word has been captured in a cycle that is not held
  assign commit_ptr = fetch_ptr - 8'(fifo_pending);
  assign push_ready = (write_ptr - commit_ptr) != 8'd128;
  assign f_wen = push && push_ready;
  assign f_waddr = write_ptr[6:0];
  assign f_wdata = {31'd0, push_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
    end else if (f_wen) begin
      write_ptr <= write_ptr + 8'd1;
    end
  end

  // word window behind the current entry
  logic [1:0]       word_valid;
  logic [1:0][32:0] word;
  logic             head_entry;
  logic             head_marker;
  logic             head_last;

  assign head_entry = word_valid[0] && !word[0][32];
  assign head_marker = word_valid[0] && word[0][32];
  assign head_last = word[1][32] || (word[1][7:0] != word[0][7:0]);

  // entry state
  logic        entry_valid;
  logic [STEP_BITS-1:0] step;
  logic [7:0]  entry_i;
  logic [7:0]  entry_j;
  logic [15:0] entry_mask;
  logic        entry_last;

  // coordinate fetch state
  logic i_fresh;
  logic i_next_valid;
  logic i_read_pending;
  logic j_read_pending;

  // fetch decisions
  logic start;
  logic i_fetch;
  logic j_fetch;
  logic fifo_fetch;
  logic i_ready;
  logic slot_free;

  // an entry starts in the cycle after its j read, so j_cluster loads straight from the memory
  assign start = j_read_pending;
  assign i_ready = !i_fresh || i_next_valid || i_read_pending;
  // the j read leaves one cycle before the current entry ends, so entries run back to back
  assign slot_free = !entry_valid || (step >= LAST_STEP - 1'b1);
  assign i_fetch = head_entry && !i_ready;
  assign j_fetch = head_entry && word_valid[1] && i_ready && !j_read_pending && slot_free;
  assign fifo_fetch = (write_ptr != fetch_ptr) && (2'(word_valid[0]) + 2'(word_valid[1]) + 2'(fifo_pending) < 2'd2);

  assign coord_read = i_fetch || j_fetch;
  assign coord_addr = i_fetch ? word[0][7:0] : word[0][15:8];
  assign i_next_load = i_read_pending;
  assign i_load = start && i_fresh;
  assign j_load = start;

  // window update
  logic [1:0]       word_valid_next;
  logic [1:0][32:0] word_next;

  always_comb begin
    word_valid_next = word_valid;
    word_next = word;
    if (start || head_marker) begin
      word_valid_next = {1'b0, word_valid[1]};
      word_next[0] = word[1];
    end
    if (fifo_pending) begin
      if (word_valid_next[0]) begin
        word_valid_next[1] = 1'b1;
        word_next[1] = f_rdata[32:0];
      end else begin
        word_valid_next[0] = 1'b1;
        word_next[0] = f_rdata[32:0];
      end
    end
  end

  always_ff @(posedge clk_held) begin
    word <= word_next;
    if (rst) begin
      word_valid <= '0;
      fetch_ptr <= '0;
      fifo_pending <= 1'b0;
      i_fresh <= 1'b1;
      i_next_valid <= 1'b0;
      i_read_pending <= 1'b0;
      j_read_pending <= 1'b0;
    end else begin
      word_valid <= word_valid_next;
      fetch_ptr <= fetch_ptr + 8'(fifo_fetch);
      fifo_pending <= fifo_fetch;
      i_read_pending <= i_fetch;
      j_read_pending <= j_fetch;
      if (i_read_pending) begin
        i_next_valid <= 1'b1;
      end else if (start) begin
        i_next_valid <= 1'b0;
      end
      if (start) begin
        i_fresh <= head_last;
      end
    end
  end

  // fifo read pins repeat under a stall
  logic       read_en_last;
  logic [6:0] read_addr_last;

  assign f_ren = stall ? read_en_last : fifo_fetch;
  assign f_raddr = stall ? read_addr_last : fetch_ptr[6:0];

  always_ff @(posedge clk) begin
    read_addr_last <= f_raddr;
    if (rst) begin
      read_en_last <= 1'b0;
    end else begin
      read_en_last <= f_ren;
    end
  end

  // next step and its modes
  logic        next_valid;
  logic [STEP_BITS-1:0] next_step;
  logic [7:0]  next_i;
  logic [7:0]  next_j;
  logic [15:0] next_mask;

  assign next_valid = start || (entry_valid && step != LAST_STEP);
  assign next_step = start ? '0 : step + 1'b1;
  assign next_i = start ? word[0][7:0] : entry_i;
  assign next_j = start ? word[0][15:8] : entry_j;
  assign next_mask = start ? word[0][31:16] : entry_mask;

  logic [LANES-1:0][1:0] next_b;
  logic [LANES-1:0][1:0] next_mode;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      next_b[lane] = 2'(lane + LANES * (int'(next_step) >> 2));
      if (!next_valid || (next_i == next_j && next_step[1:0] >= next_b[lane])) begin
        next_mode[lane] = MODE_NONE;
      end else if (next_mask[{next_step[1:0], next_b[lane]}]) begin
        next_mode[lane] = MODE_FULL;
      end else begin
        next_mode[lane] = MODE_EXCL;
      end
    end
  end

  // stage 0
  always_ff @(posedge clk_held) begin
    issue_mode <= next_mode;
    if (start) begin
      entry_i <= word[0][7:0];
      entry_j <= word[0][15:8];
      entry_mask <= word[0][31:16];
    end
    if (rst) begin
      entry_valid <= 1'b0;
      entry_last <= 1'b0;
      step <= '0;
    end else begin
      entry_valid <= next_valid;
      step <= next_valid ? next_step : '0;
      if (start) begin
        entry_last <= head_last;
      end
    end
  end

  assign issue_valid = entry_valid;
  assign issue_a = step[1:0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      issue_b[lane] = 2'(lane + LANES * (int'(step) >> 2));
    end
  end

  // tag pipeline, stages 1 to 11
  tag_t tag_stage0;
  tag_t tag_stage [1:LANE_LATENCY];

  assign tag_stage0.valid = entry_valid;
  assign tag_stage0.a = step[1:0];
  assign tag_stage0.g = 2'(step >> 2);
  assign tag_stage0.i = entry_i;
  assign tag_stage0.j = entry_j;
  assign tag_stage0.group_end = entry_valid && step[1:0] == 2'd3;
  assign tag_stage0.last_of_i = entry_valid && entry_last && step == LAST_STEP;

  always_ff @(posedge clk_held) begin
    tag_stage[1] <= tag_stage0;
    for (int stage = 2; stage <= LANE_LATENCY; stage++) begin
      tag_stage[stage] <= tag_stage[stage - 1];
    end
    if (rst) begin
      for (int stage = 1; stage <= LANE_LATENCY; stage++) begin
        tag_stage[stage].valid <= 1'b0;
      end
    end
  end

  assign tag_e3 = tag_stage[LANE_LATENCY - 3];
  assign tag_e2 = tag_stage[LANE_LATENCY - 2];
  assign tag_e1 = tag_stage[LANE_LATENCY - 1];
  assign tag_e = tag_stage[LANE_LATENCY];

  // idle for the inbound barrier
  logic tags_busy;

  always_comb begin
    tags_busy = 1'b0;
    for (int stage = 1; stage <= LANE_LATENCY; stage++) begin
      tags_busy = tags_busy || tag_stage[stage].valid;
    end
  end

  assign seq_idle = !entry_valid && !tags_busy && word_valid == 2'd0 && !fifo_pending && write_ptr == fetch_ptr;

endmodule
