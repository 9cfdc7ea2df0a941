module nbe_i_reducer #(
  parameter int LANES = 2
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    stall,
  input  logic                    scan_en,
  input  nbe_pkg::tag_t           tag_e,
  input  logic [LANES-1:0][119:0] lane_force,
  input  logic [3:0]              flush_grant,
  output logic [3:0]              flush_pending,
  output logic [7:0]              flush_addr,
  output logic [3:0][119:0]       flush_data
);

  logic clk_held;

  nbe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gclk        (clk_held)
  );

  // accumulators
  logic [3:0][119:0] acc;
  logic              acc_fresh;
  logic [119:0]      acc_next;

  // the first group of an i list overwrites instead of adding, so the
  // accumulators never need a wide clear
  always_comb begin
    acc_next = acc_fresh ? 120'd0 : acc[tag_e.a];
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 3; k++) begin
        acc_next[40*k +: 40] = acc_next[40*k +: 40] + lane_force[lane][40*k +: 40];
      end
    end
  end

  always_ff @(posedge clk_held) begin
    if (tag_e.valid) begin
      acc[tag_e.a] <= acc_next;
    end
  end

  always_ff @(posedge clk_held) begin
    if (rst) begin
      acc_fresh <= 1'b1;
    end else if (tag_e.valid && tag_e.group_end) begin
      acc_fresh <= tag_e.last_of_i;
    end
  end

  // flush copy
  logic flush_load;

  assign flush_load = !stall && tag_e.valid && tag_e.last_of_i;

  always_ff @(posedge clk) begin
    if (flush_load) begin
      flush_addr <= tag_e.i;
      flush_data <= {acc_next, acc[2], acc[1], acc[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 4'b0000;
    end else if (flush_load) begin
      flush_pending <= 4'b1111;
    end else begin
      flush_pending <= flush_pending & ~flush_grant;
    end
  end

  // checks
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
      flush_copy_empty: assert (!flush_load || flush_pending == 4'b0000);
    end
  end

endmodule
