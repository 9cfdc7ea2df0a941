module nbe_reset_pipe #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [COPIES-1:0] rst
);

  localparam int GROUPS = (COPIES + 3) / 4;

  logic              pin_stage;
  logic [GROUPS-1:0] group_stage;

  // three stages from the pin, equal for every copy
  always_ff @(posedge clk) begin
    pin_stage <= !rst_n;
    group_stage <= {GROUPS{pin_stage}};
    for (int copy = 0; copy < COPIES; copy++) begin
      rst[copy] <= group_stage[copy / 4];
    end
  end

endmodule
