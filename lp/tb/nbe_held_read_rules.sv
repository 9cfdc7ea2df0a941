// From release 1.2 a macro whose enable is low keeps its output, so a held
// read port that drops its enable still gives the right words at the ports.
// Only the unit's read pins show it, and these rules bind into the units.
module nbe_held_read_rules #(
  parameter int ADDRESS_BITS = 8,
  parameter string PORT = ""
) (
  input logic                    clk,
  input logic                    rst,
  input logic                    stall,
  input logic                    write,
  input logic                    read,
  input logic [ADDRESS_BITS-1:0] address
);

  longint cycle = 0;
  longint held = 0;
  bit     read_last = 1'b0;
  bit     write_last = 1'b1;
  bit     rst_last = 1'b1;
  logic [ADDRESS_BITS-1:0] address_last = '0;

  always @(negedge clk) begin
    cycle++;
    if (stall === 1'b1 && rst === 1'b0 && !rst_last && write === 1'b0 && !write_last) begin
      held++;
      if (read !== read_last) begin
        $display("BENCH FAIL: cycle %0d: %s read enable %b in a held cycle, %b in the cycle before", cycle, PORT,
                 read, read_last);
        $fatal(1, "held read enable");
      end
      if (read === 1'b1 && address !== address_last) begin
        $display("BENCH FAIL: cycle %0d: %s reads address %0d in a held cycle, %0d in the cycle before", cycle, PORT,
                 address, address_last);
        $fatal(1, "held read address");
      end
    end
    read_last = read === 1'b1;
    write_last = write !== 1'b0;
    rst_last = rst !== 1'b0;
    address_last = address;
  end

  final begin
    $display("- held reads: %s, %0d held cycles checked (%m)", PORT, held);
  end

endmodule

bind nbe_cluster_buffer nbe_held_read_rules #(
  .ADDRESS_BITS (8),
  .PORT         ("coordinates")
) u_held_read_rules (
  .clk     (clk),
  .rst     (rst),
  .stall   (stall),
  .write   (cw_en),
  .read    (c0_ce && !c0_we),
  .address (c0_addr)
);

bind nbe_lane nbe_held_read_rules #(
  .ADDRESS_BITS (8),
  .PORT         ("table")
) u_held_read_rules (
  .clk     (clk),
  .rst     (rst),
  .stall   (stall),
  .write   (tw_en),
  .read    (tbl_ce && !tbl_we),
  .address (tbl_addr)
);

bind nbe_pair_sequencer nbe_held_read_rules #(
  .ADDRESS_BITS (7),
  .PORT         ("fifo")
) u_held_read_rules (
  .clk     (clk),
  .rst     (rst),
  .stall   (stall),
  .write   (1'b0),
  .read    (f_ren),
  .address (f_raddr)
);
