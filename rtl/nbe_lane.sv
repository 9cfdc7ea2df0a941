module nbe_lane #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         scan_en,
  input  logic [511:0] i_cluster,
  input  logic [511:0] j_cluster,
  input  logic         issue_valid,
  input  logic [1:0]   issue_a,
  input  logic [1:0]   issue_b,
  input  logic [1:0]   issue_mode,
  input  logic [31:0]  rc2,
  input  logic [23:0]  k_excl,
  input  logic [4:0]   shift,
  input  logic         tw_en,
  input  logic [7:0]   tw_addr,
  input  logic [127:0] tw_data,
  output logic         tbl_ce,
  output logic         tbl_we,
  output logic [7:0]   tbl_addr,
  output logic [127:0] tbl_wdata,
  input  logic [127:0] tbl_rdata,
  output logic [119:0] lane_force
);

  import nbe_pkg::*;

  logic clk_held;

  nbe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gclk        (clk_held)
  );

  // constant copies
  // the constants change only behind a barrier, with every lane empty, so a
  // copy taken a cycle later has settled long before a pair reads it
  logic [31:0] cutoff_copy;
  logic [23:0] exclusion_copy;
  logic [4:0]  shift_copy;

  always_ff @(posedge clk) begin
    cutoff_copy <= rc2;
    exclusion_copy <= k_excl;
    shift_copy <= shift;
  end

  // {mz, my, mx}, {c12, c6, qq} and the modes after the cutoff
  logic [71:0] displacement_pipe [1:9];
  logic [63:0] parameter_pipe [2:7];
  logic full_pipe [3:7];
  logic excl_pipe [3:7];

  // stage 1: atom select and displacement
  logic [127:0] atom_i;
  logic [127:0] atom_j;
  logic [31:0] dx;
  logic [31:0] dy;
  logic [31:0] dz;
  logic valid_s1;
  logic [1:0] mode_s1;
  logic [23:0] charges_s1;
  logic [19:0] dispersion_s1;
  logic [19:0] repulsion_s1;

  assign atom_i = i_cluster[128*issue_a +: 128];
  assign atom_j = j_cluster[128*issue_b +: 128];

  assign dx = atom_i[31:0] - atom_j[31:0];
  assign dy = atom_i[63:32] - atom_j[63:32];
  assign dz = atom_i[95:64] - atom_j[95:64];

  always_ff @(posedge clk_held) begin
    if (rst) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= issue_valid;
    end
    mode_s1 <= issue_mode;
    charges_s1 <= {atom_i[107:96], atom_j[107:96]};
    dispersion_s1 <= {atom_i[117:108], atom_j[117:108]};
    repulsion_s1 <= {atom_i[127:118], atom_j[127:118]};
  end

  // stage 2: squares to carry-save form, parameter products
  logic [2:0][8:0][31:0] square_rows;
  logic [31:0] r2_sum;
  logic [31:0] r2_carry;
  logic [23:0] qq;
  logic [19:0] c6;
  logic [19:0] c12;
  logic valid_s2;
  logic [1:0] mode_s2;
  logic [31:0] r2_sum_s2;
  logic [31:0] r2_carry_s2;

  for (genvar c = 0; c < 3; c++) begin : square
    nbe_square_rows u_rows (
      .value (displacement_pipe[1][24*c+8 +: 16]),
      .rows  (square_rows[c])
    );
  end

  nbe_csa_tree #(
    .WIDTH (32),
    .ROWS  (27)
  ) u_r2_tree (
    .rows  (square_rows),
    .sum   (r2_sum),
    .carry (r2_carry)
  );

  assign qq = 24'($signed(charges_s1[23:12]) * $signed(charges_s1[11:0]));
  assign c6 = dispersion_s1[19:10] * dispersion_s1[9:0];
  assign c12 = repulsion_s1[19:10] * repulsion_s1[9:0];

  always_ff @(posedge clk_held) begin
    if (rst) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
    end
    mode_s2 <= mode_s1;
    r2_sum_s2 <= r2_sum;
    r2_carry_s2 <= r2_carry;
  end

  // stage 3: r squared, cutoff, table address and fraction
  logic [31:0] r2;
  logic [31:0] segment_mask;
  logic within_cutoff;
  logic [47:0] window;
  logic [7:0] address_s3;
  logic [15:0] fraction_s3;
  logic full_pair;
  logic excl_pair;

  assign r2 = r2_sum_s2 + r2_carry_s2;

  // r2 >> shift < 256 when no bit at or above shift + 8 is set
  assign segment_mask = 32'hffff_ff00 << shift_copy;
  assign within_cutoff = (r2 < cutoff_copy) & ~|(r2 & segment_mask);

  assign window = {r2, 16'h0000} >> shift_copy;

  assign full_pair = valid_s2 & within_cutoff & (mode_s2 == MODE_FULL);
  assign excl_pair = valid_s2 & within_cutoff & (mode_s2 == MODE_EXCL);

  always_ff @(posedge clk_held) begin
    address_s3 <= window[23:16];
    fraction_s3 <= window[15:0];
  end

  // stage 4: table port, repeating the last read in a held cycle
  logic [7:0] read_address;
  logic read_enable;
  logic [7:0] address_last;
  logic enable_last;
  logic [15:0] fraction_s4;

  assign read_address = stall ? address_last : address_s3;
  assign read_enable = stall ? enable_last : full_pipe[3];

  always_ff @(posedge clk) begin
    address_last <= read_address;
    enable_last <= read_enable;
  end

  assign tbl_ce = tw_en | read_enable;
  assign tbl_we = tw_en;
  assign tbl_addr = tw_en ? tw_addr : read_address;
  assign tbl_wdata = tw_data;

  always_ff @(posedge clk_held) begin
    fraction_s4 <= fraction_s3;
  end

  // stage 5: table word
  logic [119:0] table_s5;
  logic [15:0] fraction_s5;

  always_ff @(posedge clk_held) begin
    table_s5 <= tbl_rdata[119:0];
    fraction_s5 <= fraction_s4;
  end

  // stages 6 and 7: interpolation, {Fc, F6, F12}
  logic [2:0][24:0] value_s7;

  for (genvar f = 0; f < 3; f++) begin : interpolate
    logic [23:0] value;
    logic [15:0] slope;
    logic [10:0][40:0] rows;
    logic [40:0] sum;
    logic [40:0] carry;
    logic [40:0] sum_s6;
    logic [40:0] carry_s6;
    logic [40:0] total;
    logic [24:0] result_s7;

    assign value = table_s5[40*f +: 24];
    assign slope = table_s5[40*f+24 +: 16];

    nbe_booth_rows #(
      .MULTIPLICAND_WIDTH (16),
      .MULTIPLIER_WIDTH   (17),
      .WIDTH              (41)
    ) u_rows (
      .multiplicand (slope),
      .multiplier   ({1'b0, fraction_s5}),
      .enable       (1'b1),
      .negate       (1'b0),
      .rows         (rows[9:0])
    );

    assign rows[10] = {value[23], value, 16'h0000};

    nbe_csa_tree #(
      .WIDTH (41),
      .ROWS  (11)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk_held) begin
      sum_s6 <= sum;
      carry_s6 <= carry;
    end

    assign total = sum_s6 + carry_s6;

    always_ff @(posedge clk_held) begin
      result_s7 <= total[40:16];
    end

    assign value_s7[f] = result_s7;
  end

  // stage 8: combination products to carry-save form
  logic [19:0] c12_s7;
  logic [19:0] c6_s7;
  logic [23:0] qq_s7;
  logic [24:0] coulomb_operand;
  logic [36:0][47:0] combination_rows;
  logic [47:0] combination_sum;
  logic [47:0] combination_carry;
  logic [47:0] combination_sum_s8;
  logic [47:0] combination_carry_s8;

  assign c12_s7 = parameter_pipe[7][63:44];
  assign c6_s7 = parameter_pipe[7][43:24];
  assign qq_s7 = parameter_pipe[7][23:0];

  assign coulomb_operand = excl_pipe[7] ? {exclusion_copy[23], exclusion_copy} : value_s7[2];

  nbe_booth_rows #(
    .MULTIPLICAND_WIDTH (25),
    .MULTIPLIER_WIDTH   (21),
    .WIDTH              (48)
  ) u_repulsion_rows (
    .multiplicand (value_s7[0]),
    .multiplier   ({1'b0, c12_s7}),
    .enable       (full_pipe[7]),
    .negate       (1'b0),
    .rows         (combination_rows[11:0])
  );

  nbe_booth_rows #(
    .MULTIPLICAND_WIDTH (25),
    .MULTIPLIER_WIDTH   (21),
    .WIDTH              (48)
  ) u_dispersion_rows (
    .multiplicand (value_s7[1]),
    .multiplier   ({1'b0, c6_s7}),
    .enable       (full_pipe[7]),
    .negate       (1'b1),
    .rows         (combination_rows[23:12])
  );

  nbe_booth_rows #(
    .MULTIPLICAND_WIDTH (25),
    .MULTIPLIER_WIDTH   (24),
    .WIDTH              (48)
  ) u_coulomb_rows (
    .multiplicand (coulomb_operand),
    .multiplier   (qq_s7),
    .enable       (full_pipe[7] | excl_pipe[7]),
    .negate       (1'b0),
    .rows         (combination_rows[36:24])
  );

  nbe_csa_tree #(
    .WIDTH (48),
    .ROWS  (37)
  ) u_combination_tree (
    .rows  (combination_rows),
    .sum   (combination_sum),
    .carry (combination_carry)
  );

  always_ff @(posedge clk_held) begin
    combination_sum_s8 <= combination_sum;
    combination_carry_s8 <= combination_carry;
  end

  // stage 9: force scalar, rounded to nearest even and saturated
  logic [47:0] combination;
  logic scalar_round;
  logic [28:0] scalar_wide;
  logic scalar_overflow;
  logic [23:0] scalar_s9;

  assign combination = combination_sum_s8 + combination_carry_s8;
  assign scalar_round = combination[19] & (combination[20] | |combination[18:0]);
  assign scalar_wide = {combination[47], combination[47:20]} + 29'(scalar_round);
  assign scalar_overflow = ~(&scalar_wide[28:23] | ~|scalar_wide[28:23]);

  always_ff @(posedge clk_held) begin
    if (scalar_overflow) begin
      scalar_s9 <= {scalar_wide[28], {23{~scalar_wide[28]}}};
    end else begin
      scalar_s9 <= scalar_wide[23:0];
    end
  end

  // stages 10 and 11: components, rounded to 40 bits
  for (genvar c = 0; c < 3; c++) begin : component
    logic [12:0][47:0] rows;
    logic [47:0] sum;
    logic [47:0] carry;
    logic [47:0] sum_s10;
    logic [47:0] carry_s10;
    logic [47:0] product;
    logic round;
    logic [39:0] force_s11;

    nbe_booth_rows #(
      .MULTIPLICAND_WIDTH (24),
      .MULTIPLIER_WIDTH   (24),
      .WIDTH              (48)
    ) u_rows (
      .multiplicand (displacement_pipe[9][24*c +: 24]),
      .multiplier   (scalar_s9),
      .enable       (1'b1),
      .negate       (1'b0),
      .rows         (rows)
    );

    nbe_csa_tree #(
      .WIDTH (48),
      .ROWS  (13)
    ) u_tree (
      .rows  (rows),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge clk_held) begin
      sum_s10 <= sum;
      carry_s10 <= carry;
    end

    assign product = sum_s10 + carry_s10;
    assign round = product[7] & (product[8] | |product[6:0]);

    always_ff @(posedge clk_held) begin
      force_s11 <= product[47:8] + 40'(round);
    end

    assign lane_force[40*c +: 40] = force_s11;
  end

  // delay lines
  always_ff @(posedge clk_held) begin
    displacement_pipe[1] <= {dz[31:8], dy[31:8], dx[31:8]};
    for (int s = 2; s <= 9; s++) begin
      displacement_pipe[s] <= displacement_pipe[s-1];
    end
    parameter_pipe[2] <= {c12, c6, qq};
    for (int s = 3; s <= 7; s++) begin
      parameter_pipe[s] <= parameter_pipe[s-1];
    end
    if (rst) begin
      full_pipe[3] <= 1'b0;
      excl_pipe[3] <= 1'b0;
    end else begin
      full_pipe[3] <= full_pair;
      excl_pipe[3] <= excl_pair;
    end
    for (int s = 4; s <= 7; s++) begin
      full_pipe[s] <= full_pipe[s-1];
      excl_pipe[s] <= excl_pipe[s-1];
    end
  end

endmodule
