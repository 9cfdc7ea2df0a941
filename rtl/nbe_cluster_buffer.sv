module nbe_cluster_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         scan_en,

  input  logic         coord_read,
  input  logic [7:0]   coord_addr,
  input  logic         i_next_load,
  input  logic         i_load,
  input  logic         j_load,

  input  logic         cw_en,
  input  logic [7:0]   cw_addr,
  input  logic [511:0] cw_data,

  output logic         c0_ce,
  output logic         c0_we,
  output logic [7:0]   c0_addr,
  output logic [255:0] c0_wdata,
  input  logic [255:0] c0_rdata,
  output logic         c1_ce,
  output logic         c1_we,
  output logic [7:0]   c1_addr,
  output logic [255:0] c1_wdata,
  input  logic [255:0] c1_rdata,

  output logic [511:0] i_cluster,
  output logic [511:0] j_cluster
);

  logic clk_held;

  nbe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gclk        (clk_held)
  );

  // read pins repeat under a stall
  logic       read_en;
  logic [7:0] read_addr;
  logic       read_en_last;
  logic [7:0] read_addr_last;

  assign read_en = stall ? read_en_last : coord_read;
  assign read_addr = stall ? read_addr_last : coord_addr;

  always_ff @(posedge clk) begin
    read_addr_last <= read_addr;
    if (rst) begin
      read_en_last <= 1'b0;
    end else begin
      read_en_last <= read_en;
    end
  end

  // coordinate loads win the port, and they arrive only while the sequencer is idle
  assign c0_ce = cw_en || read_en;
  assign c0_we = cw_en;
  assign c0_addr = cw_en ? cw_addr : read_addr;
  assign c0_wdata = cw_data[255:0];
  assign c1_ce = cw_en || read_en;
  assign c1_we = cw_en;
  assign c1_addr = cw_en ? cw_addr : read_addr;
  assign c1_wdata = cw_data[511:256];

  // cluster registers
  logic [511:0] read_data;
  logic [511:0] i_next;

  assign read_data = {c1_rdata, c0_rdata};

  always_ff @(posedge clk_held) begin
    if (i_next_load) begin
      i_next <= read_data;
    end
    if (i_load) begin
      i_cluster <= i_next;
    end
    if (j_load) begin
      j_cluster <= read_data;
    end
  end

endmodule
