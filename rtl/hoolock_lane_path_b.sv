// Path B of a lane: two-direction interpolation and weighting of the backward part of a symmetric candidate.
module hoolock_lane_path_b
  import hoolock_pkg::*;
(
  input  logic                   clk,
  input  logic                   test_enable,

  input  logic [5:1]             advance,        // stage k takes the beat of stage k - 1
  input  logic [3:1]             start,          // stage k holds beat 0 of a live candidate

  input  logic                   field,          // for the beat at the inputs: field 3, else 2
  input  logic                   mirror_y,       // and its offset in y is positive
  input  logic [PATCH_WIDTH-1:0] patch2,
  input  logic [PATCH_WIDTH-1:0] patch3,

  input  logic [47:0]            distance_y,     // captured parameters of the candidate, one copy a column
  input  logic [5:0]             distance_x,
  input  logic                   mirror_x,
  input  logic                   diagonal,       // both offsets odd
  input  logic [7:0]             scale,
  input  logic [7:0]             shift,

  output logic [31:0]            weighted        // stage 5, column j at bits 8j
);

  // CLOCK GATES
  logic [3:1] stage_clk;
  logic       copy_clk;

  for (genvar k = 1; k <= 3; k++) begin : g_stage_gate
    hoolock_clock_gate u_gate (
      .clk        (clk),
      .enable     (advance[k]),
      .test_enable(test_enable),
      .gated_clk  (stage_clk[k])
    );
  end

  hoolock_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (start[1]),
    .test_enable(test_enable),
    .gated_clk  (copy_clk)
  );

  // PARAMETER COPY
  // One copy for each horizontal filter, to keep the fan-out off the latest path. The copies are held
  // inverted, which spares an inverter a bit behind flip-flops with an inverted output only.
  logic [5:0] distance_x_inverted_2 [4];
  logic [3:0] diagonal_2;

  always_ff @(posedge copy_clk) begin
    for (int j = 0; j < 4; j++) begin
      distance_x_inverted_2[j] <= ~distance_x;
      diagonal_2[j] <= diagonal;
    end
  end

  // STAGE 1: PATCH
  // A positive offset in y takes the negative offset's taps over the rows in reverse order.
  logic [PATCH_WIDTH-1:0] selected;
  logic [PATCH_WIDTH-1:0] patch_1;

  assign selected = field ? patch3 : patch2;

  always_ff @(posedge stage_clk[1]) begin
    for (int u = 0; u < 5; u++) begin
      patch_1[64*u +: 64] <= mirror_y ? selected[64*(4-u) +: 64] : selected[64*u +: 64];
    end
  end

  // STAGE 2: VERTICAL
  // The vertical sums lie in -8160 to 40800 and are held with 8160 added, as 16-bit unsigned words, which
  // spares the horizontal filters the sign extension. A positive offset in x filters the columns in reverse
  // order, so the outputs come out reversed until the weighting puts them back.
  localparam int LIFT = 8160;

  logic [127:0] vertical;
  logic [127:0] vertical_2;

  for (genvar v = 0; v < 8; v++) begin : g_vertical
    logic [39:0] column;

    for (genvar u = 0; u < 5; u++) begin : g_row
      assign column[8*u +: 8] = patch_1[64*u + 8*v +: 8];
    end

    hoolock_interp_filter #(
      .WIDTH    (8),
      .SUM_WIDTH(16),
      .ROUND    (LIFT)
    ) u_filter (
      .samples (column),
      .distance(distance_y[6*v +: 6]),
      .extra   ('0),
      .sum     (vertical[16*v +: 16])
    );
  end

  // At a diagonal position the centre row's samples under the four outputs go along, with the rounding half
  // of the mean as their low bit. Otherwise they are held at zero.
  logic [35:0] centre_2;

  always_ff @(posedge stage_clk[2]) begin
    for (int v = 0; v < 8; v++) begin
      vertical_2[16*v +: 16] <= mirror_x ? vertical[16*(7-v) +: 16] : vertical[16*v +: 16];
    end
    for (int j = 0; j < 4; j++) begin
      centre_2[9*j +: 9] <= !diagonal ? '0 : {mirror_x ? patch_1[128 + 8*(5-j) +: 8] : patch_1[128 + 8*(j+2) +: 8], 1'b1};
    end
  end

  // STAGE 3: HORIZONTAL
  // The taps sum to 128, so the lift comes back as 128 LIFT and is taken off with the rounding. At a diagonal
  // position both filters take the half-sample taps, and the centre sample with one more rounding half joins
  // the sum, so that the output is the mean of the central half sample and the nearest integer sample.
  logic [39:0] rounded;
  logic [39:0] rounded_3;

  for (genvar j = 0; j < 4; j++) begin : g_horizontal
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] sum;                    // the bits below the output only carry into the rounding
    /* verilator lint_on UNUSEDSIGNAL */
    logic [24:0] centre;

    assign centre = {3'b000, centre_2[9*j +: 9], 13'h0000};

    hoolock_interp_filter #(
      .WIDTH    (16),
      .SUM_WIDTH(25),
      .ROUND    (8192 - 128 * LIFT)
    ) u_filter (
      .samples (vertical_2[16*j +: 80]),
      .distance(~distance_x_inverted_2[j]),
      .extra   (centre),
      .sum     (sum)
    );

    assign rounded[10*j +: 10] = diagonal_2[j] ? sum[24:15] : sum[23:14];
  end

  always_ff @(posedge stage_clk[3]) begin
    rounded_3 <= rounded;
  end

  // STAGES 4 AND 5: WEIGHTING
  hoolock_lane_weight u_weight (
    .clk        (clk),
    .test_enable(test_enable),
    .advance    (advance[5:4]),
    .load       (start[3:2]),
    .rounded    (rounded_3),
    .scale      (scale),
    .shift      (shift),
    .reverse    (mirror_x),
    .weighted   (weighted)
  );

endmodule
