`timescale 1ns/1ps

module reset_x_tb;

  localparam int UNDRIVEN_CYCLES = 2;
  localparam int FIRST_CHECKED = 5;
  localparam int IDLE_CYCLES = 300;
  localparam int DRAIN_WORDS = 1024;
  localparam int RUN_LIMIT = 4000;
  localparam int TAIL_CYCLES = 64;
  localparam int REPORT_LIMIT = 8;

  localparam logic [3:0] OP_DRAIN = 4'd5;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic [511:0] in_data = 'x;
  logic         in_valid = 1'bx;
  logic         in_ready;
  logic [127:0] force_data;
  logic         force_valid;
  logic         force_ready = 1'bx;

  nbe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .force_data  (force_data),
    .force_valid (force_valid),
    .force_ready (force_ready)
  );

  always #0.5 clk = ~clk;

  int    reset_cycles = 8;
  int    cycle = 0;
  int    unknown_cycles = 0;
  int    words = 0;
  bit    beat_taken = 1'b0;
  string phase = "undriven";

  // transfers, sampled at the rising edge that takes them
  always @(posedge clk) begin
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      beat_taken <= 1'b1;
    end
    if (force_valid === 1'b1 && force_ready === 1'b1) begin
      words <= words + 1;
    end
  end

  // Inputs change at the falling edge, where the outputs of the cycle
  // that the next rising edge ends are judged.
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    if (cycle >= FIRST_CHECKED
        && ($isunknown({in_ready, force_valid, scan_out}) || (force_valid === 1'b1 && $isunknown(force_data)))) begin
      unknown_cycles++;
      if (unknown_cycles <= REPORT_LIMIT) begin
        $display("cycle %0d (%s): in_ready %b, force_valid %b, scan_out %b, force_data %s", cycle, phase,
                 in_ready, force_valid, scan_out, $isunknown(force_data) ? "unknown" : "known");
      end
    end
  endtask

  initial begin
    int wait_cycles;

    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // inputs undriven, then reset with the port idle
    repeat (UNDRIVEN_CYCLES) @(negedge clk);
    phase = "reset";
    rst_n = reset_cycles > 0 ? 1'b0 : 1'b1;
    in_valid = 1'b0;
    force_ready = 1'b1;
    cycle = 1;
    for (int held = 1; held < reset_cycles; held++) begin
      next_cycle();
    end

    phase = "clear";
    if (reset_cycles > 0) begin
      next_cycle();
    end
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) next_cycle();

    // one drain header, then the port idle again
    phase = "beat";
    in_data = '0;
    in_data[3:0] = OP_DRAIN;
    in_valid = 1'b1;
    wait_cycles = 0;
    while (!beat_taken && wait_cycles < RUN_LIMIT) begin
      next_cycle();
      wait_cycles++;
    end
    in_valid = 1'b0;
    in_data = 'x;

    phase = "drain";
    while (words < DRAIN_WORDS && wait_cycles < RUN_LIMIT) begin
      next_cycle();
      wait_cycles++;
    end
    phase = "idle";
    repeat (TAIL_CYCLES) next_cycle();

    if (!beat_taken || words != DRAIN_WORDS) begin
      $display("RESET X FAIL: beat %s, %0d of %0d force words", beat_taken ? "taken" : "not taken", words,
               DRAIN_WORDS);
    end
    if (unknown_cycles != 0) begin
      $display("RESET X FAIL: %0d of %0d cycles with an unknown control output, reset held %0d cycles",
               unknown_cycles, cycle - FIRST_CHECKED + 1, reset_cycles);
    end
    if (!beat_taken || words != DRAIN_WORDS || unknown_cycles != 0) begin
      $fatal(1, "unknown or missing outputs");
    end
    $display("RESET X PASS: outputs known in %0d cycles from cycle %0d of reset, reset of %0d cycles, %0d words",
             cycle - FIRST_CHECKED + 1, FIRST_CHECKED, reset_cycles, words);
    $finish;
  end

endmodule
