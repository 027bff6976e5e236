// Weighting of four interpolated samples a beat, over a multiply stage and a rounding stage.
module hoolock_lane_weight (
  input  logic        clk,
  input  logic        test_enable,

  input  logic [2:1]  advance,        // stage k takes the beat of the stage before
  input  logic [2:1]  load,           // the beat entering stage k is the first of a candidate

  input  logic [39:0] rounded,        // four 10-bit signed samples before the clip, column j at bits 10j
  input  logic [7:0]  scale,          // candidate parameters, read when load[1] is high
  input  logic [7:0]  shift,          // read when load[2] is high
  input  logic        reverse,        // read when load[2] is high: put the columns in reverse order

  output logic [31:0] weighted        // stage 2, column j at bits 8j
);

  // CLOCK GATES
  logic [2:1] stage_clk;
  logic [2:1] copy_clk;

  for (genvar k = 1; k <= 2; k++) begin : g_gate
    hoolock_clock_gate u_stage_gate (
      .clk        (clk),
      .enable     (advance[k]),
      .test_enable(test_enable),
      .gated_clk  (stage_clk[k])
    );

    hoolock_clock_gate u_copy_gate (
      .clk        (clk),
      .enable     (load[k]),
      .test_enable(test_enable),
      .gated_clk  (copy_clk[k])
    );
  end

  // PARAMETER COPIES
  // The next candidate's beats follow at once, so each stage keeps the parameters of the beat it holds. The
  // copies are held inverted, which spares an inverter a bit behind flip-flops with an inverted output only.
  logic [7:0] scale_inverted_1;
  logic [7:0] shift_inverted_2;
  logic       reverse_inverted_2;
  logic [7:0] scale_1;
  logic [7:0] shift_2;
  logic       reverse_2;

  always_ff @(posedge copy_clk[1]) begin
    scale_inverted_1 <= ~scale;
  end

  always_ff @(posedge copy_clk[2]) begin
    shift_inverted_2 <= ~shift;
    reverse_inverted_2 <= ~reverse;
  end

  assign scale_1 = ~scale_inverted_1;
  assign shift_2 = ~shift_inverted_2;
  assign reverse_2 = ~reverse_inverted_2;

  // STAGE 1: CLIP AND MULTIPLY
  // Of the carry-save product, sum bit 15 and carry bits 4:0 are zero for every sample and scale, so they are
  // not held.
  logic [59:0] product_sum_1;
  logic [43:0] product_carry_1;

  for (genvar j = 0; j < 4; j++) begin : g_multiply
    logic [9:0]  level;
    logic [7:0]  sample;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] product_sum;
    logic [15:0] product_carry;
    /* verilator lint_on UNUSEDSIGNAL */

    assign level = rounded[10*j +: 10];
    assign sample = level[9] ? 8'd0 : (level[8] ? 8'd255 : level[7:0]);

    hoolock_weight_mult u_multiply (
      .sample(sample),
      .scale (scale_1),
      .sum   (product_sum),
      .carry (product_carry)
    );

    always_ff @(posedge stage_clk[1]) begin
      product_sum_1[15*j +: 15] <= product_sum[14:0];
      product_carry_1[11*j +: 11] <= product_carry[15:5];
    end
  end

  // STAGE 2: ROUND, SHIFT AND CLIP
  // The two halves of the product add up to it without a carry out of bit 15, and the shift joins them at
  // weight 32, so that one carry network gives ((p scale + 16) >> 5) + shift.
  logic [31:0] weight;

  for (genvar j = 0; j < 4; j++) begin : g_round
    /* verilator lint_off UNUSEDSIGNAL */
    logic [17:0] level;               // bits 4:0 only carry into the rounding
    /* verilator lint_on UNUSEDSIGNAL */

    assign level = 18'(product_sum_1[15*j +: 15]) + {2'd0, product_carry_1[11*j +: 11], 5'd0}
        + {{5{shift_2[7]}}, shift_2, 5'd16};
    assign weight[8*j +: 8] = level[17] ? 8'd0 : (|level[16:13] ? 8'd255 : level[12:5]);
  end

  always_ff @(posedge stage_clk[2]) begin
    for (int j = 0; j < 4; j++) begin
      weighted[8*j +: 8] <= reverse_2 ? weight[8*(3-j) +: 8] : weight[8*j +: 8];
    end
  end

endmodule
