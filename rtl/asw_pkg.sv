package asw_pkg;

  localparam int TAPS = 9;
  localparam int PIX_BITS = TAPS * 8;
  localparam int WEIGHT_BITS = TAPS * 4;

  // stage counts, command issue to each unit's registered output
  localparam int LB_LAT = 3;
  localparam int WEIGHT_LAT = 2;
  localparam int DIV_LAT = 5;
  localparam int LANE_H_IN = 9;
  localparam int LANE_LAT = 17;

  typedef struct packed {
    logic [8:0] col;
    logic [4:0] pass;
    logic first;
    logic last;
  } tag_t;

  localparam int TAG_BITS = $bits(tag_t);

endpackage
