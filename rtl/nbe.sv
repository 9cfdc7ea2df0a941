module nbe #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [511:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,
  output logic [127:0] force_data,
  output logic         force_valid,
  input  logic         force_ready
);

  import nbe_pkg::*;

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // reset copies
  logic             rst_inbound;
  logic             rst_sequencer;
  logic             rst_cluster;
  logic             rst_reducer;
  logic             rst_scatter;
  logic [LANES-1:0] rst_lane;

  nbe_reset_pipe #(
    .COPIES (5 + LANES)
  ) u_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   ({rst_lane, rst_scatter, rst_reducer, rst_cluster, rst_sequencer, rst_inbound})
  );

  // inbound
  logic         push;
  logic [32:0]  push_word;
  logic         push_ready;
  logic         cw_en;
  logic [7:0]   cw_addr;
  logic [511:0] cw_data;
  logic         tw_en;
  logic [7:0]   tw_addr;
  logic [127:0] tw_data;
  logic [31:0]  rc2;
  logic [23:0]  k_excl;
  logic [4:0]   shift;
  logic         seq_idle;
  logic         scatter_idle;
  logic         drain_busy;
  logic         clear_busy;
  logic         drain_start;

  nbe_inbound u_inbound (
    .clk          (clk),
    .rst          (rst_inbound),
    .scan_en      (scan_en),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .push         (push),
    .push_word    (push_word),
    .push_ready   (push_ready),
    .cw_en        (cw_en),
    .cw_addr      (cw_addr),
    .cw_data      (cw_data),
    .tw_en        (tw_en),
    .tw_addr      (tw_addr),
    .tw_data      (tw_data),
    .rc2          (rc2),
    .k_excl       (k_excl),
    .shift        (shift),
    .seq_idle     (seq_idle),
    .scatter_idle (scatter_idle),
    .drain_busy   (drain_busy),
    .clear_busy   (clear_busy),
    .drain_start  (drain_start)
  );

  // pair-list fifo
  logic        f_wen;
  logic [6:0]  f_waddr;
  logic [63:0] f_wdata;
  logic        f_ren;
  logic [6:0]  f_raddr;
  logic [63:0] f_rdata;

  nbe_sram_128x64 u_pairfifo (
    .clk   (clk),
    .wen   (f_wen),
    .waddr (f_waddr),
    .wdata (f_wdata),
    .ren   (f_ren),
    .raddr (f_raddr),
    .rdata (f_rdata)
  );

  // sequencer
  logic                  stall_core;
  logic [LANES-1:0]      stall_lane;
  logic                  coord_read;
  logic [7:0]            coord_addr;
  logic                  i_next_load;
  logic                  i_load;
  logic                  j_load;
  logic                  issue_valid;
  logic [1:0]            issue_a;
  logic [LANES-1:0][1:0] issue_b;
  logic [LANES-1:0][1:0] issue_mode;
  tag_t                  tag_e3;
  tag_t                  tag_e2;
  tag_t                  tag_e1;
  tag_t                  tag_e;

  nbe_pair_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk         (clk),
    .rst         (rst_sequencer),
    .stall       (stall_core),
    .scan_en     (scan_en),
    .push        (push),
    .push_word   (push_word),
    .push_ready  (push_ready),
    .f_wen       (f_wen),
    .f_waddr     (f_waddr),
    .f_wdata     (f_wdata),
    .f_ren       (f_ren),
    .f_raddr     (f_raddr),
    .f_rdata     (f_rdata),
    .coord_read  (coord_read),
    .coord_addr  (coord_addr),
    .i_next_load (i_next_load),
    .i_load      (i_load),
    .j_load      (j_load),
    .issue_valid (issue_valid),
    .issue_a     (issue_a),
    .issue_b     (issue_b),
    .issue_mode  (issue_mode),
    .tag_e3      (tag_e3),
    .tag_e2      (tag_e2),
    .tag_e1      (tag_e1),
    .tag_e       (tag_e),
    .seq_idle    (seq_idle)
  );

  // cluster buffer and coordinate memories
  logic         c0_ce;
  logic         c0_we;
  logic [7:0]   c0_addr;
  logic [255:0] c0_wdata;
  logic [255:0] c0_rdata;
  logic         c1_ce;
  logic         c1_we;
  logic [7:0]   c1_addr;
  logic [255:0] c1_wdata;
  logic [255:0] c1_rdata;
  logic [511:0] i_cluster;
  logic [511:0] j_cluster;

  nbe_cluster_buffer u_cluster (
    .clk         (clk),
    .rst         (rst_cluster),
    .stall       (stall_core),
    .scan_en     (scan_en),
    .coord_read  (coord_read),
    .coord_addr  (coord_addr),
    .i_next_load (i_next_load),
    .i_load      (i_load),
    .j_load      (j_load),
    .cw_en       (cw_en),
    .cw_addr     (cw_addr),
    .cw_data     (cw_data),
    .c0_ce       (c0_ce),
    .c0_we       (c0_we),
    .c0_addr     (c0_addr),
    .c0_wdata    (c0_wdata),
    .c0_rdata    (c0_rdata),
    .c1_ce       (c1_ce),
    .c1_we       (c1_we),
    .c1_addr     (c1_addr),
    .c1_wdata    (c1_wdata),
    .c1_rdata    (c1_rdata),
    .i_cluster   (i_cluster),
    .j_cluster   (j_cluster)
  );

  nbe_sram_256x256 u_coord0 (
    .clk   (clk),
    .ce    (c0_ce),
    .we    (c0_we),
    .addr  (c0_addr),
    .wdata (c0_wdata),
    .rdata (c0_rdata)
  );

  nbe_sram_256x256 u_coord1 (
    .clk   (clk),
    .ce    (c1_ce),
    .we    (c1_we),
    .addr  (c1_addr),
    .wdata (c1_wdata),
    .rdata (c1_rdata)
  );

  // lanes
  logic [LANES-1:0][119:0] lane_force;
  logic [1:0]              tbl_ce;
  logic [1:0]              tbl_we;
  logic [1:0][7:0]         tbl_addr;
  logic [1:0][127:0]       tbl_wdata;
  logic [1:0][127:0]       tbl_rdata;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    nbe_lane #(
      .LANE (lane)
    ) u_lane (
      .clk         (clk),
      .rst         (rst_lane[lane]),
      .stall       (stall_lane[lane]),
      .scan_en     (scan_en),
      .i_cluster   (i_cluster),
      .j_cluster   (j_cluster),
      .issue_valid (issue_valid),
      .issue_a     (issue_a),
      .issue_b     (issue_b[lane]),
      .issue_mode  (issue_mode[lane]),
      .rc2         (rc2),
      .k_excl      (k_excl),
      .shift       (shift),
      .tw_en       (tw_en),
      .tw_addr     (tw_addr),
      .tw_data     (tw_data),
      .tbl_ce      (tbl_ce[lane]),
      .tbl_we      (tbl_we[lane]),
      .tbl_addr    (tbl_addr[lane]),
      .tbl_wdata   (tbl_wdata[lane]),
      .tbl_rdata   (tbl_rdata[lane]),
      .lane_force  (lane_force[lane])
    );
  end

  // Both tables stay top-level instances so that the floorplan finds them by
  // name. With one lane u_table1 is held idle.
  for (genvar idle = LANES; idle < 2; idle++) begin : g_table_idle
    assign tbl_ce[idle] = 1'b0;
    assign tbl_we[idle] = 1'b0;
    assign tbl_addr[idle] = 8'd0;
    assign tbl_wdata[idle] = 128'd0;
  end

  nbe_sram_256x128 u_table0 (
    .clk   (clk),
    .ce    (tbl_ce[0]),
    .we    (tbl_we[0]),
    .addr  (tbl_addr[0]),
    .wdata (tbl_wdata[0]),
    .rdata (tbl_rdata[0])
  );

  nbe_sram_256x128 u_table1 (
    .clk   (clk),
    .ce    (tbl_ce[1]),
    .we    (tbl_we[1]),
    .addr  (tbl_addr[1]),
    .wdata (tbl_wdata[1]),
    .rdata (tbl_rdata[1])
  );

  // i-force reducer
  logic [3:0]        flush_grant;
  logic [3:0]        flush_pending;
  logic [7:0]        flush_addr;
  logic [3:0][119:0] flush_data;

  nbe_i_reducer #(
    .LANES (LANES)
  ) u_reducer (
    .clk           (clk),
    .rst           (rst_reducer),
    .stall         (stall_core),
    .scan_en       (scan_en),
    .tag_e         (tag_e),
    .lane_force    (lane_force),
    .flush_grant   (flush_grant),
    .flush_pending (flush_pending),
    .flush_addr    (flush_addr),
    .flush_data    (flush_data)
  );

  // j-force scatter and accumulator banks
  logic [3:0]        b_ce;
  logic [3:0]        b_we;
  logic [3:0][7:0]   b_addr;
  logic [3:0][127:0] b_wdata;
  logic [3:0][127:0] b_rdata;

  nbe_j_scatter #(
    .LANES (LANES)
  ) u_scatter (
    .clk           (clk),
    .rst           (rst_scatter),
    .scan_en       (scan_en),
    .stall_lane    (stall_lane),
    .stall_core    (stall_core),
    .tag_e3        (tag_e3),
    .tag_e2        (tag_e2),
    .tag_e1        (tag_e1),
    .tag_e         (tag_e),
    .lane_force    (lane_force),
    .flush_pending (flush_pending),
    .flush_addr    (flush_addr),
    .flush_data    (flush_data),
    .flush_grant   (flush_grant),
    .b_ce          (b_ce),
    .b_we          (b_we),
    .b_addr        (b_addr),
    .b_wdata       (b_wdata),
    .b_rdata       (b_rdata),
    .drain_start   (drain_start),
    .drain_busy    (drain_busy),
    .clear_busy    (clear_busy),
    .scatter_idle  (scatter_idle),
    .force_data    (force_data),
    .force_valid   (force_valid),
    .force_ready   (force_ready)
  );

  nbe_sram_256x128 u_jacc0 (
    .clk   (clk),
    .ce    (b_ce[0]),
    .we    (b_we[0]),
    .addr  (b_addr[0]),
    .wdata (b_wdata[0]),
    .rdata (b_rdata[0])
  );

  nbe_sram_256x128 u_jacc1 (
    .clk   (clk),
    .ce    (b_ce[1]),
    .we    (b_we[1]),
    .addr  (b_addr[1]),
    .wdata (b_wdata[1]),
    .rdata (b_rdata[1])
  );

  nbe_sram_256x128 u_jacc2 (
    .clk   (clk),
    .ce    (b_ce[2]),
    .we    (b_we[2]),
    .addr  (b_addr[2]),
    .wdata (b_wdata[2]),
    .rdata (b_rdata[2])
  );

  nbe_sram_256x128 u_jacc3 (
    .clk   (clk),
    .ce    (b_ce[3]),
    .we    (b_we[3]),
    .addr  (b_addr[3]),
    .wdata (b_wdata[3]),
    .rdata (b_rdata[3])
  );

endmodule
