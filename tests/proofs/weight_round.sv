// Lane weighting with and without bit 3 of the multiplier's second-level sum row lost in its third-level sum.
module weight_round (
  input  logic        clk,
  input  logic        test_enable,
  input  logic [2:1]  advance,
  input  logic [2:1]  load,
  input  logic [39:0] rounded,
  input  logic [7:0]  scale,
  input  logic [7:0]  shift,
  input  logic        reverse,
  output logic        differ
);
  logic [31:0] weighted;
  logic [31:0] weighted_stuck;

  hoolock_lane_weight u_good (
    .clk(clk), .test_enable(test_enable), .advance(advance), .load(load), .rounded(rounded), .scale(scale),
    .shift(shift), .reverse(reverse), .weighted(weighted));

  hoolock_lane_weight_stuck u_stuck (
    .clk(clk), .test_enable(test_enable), .advance(advance), .load(load), .rounded(rounded), .scale(scale),
    .shift(shift), .reverse(reverse), .weighted(weighted_stuck));

  assign differ = weighted != weighted_stuck;
endmodule
