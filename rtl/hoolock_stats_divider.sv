// Weight scale and shift of one reference field, derived from the field and reference sums.
module hoolock_stats_divider
  import hoolock_pkg::*;
#(
  parameter int STEPS = 2                 // quotient bits a stage, 1, 2, 4 or 8
) (
  input  logic        clk,
  input  logic [27:0] sum,
  input  logic [27:0] reference_sum,
  input  logic        present,
  output logic [7:0]  scale,
  output logic [7:0]  shift
);

  // CONSTANTS
  localparam longint UNIT = 32 * longint'(FIELD_SAMPLES);     // divisor of the shift, 32 N
  localparam logic [33:0] ROUNDING = 34'(16 * FIELD_SAMPLES);
  localparam logic [33:0] SHIFT_LIMIT = 34'(128 * UNIT);
  localparam logic [34:0] SHIFT_CLIPPED = 35'(127 * UNIT);
  localparam logic [27:0] HALF_UNIT = 28'(UNIT / 2);

  localparam logic [1:0] MODE_RATIO = 2'd0;     // scale from the quotient, shift from the remainder
  localparam logic [1:0] MODE_FULL = 2'd1;      // scale 255, shift from the quotient
  localparam logic [1:0] MODE_EMPTY = 2'd2;     // reference sum 0, scale 32, shift from the quotient
  localparam logic [1:0] MODE_ABSENT = 2'd3;    // scale 32, shift 0

  // OPERANDS
  // An unsaturated scale leaves 32 S - scale R = (r - R) / 2, with r the remainder of the scale division,
  // so its shift lies in -4 to 4 and is read from r at the end. A high ratio (64 S >= 511 R, R = 0
  // included) fixes the scale at 255 or 32, and the same stages then divide 32 S - 255 R + 16 N by 32 N,
  // clipped to 127 beforehand so that the quotient is the shift.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [37:0] excess;            // 64 S + R - 512 R, of which only the sign is used
  logic [34:0] dividend;          // bits 5:0 are those of R
  /* verilator lint_on UNUSEDSIGNAL */
  logic [33:0] numerator;
  logic        high_ratio;
  logic [1:0]  mode;

  assign excess = {4'd0, sum, 6'd0} + {10'd0, reference_sum} - {1'b0, reference_sum, 9'd0};
  assign high_ratio = ~excess[37];
  assign numerator = {1'b0, sum, 5'd0} + ROUNDING + {6'd0, reference_sum} - {reference_sum[25:0], 8'd0};

  always_comb begin
    if (!high_ratio) begin
      dividend = {1'b0, sum, 6'd0} + {7'd0, reference_sum};
    end else if (numerator >= SHIFT_LIMIT) begin
      dividend = SHIFT_CLIPPED;
    end else begin
      dividend = {1'b0, numerator};
    end
    if (!present) begin
      mode = MODE_ABSENT;
    end else if (reference_sum == 28'd0) begin
      mode = MODE_EMPTY;
    end else if (high_ratio) begin
      mode = MODE_FULL;
    end else begin
      mode = MODE_RATIO;
    end
  end

  // The low six bits of the dividend equal those of R, so they are taken back from the divisor where a
  // step first needs them. With the constant divisor they never reach a compare.
  logic [34:6] entry_upper_q;
  logic [27:0] entry_divisor_q;
  logic [1:0]  entry_mode_q;

  always_ff @(posedge clk) begin
    entry_upper_q <= dividend[34:6];
    entry_divisor_q <= high_ratio ? HALF_UNIT : reference_sum;
    entry_mode_q <= mode;
  end

  // DIVISION
  // Step k compares with divisor << (k + 1). The remainder entering it is below divisor << (k + 2), so
  // below 2^(30 + k), and its bits k + 1 and down are still those of the dividend.
  for (genvar k = 7; k >= 0; k = k - 1) begin : g_step
    localparam int IN_WIDTH = (30 + k < 35) ? 30 + k : 35;
    localparam int OUT_WIDTH = (29 + k < 35) ? 29 + k : 35;
    localparam int IN_LOW = (k + 2 < 6) ? k + 2 : 6;
    localparam int OUT_LOW = (k + 1 < 6) ? k + 1 : 6;
    localparam int PART = IN_WIDTH - k - 1;
    localparam int WIDE = ((PART > 28) ? PART : 28) + 1;

    logic [IN_WIDTH-1:0]        remainder_in;
    logic [27:0]                divisor_in;
    logic [7:0]                 quotient_in;
    logic [1:0]                 mode_in;
    logic [WIDE-1:0]            difference;
    logic                       fits;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [OUT_WIDTH-1:0]       remainder_next;   // the low bits are those of the divisor
    logic [7:0]                 quotient_next;    // bits below k are zero
    /* verilator lint_on UNUSEDSIGNAL */

    logic [OUT_WIDTH-1:OUT_LOW] upper;
    logic [27:0]                divisor;
    logic [7:0]                 quotient;
    logic [1:0]                 mode_out;

    if (k == 7) begin : g_first
      assign remainder_in = {entry_upper_q[IN_WIDTH-1:IN_LOW], entry_divisor_q[IN_LOW-1:0]};
      assign divisor_in = entry_divisor_q;
      assign quotient_in = '0;
      assign mode_in = entry_mode_q;
    end else begin : g_next
      assign remainder_in = {g_step[k+1].upper[IN_WIDTH-1:IN_LOW], g_step[k+1].divisor[IN_LOW-1:0]};
      assign divisor_in = g_step[k+1].divisor;
      assign quotient_in = g_step[k+1].quotient;
      assign mode_in = g_step[k+1].mode_out;
    end

    assign difference = WIDE'(remainder_in[IN_WIDTH-1:k+1]) - WIDE'(divisor_in);
    assign fits = ~difference[WIDE-1];

    always_comb begin
      remainder_next = OUT_WIDTH'(remainder_in);
      quotient_next = quotient_in;
      if (fits) begin
        remainder_next[OUT_WIDTH-1:k+1] = difference[OUT_WIDTH-k-2:0];
        quotient_next[k] = 1'b1;
      end
    end

    // A register follows every STEPS-th step.
    if (k % STEPS == 0) begin : g_register
      logic [OUT_WIDTH-1:OUT_LOW] upper_q;
      logic [27:0]                divisor_q;
      logic [7:k]                 quotient_q;
      logic [1:0]                 mode_q;

      always_ff @(posedge clk) begin
        upper_q <= remainder_next[OUT_WIDTH-1:OUT_LOW];
        divisor_q <= divisor_in;
        quotient_q <= quotient_next[7:k];
        mode_q <= mode_in;
      end

      assign upper = upper_q;
      assign divisor = divisor_q;
      always_comb begin
        quotient = '0;
        quotient[7:k] = quotient_q;
      end
      assign mode_out = mode_q;
    end else begin : g_through
      assign upper = remainder_next[OUT_WIDTH-1:OUT_LOW];
      assign divisor = divisor_in;
      assign quotient = quotient_next;
      assign mode_out = mode_in;
    end
  end

  // SELECTION
  // The shift is at least m when r - R >= (2m - 1) 32 N, for m from -3 to 4.
  logic [28:0] remainder;
  logic [29:0] spread;            // r - R
  logic [7:0]  ratio_shift;

  assign remainder = {g_step[0].upper, g_step[0].divisor[0]};
  assign spread = {1'b0, remainder} - {2'd0, g_step[0].divisor};

  always_comb begin
    ratio_shift = -8'sd4;
    for (int m = 0; m < 8; m++) begin
      if ($signed(spread) >= $signed(30'((2 * m - 7) * UNIT))) begin
        ratio_shift = ratio_shift + 8'd1;
      end
    end
  end

  // The selection feeds the weight file's set registers directly.
  always_comb begin
    case (g_step[0].mode_out)
      MODE_RATIO: begin
        scale = g_step[0].quotient;
        shift = ratio_shift;
      end
      MODE_FULL: begin
        scale = 8'd255;
        shift = g_step[0].quotient;
      end
      MODE_EMPTY: begin
        scale = 8'd32;
        shift = g_step[0].quotient;
      end
      default: begin
        scale = 8'd32;
        shift = 8'd0;
      end
    endcase
  end

endmodule
