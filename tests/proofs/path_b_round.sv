// Path B output with and without bit 3 of the first partial sum of its horizontal filter stuck at 1.
module path_b_round (
  input  logic [199:0] samples,   // 5 x 5 window, row u column v at 40u + 8v
  input  logic [2:0]   offset_x,
  input  logic [2:0]   offset_y,
  output logic         same,
  output logic         low_clear
);
  function automatic logic [5:0] distance_of(input logic [2:0] offset);
    logic quarter;
    logic half;
    quarter = offset[0];
    half = offset[1] & ~offset[0];
    return {half, quarter, half, quarter, quarter, offset == 3'd0};
  endfunction

  logic diagonal;
  logic [5:0] distance_x;
  logic [5:0] distance_y;
  assign diagonal = offset_x[0] & offset_y[0];
  assign distance_x = diagonal ? 6'b101000 : distance_of(offset_x);
  assign distance_y = diagonal ? 6'b101000 : distance_of(offset_y);

  logic [79:0] vertical;
  for (genvar v = 0; v < 5; v++) begin : g_vertical
    logic [39:0] column;
    for (genvar u = 0; u < 5; u++) begin : g_row
      assign column[8*u +: 8] = samples[40*u + 8*v +: 8];
    end
    hoolock_interp_filter #(.WIDTH(8), .SUM_WIDTH(16), .ROUND(8160)) u_filter (
      .samples(column), .distance(distance_y), .extra('0), .sum(vertical[16*v +: 16]));
  end

  logic [24:0] centre;
  logic [24:0] sum;
  logic [24:0] sum_stuck;
  assign centre = diagonal ? {3'b000, samples[40*2 + 8*2 +: 8], 1'b1, 13'h0000} : '0;

  hoolock_interp_filter #(.WIDTH(16), .SUM_WIDTH(25), .ROUND(8192 - 128 * 8160)) u_good (
    .samples(vertical), .distance(distance_x), .extra(centre), .sum(sum));
  hoolock_interp_filter_stuck #(.WIDTH(16), .SUM_WIDTH(25), .ROUND(8192 - 128 * 8160)) u_stuck (
    .samples(vertical), .distance(distance_x), .extra(centre), .sum(sum_stuck));

  assign same = (diagonal ? sum[24:15] : sum[23:14]) == (diagonal ? sum_stuck[24:15] : sum_stuck[23:14]);
  assign low_clear = sum[3:0] == 4'd0;
endmodule
