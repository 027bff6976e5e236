// Weight scale and shift of one reference field, derived from the field and reference sums.
module hoolock_stats_divider
  import hoolock_pkg::*;
(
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
  localparam logic [27:0] HALF_UNIT = 28'(UNIT / 2);

  // OPERANDS
  // An unsaturated scale leaves 32 S - scale R = (r - R) / 2, with r the remainder of the scale division,
  // so its shift lies in -4 to 4 and is read from r at the end. A high ratio (64 S >= 511 R, R = 0
  // included) fixes the scale at 255 or 32 and leaves the numerator 32 S - 255 R + 16 N in 0 to 2^34,
  // so the same stages divide that numerator by 32 N instead.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [37:0] excess;            // 64 S + R - 512 R, of which only the sign is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [34:0] dividend;
  logic [33:0] numerator;
  logic        high_ratio;

  assign excess = {4'd0, sum, 6'd0} + {10'd0, reference_sum} - {1'b0, reference_sum, 9'd0};
  assign high_ratio = ~excess[37];
  assign dividend = {1'b0, sum, 6'd0} + {7'd0, reference_sum};
  assign numerator = {1'b0, sum, 5'd0} + ROUNDING + {6'd0, reference_sum} - {reference_sum[25:0], 8'd0};

  logic [34:0] dividend_q;
  logic [27:0] divisor_q;         // quotient bit k compares with divisor << (k + 1)
  logic        high_ratio_q;
  logic        zero_q;
  logic        present_q;

  always_ff @(posedge clk) begin
    dividend_q <= high_ratio ? {1'b0, numerator} : dividend;
    divisor_q <= high_ratio ? HALF_UNIT : reference_sum;
    high_ratio_q <= high_ratio;
    zero_q <= reference_sum == 28'd0;
    present_q <= present;
  end

  // DIVISION
  // The remainder entering bit k is below divisor << (k + 2), so below 2^(30 + k).
  for (genvar k = 7; k >= 0; k = k - 1) begin : g_bit
    localparam int REM_IN = (30 + k < 35) ? 30 + k : 35;
    localparam int REM_OUT = (29 + k < 35) ? 29 + k : 35;
    localparam int PART = 29 + k;
    localparam int WIDE = (PART > REM_IN) ? PART : REM_IN;

    logic [REM_IN-1:0] remainder_in;
    logic [27:0]       divisor_in;
    logic              high_ratio_in;
    logic              zero_in;
    logic              present_in;
    logic              over_in;
    logic [WIDE:0]     difference;
    logic              fits;

    logic [REM_OUT-1:0] remainder;
    logic [7:k]         quotient;
    logic [27:0]        divisor;
    logic               high_ratio_bit;
    logic               zero;
    logic               present_bit;
    logic               over;

    if (k == 7) begin : g_first
      assign remainder_in = dividend_q;
      assign divisor_in = divisor_q;
      assign high_ratio_in = high_ratio_q;
      assign zero_in = zero_q;
      assign present_in = present_q;
      assign over_in = {2'd0, dividend_q} >= {divisor_q, 9'd0};
    end else begin : g_next
      assign remainder_in = g_bit[k+1].remainder;
      assign divisor_in = g_bit[k+1].divisor;
      assign high_ratio_in = g_bit[k+1].high_ratio_bit;
      assign zero_in = g_bit[k+1].zero;
      assign present_in = g_bit[k+1].present_bit;
      assign over_in = g_bit[k+1].over;
    end

    assign difference = {1'b0, WIDE'(remainder_in)} - {1'b0, WIDE'({divisor_in, {(k + 1){1'b0}}})};
    assign fits = ~difference[WIDE];

    always_ff @(posedge clk) begin
      remainder <= fits ? REM_OUT'(difference) : REM_OUT'(remainder_in);
      divisor <= divisor_in;
      high_ratio_bit <= high_ratio_in;
      zero <= zero_in;
      present_bit <= present_in;
      over <= over_in;
    end

    if (k == 7) begin : g_top_bit
      always_ff @(posedge clk) begin
        quotient <= fits;
      end
    end else begin : g_lower_bit
      always_ff @(posedge clk) begin
        quotient <= {g_bit[k+1].quotient, fits};
      end
    end
  end

  // SELECTION
  logic [28:0] excess_q;          // r - R
  logic [7:0]  scale_q;
  logic [7:0]  high_shift_q;
  logic        low_ratio_q;

  always_ff @(posedge clk) begin
    excess_q <= g_bit[0].remainder - {1'b0, g_bit[0].divisor};
    if (!g_bit[0].present_bit || g_bit[0].zero) begin
      scale_q <= 8'd32;
    end else if (g_bit[0].high_ratio_bit) begin
      scale_q <= 8'd255;
    end else begin
      scale_q <= g_bit[0].quotient;
    end
    if (!g_bit[0].present_bit) begin
      high_shift_q <= 8'd0;
    end else if (g_bit[0].over || g_bit[0].quotient[7]) begin
      high_shift_q <= 8'd127;
    end else begin
      high_shift_q <= g_bit[0].quotient;
    end
    low_ratio_q <= g_bit[0].present_bit & ~g_bit[0].high_ratio_bit;
  end

  // LOW RATIO SHIFT
  // The shift is at least m when r - R >= (2m - 1) 32 N, for m from -3 to 4.
  logic [7:0] low_shift;

  always_comb begin
    low_shift = -8'sd4;
    for (int m = 0; m < 8; m++) begin
      if ($signed(excess_q) >= $signed(29'((2 * m - 7) * UNIT))) begin
        low_shift = low_shift + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    scale <= scale_q;
    shift <= low_ratio_q ? low_shift : high_shift_q;
  end

endmodule
