module nbe_square_rows (
  input  logic [15:0]      value,
  output logic [8:0][31:0] rows
);

  // value^2 = (u + s)^2 = u^2 + s * (2u + 1), with u = value ^ {16{s}}
  logic sign;
  logic [14:0] magnitude;

  assign sign = value[15];
  assign magnitude = value[14:0] ^ {15{sign}};

  // u^2 as a triangle: u[i] at 2i, u[i] & u[j] (j > i) at i + j + 1
  logic [14:0][31:0] triangle;

  for (genvar i = 0; i < 15; i++) begin : row
    logic [14:0] products;

    assign products = {15{magnitude[i]}} & (magnitude >> (i + 1));
    assign triangle[i] = (32'(products) << (2 * i + 2)) | (32'(magnitude[i]) << (2 * i));
  end

  // rows a and a + 8 never overlap, so they share a word
  for (genvar a = 0; a < 8; a++) begin : pack
    if (a + 8 < 15) begin : pair
      assign rows[a] = triangle[a] | triangle[a+8];
    end else begin : single
      assign rows[a] = triangle[a];
    end
  end

  assign rows[8] = {16'h0000, {15{sign}} & magnitude, sign};

endmodule
