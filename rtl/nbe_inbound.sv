module nbe_inbound (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [511:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,

  output logic         push,
  output logic [32:0]  push_word,
  input  logic         push_ready,

  output logic         cw_en,
  output logic [7:0]   cw_addr,
  output logic [511:0] cw_data,

  output logic         tw_en,
  output logic [7:0]   tw_addr,
  output logic [127:0] tw_data,

  output logic [31:0]  rc2,
  output logic [23:0]  k_excl,
  output logic [4:0]   shift,

  input  logic         seq_idle,
  input  logic         scatter_idle,
  input  logic         drain_busy,
  input  logic         clear_busy,
  output logic         drain_start
);

  localparam logic [3:0] OP_COORD = 4'd1;
  localparam logic [3:0] OP_LIST = 4'd2;
  localparam logic [3:0] OP_TABLE = 4'd3;
  localparam logic [3:0] OP_CONST = 4'd4;
  localparam logic [3:0] OP_DRAIN = 4'd5;

  typedef enum logic [2:0] {
    HEADER,
    MARKER,
    SETTLE,
    BARRIER,
    COORD,
    TABLE,
    LIST,
    SKIP
  } state_t;

  // skid buffer
  logic         head_valid;
  logic         tail_valid;
  logic [511:0] head_data;
  logic [511:0] tail_data;
  logic         take;
  logic         accept;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         ready_q;

  // the reset copy masks the ready flop, so no beat is taken in the first cycle of reset
  assign in_ready = ready_q && !rst;
  assign accept = in_valid && in_ready;
  assign count = 2'(head_valid) + 2'(tail_valid);
  assign count_next = count + 2'(accept) - 2'(take);

  always_ff @(posedge clk) begin
    if (take && tail_valid) begin
      head_data <= tail_data;
    end else if (accept && (!head_valid || take)) begin
      head_data <= in_data;
    end
    if (accept && head_valid && (!take || tail_valid)) begin
      tail_data <= in_data;
    end
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid <= count_next != 2'd0;
      tail_valid <= count_next == 2'd2;
      ready_q <= !clear_busy && count_next != 2'd2;
    end
  end

  // header fields
  logic [3:0]  opcode;
  logic [15:0] beat_count;
  logic        barrier_op;

  assign opcode = head_data[3:0];
  assign beat_count = head_data[31:16];
  assign barrier_op = opcode == OP_COORD || opcode == OP_TABLE || opcode == OP_CONST || opcode == OP_DRAIN;

  // parser state
  state_t      state;
  logic [15:0] beats_left;
  logic [15:0] entries_left;
  logic [3:0]  slot;
  logic [7:0]  write_addr;
  logic [1:0]  segment;
  logic        release_barrier;
  logic        pushed;
  logic        last_beat;

  assign release_barrier = seq_idle && scatter_idle && !(opcode == OP_DRAIN && drain_busy);
  assign last_beat = beats_left == 16'd1;

  // drain_busy is set the cycle after drain_start, before a pair list behind the drain can push
  assign push = state == MARKER || (state == LIST && head_valid && entries_left != 16'd0 && !drain_busy);
  assign push_word = state == MARKER ? {1'b1, 32'd0} : {1'b0, head_data[32 * slot +: 32]};
  assign pushed = push && push_ready;
  assign cw_en = state == COORD && head_valid;
  assign cw_addr = write_addr;
  assign cw_data = head_data;
  assign tw_en = state == TABLE && head_valid;
  assign tw_addr = write_addr;
  assign tw_data = head_data[128 * segment +: 128];
  assign drain_start = state == BARRIER && release_barrier && opcode == OP_DRAIN;

  assign take = (state == HEADER && head_valid && !barrier_op)
             || (state == BARRIER && release_barrier)
             || ((state == COORD || state == SKIP) && head_valid)
             || (state == TABLE && head_valid && segment == 2'd3)
             || (state == LIST && head_valid && (entries_left == 16'd0 || (pushed && (slot == 4'd15 || entries_left == 16'd1))));

  always_ff @(posedge clk) begin
    case (state)
      HEADER: begin
        beats_left <= beat_count;
        entries_left <= head_data[47:32];
        slot <= 4'd0;
        if (head_valid && barrier_op) begin
          state <= MARKER;
        end else if (head_valid && beat_count != 16'd0) begin
          state <= opcode == OP_LIST ? LIST : SKIP;
        end
      end

      MARKER: begin
        if (push_ready) begin
          state <= SETTLE;
        end
      end

      // idle flags are sampled two cycles after the marker push
      SETTLE: begin
        state <= BARRIER;
      end

      BARRIER: begin
        beats_left <= beat_count;
        write_addr <= head_data[39:32];
        segment <= 2'd0;
        if (release_barrier) begin
          if (opcode == OP_CONST) begin
            rc2 <= head_data[63:32];
            k_excl <= head_data[87:64];
            shift <= head_data[92:88];
          end
          if (beat_count == 16'd0) begin
            state <= HEADER;
          end else if (opcode == OP_COORD) begin
            state <= COORD;
          end else begin
            state <= opcode == OP_TABLE ? TABLE : SKIP;
          end
        end
      end

      COORD: begin
        if (head_valid) begin
          write_addr <= write_addr + 8'd1;
          beats_left <= beats_left - 16'd1;
          if (last_beat) begin
            state <= HEADER;
          end
        end
      end

      TABLE: begin
        if (head_valid) begin
          write_addr <= write_addr + 8'd1;
          segment <= segment + 2'd1;
          if (segment == 2'd3) begin
            beats_left <= beats_left - 16'd1;
            if (last_beat) begin
              state <= HEADER;
            end
          end
        end
      end

      LIST: begin
        if (pushed) begin
          entries_left <= entries_left - 16'd1;
          slot <= slot + 4'd1;
        end
        if (take) begin
          beats_left <= beats_left - 16'd1;
          if (last_beat) begin
            state <= HEADER;
          end
        end
      end

      SKIP: begin
        if (head_valid) begin
          beats_left <= beats_left - 16'd1;
          if (last_beat) begin
            state <= HEADER;
          end
        end
      end
    endcase

    if (rst) begin
      state <= HEADER;
      rc2 <= '0;
      k_excl <= '0;
      shift <= '0;
    end
  end

endmodule
