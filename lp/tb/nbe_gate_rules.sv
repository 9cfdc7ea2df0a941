package nbe_gate_pkg;

  bit     armed = 1'b0;
  bit     reset_cycle = 1'b0;
  longint edges = 0;

  // totals over all instances
  longint gate_cycles = 0;
  longint open_cycles = 0;
  longint reset_open = 0;
  longint shift_open = 0;
  longint captures = 0;
  longint held_captures = 0;
  longint stale_loads = 0;
  longint both_ports = 0;

  task automatic fail_rule(input string rule);
    $display("BENCH FAIL: cycle %0d: %s", edges + 1, rule);
    $fatal(1, "%s", rule);
  endtask

endpackage

// Every rule samples on the falling edge, as those of the 1.1 bench do.

// cycles, reset and the scan window
module nbe_gate_control (
  input logic clk,
  input logic rst,
  input logic clear_run
);

  import nbe_gate_pkg::*;

  localparam int SHIFT_CYCLES = 7;

  bit     scan_window = 1'b0;
  int     reset_cycles = 0;
  int     window_cycle = 0;
  longint window_cycles = 0;

  initial begin
    scan_window = $test$plusargs("gate_scan");
  end

  // the state before the first reset is arbitrary
  always @(posedge clk) begin
    edges++;
    reset_cycle = rst === 1'b1;
    if (rst === 1'b1) begin
      reset_cycles++;
    end
    if (reset_cycles >= 3) begin
      armed = 1'b1;
    end
  end

  // With +gate_scan, scan_en shifts for seven cycles and captures for one
  // while the post-reset clear runs, when no unit is held and no register
  // waits for an SRAM word.
  always @(posedge clk) begin
    if (scan_window) begin
      if (clear_run === 1'b1 && rst === 1'b0 && window_cycle % (SHIFT_CYCLES + 1) != SHIFT_CYCLES) begin
        force nbe_tb.scan_en = 1'b1;
      end else begin
        force nbe_tb.scan_en = 1'b0;
      end
      if (clear_run === 1'b1 && rst === 1'b0) begin
        window_cycle++;
        window_cycles++;
      end
    end
  end

  final begin
    $display("- gate rules: %0d gate cycles, %0d open (%0d in reset, %0d by scan_en alone), %0d SRAM words taken (%0d after a held re-read), %0d loads of a held output on a bubble, both FIFO ports in %0d cycles, scan window %0d cycles",
             gate_cycles, open_cycles, reset_open, shift_open, captures, held_captures, stale_loads, both_ports,
             window_cycles);
  end

endmodule

// one edge at the macro's clock pin in each cycle with the gate's enable or
// test enable high, none in any other cycle
module nbe_gate_rules (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic macro_clock
);

  import nbe_gate_pkg::*;

  int     macro_edges = 0;
  bit     checked_last = 1'b0;
  bit     open_last = 1'b0;
  bit     shift_last = 1'b0;
  longint cycles = 0;
  longint opened = 0;

  always @(posedge macro_clock) begin
    macro_edges++;
  end

  // the edges since the last falling edge end the cycle sampled there
  always @(negedge clk) begin
    if (checked_last) begin
      if (macro_edges != int'(open_last)) begin
        fail_rule($sformatf("%m: the macro clock rose %0d times in a cycle with the gate %s", macro_edges,
                            open_last ? "open" : "closed"));
      end
      cycles++;
      gate_cycles++;
      if (open_last) begin
        opened++;
        open_cycles++;
        if (reset_cycle) reset_open++;
        if (shift_last) shift_open++;
      end
    end
    if (armed && $isunknown({enable, test_enable})) begin
      fail_rule($sformatf("%m: the gate's enable is unknown"));
    end
    macro_edges = 0;
    checked_last = armed;
    open_last = (enable | test_enable) === 1'b1;
    shift_last = test_enable === 1'b1 && enable !== 1'b1;
  end

  final begin
    $display("- gate %m: open in %0d of %0d cycles (%0.1f%%)", opened, cycles,
             cycles == 0 ? 0.0 : 100.0 * real'(opened) / real'(cycles));
  end

endmodule

// A register takes an SRAM word only after a cycle in which the macro read.
// Loads that keep no word are counted.
module nbe_read_rules #(
  parameter int PORTS = 1
) (
  input logic             clk,
  input logic             rst,
  input logic             held,
  input logic [PORTS-1:0] read,
  input logic [PORTS-1:0] capture,
  input logic [PORTS-1:0] load
);

  import nbe_gate_pkg::*;

  string            name;
  logic [PORTS-1:0] read_last = '0;
  logic [PORTS-1:0] held_read_last = '0;
  longint taken = 0;
  longint held_taken = 0;
  longint stale = 0;

  initial begin
    name = $sformatf("%m");
  end

  always @(negedge clk) begin
    if (armed && rst === 1'b0) begin
      for (int port = 0; port < PORTS; port++) begin
        if (capture[port] === 1'b1) begin
          taken++;
          captures++;
          if (read_last[port] !== 1'b1) begin
            fail_rule($sformatf("%s: port %0d takes an SRAM word after a cycle without a read", name, port));
          end
          if (held_read_last[port] === 1'b1) begin
            held_taken++;
            held_captures++;
          end
        end else if (load[port] === 1'b1 && read_last[port] !== 1'b1) begin
          stale++;
          stale_loads++;
        end
      end
    end
    read_last = read;
    held_read_last = read & {PORTS{held === 1'b1}};
  end

  final begin
    $display("- reads %m: %0d words taken, %0d after a held re-read, %0d loads of a held output on a bubble",
             taken, held_taken, stale);
  end

endmodule

// the pair FIFO's two ports never meet on one slot
module nbe_fifo_port_rules (
  input logic       clk,
  input logic       wen,
  input logic [6:0] waddr,
  input logic       ren,
  input logic [6:0] raddr
);

  import nbe_gate_pkg::*;

  always @(negedge clk) begin
    if (armed && wen === 1'b1 && ren === 1'b1) begin
      both_ports++;
      if (waddr === raddr) begin
        fail_rule($sformatf("%m: a FIFO write and read of slot %0d in one cycle", waddr));
      end
    end
  end

endmodule

bind nbe_j_scatter nbe_gate_control u_gate_control (
  .clk       (clk),
  .rst       (rst),
  .clear_run (clear_run)
);

// gates
bind nbe_sram_256x256 nbe_gate_rules u_gate_rules (
  .clk         (nbe_tb.clk),
  .enable      (ce),
  .test_enable (test_enable),
  .macro_clock (u_macro.clk)
);

bind nbe_sram_256x128 nbe_gate_rules u_gate_rules (
  .clk         (nbe_tb.clk),
  .enable      (ce),
  .test_enable (test_enable),
  .macro_clock (u_macro.clk)
);

bind nbe_sram_128x64 nbe_gate_rules u_write_gate_rules (
  .clk         (nbe_tb.clk),
  .enable      (wen),
  .test_enable (test_enable),
  .macro_clock (u_macro.wclk)
);

bind nbe_sram_128x64 nbe_gate_rules u_read_gate_rules (
  .clk         (nbe_tb.clk),
  .enable      (ren),
  .test_enable (test_enable),
  .macro_clock (u_macro.rclk)
);

bind nbe_sram_128x64 nbe_fifo_port_rules u_fifo_port_rules (
  .clk   (nbe_tb.clk),
  .wen   (wen),
  .waddr (waddr),
  .ren   (ren),
  .raddr (raddr)
);

// registers that take SRAM words
bind nbe_pair_sequencer nbe_read_rules #(
  .PORTS (1)
) u_read_rules (
  .clk     (clk),
  .rst     (rst),
  .held    (stall),
  .read    (f_ren),
  .capture (!stall && fifo_pending),
  .load    (1'b0)
);

bind nbe_cluster_buffer nbe_read_rules #(
  .PORTS (2)
) u_read_rules (
  .clk     (clk),
  .rst     (rst),
  .held    (stall),
  .read    ({c1_ce && !c1_we, c0_ce && !c0_we}),
  .capture ({2{!stall && (i_next_load || j_load)}}),
  .load    (2'b00)
);

bind nbe_lane nbe_read_rules #(
  .PORTS (1)
) u_read_rules (
  .clk     (clk),
  .rst     (rst),
  .held    (stall),
  .read    (tbl_ce && !tbl_we),
  .capture (!stall && full_pipe[4]),
  .load    (!stall)
);

bind nbe_j_scatter nbe_read_rules #(
  .PORTS (4)
) u_read_rules (
  .clk     (clk),
  .rst     (rst),
  .held    (1'b0),
  .read    (b_ce & ~b_we),
  .capture (capture_valid | ({3'b000, fetch_valid} << fetch_bank)),
  .load    ({4{head_load && queue_count == 2'd0}} & (4'b0001 << fetch_bank))
);
