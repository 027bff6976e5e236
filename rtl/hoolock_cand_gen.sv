// Candidate generator: lane parameters, validity and stream anchors of the next wave.
module hoolock_cand_gen
  import hoolock_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  /* verilator lint_off UNUSEDSIGNAL */
  input  mb_context_t ctx,                     // the header fields go to the scheduler only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [FIELDS*8-1:0] scale,
  input  logic [FIELDS*8-1:0] shift,

  input  logic        launch,                  // pulse: prepare the next wave
  input  logic        mb_first,                // it is the MB's first wave
  input  logic        use_best,                // it is wave 2 or later

  output logic [FIELDS-1:0]   ann_active,      // valid from the second cycle after launch
  output logic [FIELDS*8-1:0] ann_ax,
  output logic [FIELDS*8-1:0] ann_ay,

  output logic        done,                    // pulse: every lane of the wave is written
  output logic [LANES*PARAM_WIDTH-1:0] params,
  output logic [LANES-1:0] lane_valid
);

  // Four anchor items (x and y of the derived backward anchor of each symmetric pair) go ahead of one item a
  // lane. One derive path serves every item, and takes the axis whose offset moves, y when neither does.
  localparam int LEAD = 4;
  localparam int ITEMS = LEAD + LANES;
  localparam int ITEM_WIDTH = $clog2(ITEMS + 1);
  localparam int LANE_WIDTH = $clog2(LANES);

  // HELPERS
  // Around anchor a, offset e uses window columns a + lo(e) to a + 15 + hi(e).
  function automatic logic taps_inside(input logic signed [7:0] a, input logic signed [2:0] e);
    logic signed [9:0] lo;
    logic signed [9:0] hi;
    case (e)
      -3'sd2: lo = -10'sd2;
      -3'sd1: lo = -10'sd2;
      3'sd1: lo = -10'sd2;
      3'sd2: lo = -10'sd1;
      default: lo = 10'sd0;
    endcase
    case (e)
      -3'sd2: hi = 10'sd1;
      3'sd0: hi = 10'sd0;
      default: hi = 10'sd2;
    endcase
    return (10'(a) + lo >= 10'sd0) && (10'(a) + 10'sd15 + hi <= 10'sd31);
  endfunction

  function automatic logic [9:0] reciprocal(input logic [4:0] d);
    logic [9:0] r;
    r = '0;
    for (int i = 1; i < 32; i++) begin
      if (d == 5'(i)) begin
        r = 10'(512 / i);
      end
    end
    return r;
  endfunction

  // u + 1 of the signed Exp-Golomb code: 2c for c > 0, else 1 - 2c.
  function automatic logic [15:0] golomb_code(input logic signed [14:0] c);
    logic signed [16:0] wide;
    wide = 17'(c);
    if (c > 15'sd0) begin
      return 16'(wide * 17'sd2);
    end
    return 16'(17'sd1 - wide * 17'sd2);
  endfunction

  function automatic logic [3:0] leading_one(input logic [15:0] t);
    logic [3:0] position;
    position = '0;
    for (int i = 0; i < 16; i++) begin
      if (t[i]) begin
        position = 4'(i);
      end
    end
    return position;
  endfunction

  function automatic logic signed [7:0] saturate(input logic signed [16:0] a);
    if (a > 17'sd127) begin
      return 8'sd127;
    end
    if (a < -17'sd128) begin
      return -8'sd128;
    end
    return 8'(a);
  endfunction

  function automatic logic in_offset_range(input logic signed [19:0] e);
    return (e >= -20'sd2) && (e <= 20'sd2);
  endfunction

  // GROUP ENABLES
  // Registered from the queue head, which has been stable for two cycles when an MB starts.
  logic [5:0]        group_on_q;
  logic [FIELDS-1:0] own_inside_q;             // the winner's anchor can serve a valid candidate

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      group_on_q[g] <= ctx.refs[g].enable;
    end
    for (int k = 0; k < 2; k++) begin
      group_on_q[4 + k] <= ctx.refs[k].enable && ctx.refs[k + 2].enable
                           && ctx.refs[k].distance != 5'd0 && ctx.refs[k + 2].distance != 5'd0;
    end
    for (int f = 0; f < FIELDS; f++) begin
      own_inside_q[f] <= ctx.refs[f].wx <= 5'd16 && ctx.refs[f].wy <= 5'd16;
    end
  end

  // BACKWARD OFFSETS
  // 4 w_b - 4 mv_b of the backward field of each symmetric pair, from the queue head.
  logic signed [18:0] back_offset_q [2][2];   // pair, then axis (x, y)

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      back_offset_q[k][0] <= 19'(signed'({1'b0, ctx.refs[k + 2].wx, 2'b00}))
                             - 19'(signed'({ctx.refs[k + 2].mvx, 2'b00}));
      back_offset_q[k][1] <= 19'(signed'({1'b0, ctx.refs[k + 2].wy, 2'b00}))
                             - 19'(signed'({ctx.refs[k + 2].mvy, 2'b00}));
    end
  end

  // DISTANCE FACTORS
  // db x (512 / df) of each symmetric pair, recomputed from the queue head in two stages.
  logic [9:0]  reciprocal_q [2];
  logic [4:0]  distance_b_q [2];
  logic [13:0] factor_q [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      reciprocal_q[k] <= reciprocal(ctx.refs[k].distance);
      distance_b_q[k] <= ctx.refs[k + 2].distance;
      factor_q[k] <= 14'(distance_b_q[k]) * 14'(reciprocal_q[k]);
    end
  end

  // ITEM ISSUE
  logic [ITEM_WIDTH-1:0] item_q;
  logic                  issuing;
  logic [2:0]            group_q;              // group and point of the next candidate
  logic [3:0]            point_q;
  logic                  use_best_q;
  logic [7:0]            group_known;          // groups 6 and 7 hold no candidate

  assign issuing = (item_q != ITEM_WIDTH'(ITEMS));
  assign group_known = {2'b00, group_on_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      item_q <= ITEM_WIDTH'(ITEMS);
      group_q <= '0;
      point_q <= '0;
      use_best_q <= 1'b0;
    end else begin
      if (launch) begin
        item_q <= '0;
        use_best_q <= use_best;
        if (mb_first) begin
          group_q <= '0;
          point_q <= '0;
        end
      end else if (issuing) begin
        item_q <= item_q + 1'b1;
        if (item_q >= ITEM_WIDTH'(LEAD) && group_q != 3'd6) begin
          if (point_q == 4'd8) begin
            point_q <= '0;
            group_q <= group_q + 3'd1;
          end else begin
            point_q <= point_q + 4'd1;
          end
        end
      end
    end
  end

  // ANNOUNCE
  // A wave of at most ten candidates spans at most two groups, starting at the next candidate.
  logic [2:0]        group_low;
  logic [3:0]        point_low;
  logic [2:0]        group_high;
  logic [5:0]        groups_used;
  logic signed [7:0] derived_anchor_q [2][2];  // pair, then axis
  logic [1:0]        derived_inside_q [2];

  assign group_low = mb_first ? 3'd0 : group_q;
  assign point_low = mb_first ? 4'd0 : point_q;
  assign group_high = (5'(point_low) + 5'(LANES - 1) >= 5'd9) ? group_low + 3'd1 : group_low;

  // The groups are registered at launch and the stream orders a cycle later.
  logic [5:0] groups_used_q;

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      groups_used[g] = group_on_q[g] && (group_low == 3'(g) || group_high == 3'(g));
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      groups_used_q <= groups_used;
    end
  end

  // A stream idles when its anchor lies outside 0 to 16, since no valid candidate can use such a region.
  always_ff @(posedge clk) begin
    for (int f = 0; f < FIELDS; f++) begin
      logic own;
      logic derived;
      own = groups_used_q[f] || (f < 2 && groups_used_q[f + 4]);
      derived = (f >= 2) && groups_used_q[(f + 2) % 6];
      ann_active[f] <= (own && own_inside_q[f]) || (derived && derived_inside_q[f % 2] == 2'b11);
      ann_ax[8*f +: 8] <= derived ? derived_anchor_q[f % 2][0] : 8'(ctx.refs[f].wx);
      ann_ay[8*f +: 8] <= derived ? derived_anchor_q[f % 2][1] : 8'(ctx.refs[f].wy);
    end
  end

  // STAGE 1: CANDIDATE
  logic              issue_anchor;
  logic              issue_symmetric;
  logic              issue_k;
  logic              issue_axis;               // 1 for y
  logic [1:0]        issue_field;
  logic signed [2:0] issue_dx;
  logic signed [2:0] issue_dy;
  /* verilator lint_off UNUSEDSIGNAL */
  ref_context_t      issue_ref;                // vectors, predictor and position only
  /* verilator lint_on UNUSEDSIGNAL */

  assign issue_anchor = (item_q < ITEM_WIDTH'(LEAD));
  assign issue_symmetric = !issue_anchor && (group_q == 3'd4 || group_q == 3'd5);
  assign issue_k = issue_anchor ? item_q[1] : group_q[0];
  assign issue_axis = issue_anchor ? item_q[0] : !(point_q >= 4'd1 && point_q <= 4'd4);
  assign issue_field = (issue_anchor || issue_symmetric) ? {1'b0, issue_k} : group_q[1:0];
  assign issue_ref = ctx.refs[issue_field];

  // Cross point p, with both offsets zero for the anchor items.
  always_comb begin
    case (point_q)
      4'd1: issue_dx = -3'sd1;
      4'd2: issue_dx = 3'sd1;
      4'd3: issue_dx = -3'sd2;
      4'd4: issue_dx = 3'sd2;
      default: issue_dx = 3'sd0;
    endcase
    case (point_q)
      4'd5: issue_dy = -3'sd1;
      4'd6: issue_dy = 3'sd1;
      4'd7: issue_dy = -3'sd2;
      4'd8: issue_dy = 3'sd2;
      default: issue_dy = 3'sd0;
    endcase
    if (issue_anchor) begin
      issue_dx = 3'sd0;
      issue_dy = 3'sd0;
    end
  end

  // Stage n holds an item in its n-th cycle after issue, and these registers carry it down the pipeline.
  localparam int LAST = 8;

  logic [LAST:1]         sv;                   // stage valid
  logic [LAST:1]         sa;                   // anchor item
  logic [LANE_WIDTH-1:0] lane_s [1:LAST];
  logic [LAST:1]         exists_s;
  logic [LAST:1]         symmetric_s;
  logic [LAST:1]         k_s;
  logic [LAST:1]         axis_s;
  logic [LAST:1]         on_s;
  logic [1:0]            field_s [1:LAST];
  logic signed [2:0]     dx_s [1:LAST];
  logic signed [2:0]     dy_s [1:LAST];
  logic signed [VECTOR_WIDTH-1:0] vx1;
  logic signed [VECTOR_WIDTH-1:0] vy1;
  logic [5:2]            negative_s;           // sign of the derive axis
  logic signed [12:0]    pmvx1;
  logic signed [12:0]    pmvy1;
  logic [4:0]            wx1;
  logic [4:0]            wy1;
  logic [LAST:3]         taps_a_s;
  logic                  taps_a2;

  always_ff @(posedge clk) begin
    if (rst) begin
      sv <= '0;
    end else begin
      sv <= {sv[LAST-1:1], issuing && !launch};
    end
  end

  always_ff @(posedge clk) begin
    sa[1] <= issue_anchor;
    lane_s[1] <= LANE_WIDTH'(item_q - ITEM_WIDTH'(LEAD));
    exists_s[1] <= (group_q < 3'd6);
    symmetric_s[1] <= issue_symmetric;
    k_s[1] <= issue_k;
    axis_s[1] <= issue_axis;
    on_s[1] <= group_known[group_q];
    field_s[1] <= issue_field;
    dx_s[1] <= issue_dx;
    dy_s[1] <= issue_dy;
    vx1 <= {issue_ref.mvx[10], issue_ref.mvx, 2'b00} + VECTOR_WIDTH'(issue_dx);
    vy1 <= {issue_ref.mvy[10], issue_ref.mvy, 2'b00} + VECTOR_WIDTH'(issue_dy);
    pmvx1 <= issue_ref.pmvx;
    pmvy1 <= issue_ref.pmvy;
    wx1 <= issue_ref.wx;
    wy1 <= issue_ref.wy;
    for (int s = 2; s <= LAST; s++) begin
      sa[s] <= sa[s - 1];
      lane_s[s] <= lane_s[s - 1];
      exists_s[s] <= exists_s[s - 1];
      symmetric_s[s] <= symmetric_s[s - 1];
      k_s[s] <= k_s[s - 1];
      axis_s[s] <= axis_s[s - 1];
      on_s[s] <= on_s[s - 1];
      field_s[s] <= field_s[s - 1];
      dx_s[s] <= dx_s[s - 1];
      dy_s[s] <= dy_s[s - 1];
    end
    negative_s[2] <= axis_s[1] ? vy1[VECTOR_WIDTH-1] : vx1[VECTOR_WIDTH-1];
    for (int s = 3; s <= 5; s++) begin
      negative_s[s] <= negative_s[s - 1];
    end
    taps_a_s[3] <= taps_a2;
    for (int s = 4; s <= LAST; s++) begin
      taps_a_s[s] <= taps_a_s[s - 1];
    end
  end

  // STAGE 2: DIFFERENCE, MAGNITUDE, PATH A TAPS
  logic signed [14:0] mvd_x2;
  logic signed [14:0] mvd_y2;
  logic [12:0]        magnitude2;
  logic [13:0]        factor2;

  always_ff @(posedge clk) begin
    logic signed [VECTOR_WIDTH-1:0] v;
    v = axis_s[1] ? vy1 : vx1;
    mvd_x2 <= 15'(vx1) - 15'(pmvx1);
    mvd_y2 <= 15'(vy1) - 15'(pmvy1);
    magnitude2 <= 13'(v < 0 ? -v : v);
    factor2 <= factor_q[k_s[1]];
    taps_a2 <= taps_inside(8'(wx1), dx_s[1]) && taps_inside(8'(wy1), dy_s[1]);
  end

  // STAGE 3: CODE AND PARTIAL PRODUCTS
  // The derive multiply |v| x db x (512 / df) takes three stages: four 13 x 4 products, two sums, the total.
  logic [15:0] code_x3;
  logic [15:0] code_y3;
  logic [16:0] part3 [4];

  always_ff @(posedge clk) begin
    code_x3 <= golomb_code(mvd_x2);
    code_y3 <= golomb_code(mvd_y2);
    for (int i = 0; i < 4; i++) begin
      logic [3:0] digit;
      digit = (i == 3) ? {2'b00, factor2[13:12]} : factor2[4*i +: 4];
      part3[i] <= 17'(magnitude2) * 17'(digit);
    end
  end

  // STAGE 4: CODE LENGTH AND PAIR SUMS
  logic [3:0]  length_x4;
  logic [3:0]  length_y4;
  logic [20:0] pair4 [2];

  always_ff @(posedge clk) begin
    length_x4 <= leading_one(code_x3);
    length_y4 <= leading_one(code_y3);
    for (int i = 0; i < 2; i++) begin
      pair4[i] <= 21'(part3[2*i]) + {part3[2*i + 1], 4'd0};
    end
  end

  // STAGE 5: BITS AND ROUNDED PRODUCT
  // The standard shifts the signed product arithmetically, so a negative component rounds its magnitude with
  // 255 and a tie goes toward zero.
  logic [5:0]  bits5;
  logic [16:0] derived5;

  /* verilator lint_off UNUSEDSIGNAL */
  always_ff @(posedge clk) begin
    logic [29:0] total;
    total = 30'(pair4[0]) + {1'b0, pair4[1], 8'd0} + (negative_s[4] ? 30'd255 : 30'd256);
    bits5 <= 6'({length_x4, 1'b0}) + 6'({length_y4, 1'b0}) + 6'd2;
    derived5 <= total[25:9];
  end
  /* verilator lint_on UNUSEDSIGNAL */

  // STAGE 6: SIGN
  logic [5:0]         bits6;
  logic signed [17:0] derive6;

  always_ff @(posedge clk) begin
    bits6 <= bits5;
    derive6 <= negative_s[5] ? 18'(derived5) : -18'(derived5);
  end

  // STAGE 7: ANCHOR
  // q0 = derive(4 mv_k) - 4 mv_b + 4 w_b on the item's axis, and the anchor is floor((q0 + 2) / 4).
  logic [5:0]         bits7;
  logic [7:0]         lambda7;
  logic [1:0]         round7;               // (q0 + 2) mod 4
  logic signed [16:0] anchor7;
  logic signed [17:0] derive7;

  always_ff @(posedge clk) begin
    logic signed [18:0] sum;
    sum = 19'(derive6) + back_offset_q[k_s[6]][axis_s[6]] + 19'sd2;
    bits7 <= bits6;
    lambda7 <= ctx.lambda;
    round7 <= sum[1:0];
    anchor7 <= sum[18:2];
    derive7 <= derive6;
  end

  // STAGE 8: BACKWARD OFFSET AND RATE
  // The anchor items write the pair's anchor and the constant that turns a derived vector into an offset, 4 w_b
  // - 4 mv_b - 4 a = (q0 + 2) mod 4 - derive(4 mv_k) - 2, for their axis. The lane items read them in stage 7,
  // a cycle behind the last anchor item. On the axis that does not move, the offset is (q0 + 2) mod 4 - 2.
  logic signed [19:0]    correction_q [2][2];
  logic [1:0]            round_q [2][2];
  logic signed [2:0]     offset_move8;
  logic                  range_move8;
  logic [COST_WIDTH-1:0] cost8;

  always_ff @(posedge clk) begin
    if (sv[7] && sa[7]) begin
      logic signed [7:0] anchor;
      anchor = saturate(anchor7);
      derived_anchor_q[k_s[7]][axis_s[7]] <= anchor;
      derived_inside_q[k_s[7]][axis_s[7]] <= anchor >= 8'sd0 && anchor <= 8'sd16;
      correction_q[k_s[7]][axis_s[7]] <= 20'(round7) - 20'(derive7) - 20'sd2;
      round_q[k_s[7]][axis_s[7]] <= round7;
    end
  end

  always_ff @(posedge clk) begin
    logic signed [19:0] offset;
    offset = 20'(derive7) + correction_q[k_s[7]][axis_s[7]];
    offset_move8 <= 3'(offset);
    range_move8 <= in_offset_range(offset);
    cost8 <= COST_WIDTH'(lambda7) * COST_WIDTH'(bits7);
  end

  logic signed [2:0] offset_still;
  logic signed [2:0] offset_bx;
  logic signed [2:0] offset_by;

  assign offset_still = 3'(round_q[k_s[LAST]][!axis_s[LAST]]) - 3'sd2;
  assign offset_bx = axis_s[LAST] ? offset_still : offset_move8;
  assign offset_by = axis_s[LAST] ? offset_move8 : offset_still;

  // VALIDITY AND WRITE
  logic       path_b_ok;
  logic       candidate_valid;
  logic [7:0] scale_a;
  logic [7:0] shift_a;
  logic [7:0] scale_b;
  logic [7:0] shift_b;
  logic [1:0] field_b;
  logic [PARAM_WIDTH-1:0] param_word;

  assign field_b = {1'b1, k_s[LAST]};
  assign path_b_ok = range_move8 && taps_inside(derived_anchor_q[k_s[LAST]][0], offset_bx)
                     && taps_inside(derived_anchor_q[k_s[LAST]][1], offset_by);
  assign candidate_valid = exists_s[LAST] && on_s[LAST] && taps_a_s[LAST] && (!symmetric_s[LAST] || path_b_ok);
  assign scale_a = scale[8*field_s[LAST] +: 8];
  assign shift_a = shift[8*field_s[LAST] +: 8];
  assign scale_b = symmetric_s[LAST] ? scale[8*field_b +: 8] : 8'd0;
  assign shift_b = symmetric_s[LAST] ? shift[8*field_b +: 8] : 8'd0;

  always_comb begin
    param_word = '0;
    if (exists_s[LAST]) begin
      param_word[0] = candidate_valid;
      param_word[1] = symmetric_s[LAST];
      param_word[3:2] = field_s[LAST];
      param_word[6:4] = dx_s[LAST];
      param_word[9:7] = dy_s[LAST];
      param_word[17:10] = scale_a;
      param_word[25:18] = shift_a;
      param_word[27:26] = symmetric_s[LAST] ? field_b : 2'd0;
      param_word[30:28] = symmetric_s[LAST] ? offset_bx : 3'd0;
      param_word[33:31] = symmetric_s[LAST] ? offset_by : 3'd0;
      param_word[41:34] = scale_b;
      param_word[49:42] = shift_b;
      param_word[51:50] = symmetric_s[LAST] ? MODE_SYMMETRIC
                        : (field_s[LAST][1] ? MODE_BACKWARD : MODE_FORWARD);
      param_word[52] = use_best_q;
      param_word[69:53] = cost8;
    end
  end

  // Each lane's parameter register has its own clock gate, so it needs no enable mux.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                   lane_clk;
    logic [PARAM_WIDTH-1:0] param_q;
    logic                   valid_q;

    hoolock_clock_gate u_gate (
      .clk         (clk),
      .enable      (sv[LAST] && !sa[LAST] && lane_s[LAST] == LANE_WIDTH'(l)),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      param_q <= param_word;
      valid_q <= candidate_valid;
    end

    assign params[PARAM_WIDTH*l +: PARAM_WIDTH] = param_q;
    assign lane_valid[l] = valid_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= sv[LAST] && !sa[LAST] && lane_s[LAST] == LANE_WIDTH'(LANES - 1);
    end
  end

endmodule
