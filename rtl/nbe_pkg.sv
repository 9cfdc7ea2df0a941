package nbe_pkg;

  // issue register to lane result register
  localparam int LANE_LATENCY = 11;

  // pair modes
  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_EXCL = 2'd1;
  localparam logic [1:0] MODE_FULL = 2'd2;

  typedef struct packed {
    logic       valid;
    logic [1:0] a;
    logic [1:0] g;
    logic [7:0] i;
    logic [7:0] j;
    logic       group_end;
    logic       last_of_i;
  } tag_t;

endpackage
