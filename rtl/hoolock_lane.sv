// Candidate lane: predicts, weights and compares one candidate a wave and keeps its partition costs.
module hoolock_lane
  import hoolock_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_enable,

  input  logic                             beat_valid,
  input  logic                             beat_first,
  input  logic [5:0]                       beat_t,
  input  logic [PATCH_WIDTH-1:0]           patch0,
  input  logic [PATCH_WIDTH-1:0]           patch1,
  input  logic [PATCH_WIDTH-1:0]           patch2,
  input  logic [PATCH_WIDTH-1:0]           patch3,
  input  logic [31:0]                      cur,
  input  logic [PARAM_WIDTH-1:0]           param,
  input  logic [RECORDS*COST_WIDTH-1:0]    best,

  output logic                             result_valid,
  output logic                             result_live,
  output logic [PARTITIONS*COST_WIDTH-1:0] result_cost
);

  localparam int STAGES = LANE_RESULT_DELAY - 1;   // stages ahead of the totals
  localparam int BEST_WIDTH = PARTITIONS * COST_WIDTH;

  // PARAMETER CAPTURE
  // Offsets are kept as a one-hot distance and a sign, which is what the filters and the tap order need. A
  // path-A candidate has one non-zero offset at most, so the two offsets are merged bit by bit. Each filter
  // gets its own copies of the distance, held inverted, which spares an inverter behind flip-flops with an
  // inverted output only.
  function automatic logic [5:0] distance_of(input logic [2:0] offset);
    logic quarter;
    logic half;

    quarter = offset[0];
    half = offset[1] & ~offset[0];
    return {half, quarter, half, quarter, quarter, offset == 3'd0};
  endfunction

  // A diagonal quarter position of path B is built from the half-sample taps in both directions.
  function automatic logic [5:0] distance_b_of(input logic [2:0] offset, input logic diagonal);
    return diagonal ? 6'b101000 : distance_of(offset);
  endfunction

  function automatic logic positive(input logic [2:0] offset);
    return ~offset[2] & |offset[1:0];
  endfunction

  logic                  capture_clk;
  logic [2:0]            offset_a;
  logic                  valid_c;
  logic                  symmetric_c;
  logic [1:0]            field_a_c;
  logic                  vertical_a_c;
  logic                  mirror_a_c;
  logic [23:0]           distance_a_inverted_c;
  logic [7:0]            scale_a_c;
  logic [7:0]            shift_a_c;
  logic                  field_b_c;          // low bit, the field is 2 or 3
  logic                  mirror_y_b_c;
  logic [47:0]           distance_y_b_inverted_c;
  logic                  mirror_x_b_c;
  logic [5:0]            distance_x_b_c;
  logic                  diagonal_b_c;
  logic                  diagonal_b;
  logic [7:0]            scale_b_c;
  logic [7:0]            shift_b_c;
  logic [COST_WIDTH-1:0] initial_cost_c;
  logic                  use_best_c;
  logic [BEST_WIDTH-1:0] best_c;
  logic [BEST_WIDTH-1:0] best_mode;

  hoolock_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (beat_valid & beat_first),
    .test_enable(test_enable),
    .gated_clk  (capture_clk)
  );

  assign offset_a = param[6:4] | param[9:7];
  assign diagonal_b = param[28] & param[31];

  always_comb begin
    case (param[51:50])
      2'd0: best_mode = best[0 +: BEST_WIDTH];
      2'd1: best_mode = best[BEST_WIDTH +: BEST_WIDTH];
      default: best_mode = best[2*BEST_WIDTH +: BEST_WIDTH];
    endcase
  end

  always_ff @(posedge capture_clk) begin
    valid_c <= param[0];
    symmetric_c <= param[1];
    field_a_c <= param[3:2];
    vertical_a_c <= param[9:7] != 3'd0;
    mirror_a_c <= positive(offset_a);
    distance_a_inverted_c <= ~{4{distance_of(offset_a)}};
    scale_a_c <= param[17:10];
    shift_a_c <= param[25:18];
    field_b_c <= param[26];
    mirror_x_b_c <= positive(param[30:28]);
    distance_x_b_c <= distance_b_of(param[30:28], diagonal_b);
    diagonal_b_c <= diagonal_b;
    mirror_y_b_c <= positive(param[33:31]);
    distance_y_b_inverted_c <= ~{8{distance_b_of(param[33:31], diagonal_b)}};
    scale_b_c <= param[41:34];
    shift_b_c <= param[49:42];
    initial_cost_c <= param[69:53];
    use_best_c <= param[52];
    best_c <= best_mode;
  end

  // BEAT CONTROL
  // Stage 0 is the beat at the inputs. Every stage knows whether its beat belongs to a running candidate,
  // so an abandoned candidate stops its own stages while the next one's leading beats keep their clock.
  logic              wave_tag;
  logic [STAGES:0]   beat_s;
  logic [STAGES:0]   first_s;
  logic [STAGES:0]   last_s;
  logic [STAGES:0]   tag_s;
  logic [STAGES:0]   alive_a_s;
  logic [5:0]        alive_b_s;          // path B ends at stage 5
  logic [1:0]        block_s [STAGES+1];
  logic [STAGES:1]   advance_a;
  logic [5:1]        advance_b;
  logic [STAGES-1:0] kill;
  logic              abandoned;
  logic              abandoned_tag;
  logic              valid_0;
  logic              symmetric_0;

  always_ff @(posedge clk) begin
    if (rst) begin
      wave_tag <= 1'b0;
    end else if (beat_valid & beat_first) begin
      wave_tag <= ~wave_tag;
    end
  end

  assign valid_0 = beat_first ? param[0] : valid_c;
  assign symmetric_0 = beat_first ? param[1] : symmetric_c;

  assign beat_s[0] = beat_valid;
  assign first_s[0] = beat_first;
  assign last_s[0] = beat_t == 6'd63;
  assign tag_s[0] = wave_tag ^ beat_first;
  assign alive_a_s[0] = beat_valid & valid_0;
  assign alive_b_s[0] = beat_valid & valid_0 & symmetric_0;
  assign block_s[0] = {beat_t[5], beat_t[1]};

  for (genvar k = 0; k < STAGES; k++) begin : g_control
    assign kill[k] = abandoned & (tag_s[k] == abandoned_tag);
    assign advance_a[k+1] = alive_a_s[k] & ~kill[k];

    always_ff @(posedge clk) begin
      if (rst) begin
        beat_s[k+1] <= 1'b0;
        first_s[k+1] <= 1'b0;
        last_s[k+1] <= 1'b0;
        alive_a_s[k+1] <= 1'b0;
      end else begin
        beat_s[k+1] <= beat_s[k];
        first_s[k+1] <= first_s[k];
        last_s[k+1] <= last_s[k];
        alive_a_s[k+1] <= advance_a[k+1];
      end
    end

    always_ff @(posedge clk) begin
      tag_s[k+1] <= tag_s[k];
      block_s[k+1] <= block_s[k];
    end
  end

  for (genvar k = 0; k < 5; k++) begin : g_control_b
    assign advance_b[k+1] = alive_b_s[k] & ~kill[k];

    always_ff @(posedge clk) begin
      if (rst) begin
        alive_b_s[k+1] <= 1'b0;
      end else begin
        alive_b_s[k+1] <= advance_b[k+1];
      end
    end
  end

  // PREDICTION PATHS
  // Path A filters in one direction and reaches its result at stage 4, so it holds it for a fifth stage. Path B
  // serves the backward part of symmetric candidates, which always reads field 2 or 3.
  logic [31:0] weighted_a;
  logic [31:0] weighted_b;

  hoolock_lane_path_a u_path_a (
    .clk        (clk),
    .test_enable(test_enable),
    .advance    (advance_a[5:1]),
    .start      (alive_a_s[2:1] & first_s[2:1]),
    .field      (beat_first ? param[3:2] : field_a_c),
    .vertical   (beat_first ? param[9:7] != 3'd0 : vertical_a_c),
    .mirror     (beat_first ? positive(offset_a) : mirror_a_c),
    .patch0     (patch0),
    .patch1     (patch1),
    .patch2     (patch2),
    .patch3     (patch3),
    .distance   (~distance_a_inverted_c),
    .scale      (scale_a_c),
    .shift      (shift_a_c),
    .weighted   (weighted_a)
  );

  hoolock_lane_path_b u_path_b (
    .clk        (clk),
    .test_enable(test_enable),
    .advance    (advance_b),
    .start      (alive_b_s[3:1] & first_s[3:1]),
    .field      (beat_first ? param[26] : field_b_c),
    .mirror_y   (beat_first ? positive(param[33:31]) : mirror_y_b_c),
    .patch2     (patch2),
    .patch3     (patch3),
    .distance_y (~distance_y_b_inverted_c),
    .distance_x (distance_x_b_c),
    .mirror_x   (mirror_x_b_c),
    .diagonal   (diagonal_b_c),
    .scale      (scale_b_c),
    .shift      (shift_b_c),
    .weighted   (weighted_b)
  );

  // CURRENT SAMPLES
  // Stages 2 and 4 hold the samples inverted. The kit's flip-flops have an inverted output only, so a true
  // copy of a true copy would take an inverter a bit.
  logic [31:0] cur_s [6];

  assign cur_s[0] = cur;

  for (genvar k = 1; k <= 5; k++) begin : g_cur
    logic        cur_clk;
    logic [31:0] held;

    hoolock_clock_gate u_gate (
      .clk        (clk),
      .enable     (advance_a[k]),
      .test_enable(test_enable),
      .gated_clk  (cur_clk)
    );

    always_ff @(posedge cur_clk) begin
      held <= k == 1 ? cur_s[0] : ~cur_s[k-1];
    end

    assign cur_s[k] = held;
  end

  // STAGE 6: AVERAGE AND DIFFERENCE
  logic        difference_clk;
  logic [31:0] difference;
  logic [31:0] difference_6;

  hoolock_clock_gate u_difference_gate (
    .clk        (clk),
    .enable     (advance_a[6]),
    .test_enable(test_enable),
    .gated_clk  (difference_clk)
  );

  for (genvar j = 0; j < 4; j++) begin : g_difference
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0] pair;                     // bit 0 is rounded away
    /* verilator lint_on UNUSEDSIGNAL */
    logic [7:0] prediction;
    logic [8:0] up;
    logic [7:0] down;

    assign pair = 9'(weighted_a[8*j +: 8]) + 9'(weighted_b[8*j +: 8]) + 9'd1;
    assign prediction = alive_b_s[5] ? pair[8:1] : weighted_a[8*j +: 8];
    assign up = 9'(prediction) - 9'(cur_s[5][8*j +: 8]);
    assign down = cur_s[5][8*j +: 8] - prediction;
    assign difference[8*j +: 8] = up[8] ? down : up[7:0];
  end

  always_ff @(posedge difference_clk) begin
    difference_6 <= difference;
  end

  // STAGE 7: PARTIAL SUM
  logic       partial_clk;
  logic [9:0] partial_7;

  hoolock_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (advance_a[7]),
    .test_enable(test_enable),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_7 <= 10'(difference_6[7:0]) + 10'(difference_6[15:8]) + 10'(difference_6[23:16])
        + 10'(difference_6[31:24]);
  end

  // COST ACCUMULATOR
  hoolock_cost_acc u_cost_acc (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .beat         (beat_s[STAGES]),
    .first        (first_s[STAGES]),
    .last         (last_s[STAGES]),
    .alive        (alive_a_s[STAGES]),
    .tag          (tag_s[STAGES]),
    .block        (block_s[STAGES]),
    .partial      (partial_7),
    .initial_cost (initial_cost_c),
    .best_load    (beat_s[STAGES-1] & first_s[STAGES-1] & alive_a_s[STAGES-1]),
    .use_best     (use_best_c),
    .best         (best_c),
    .abandoned    (abandoned),
    .abandoned_tag(abandoned_tag),
    .result_valid (result_valid),
    .result_live  (result_live),
    .result_cost  (result_cost)
  );

  // ASSERTIONS
  // The checks start once the reset has been held for four cycles, since a random start can give a short reset
  // pulse before the real one arrives.
  logic [2:0] reset_cycles = '0;
  logic       armed;

  always_ff @(posedge clk) begin
    if (!armed) begin
      reset_cycles <= rst ? reset_cycles + 3'd1 : '0;
    end
  end

  assign armed = reset_cycles == 3'd4;

  backward_field: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed)
      beat_valid && beat_first && param[0] && param[1] |-> param[27]);

  // Path A filters in one direction only.
  cross_point: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed)
      beat_valid && beat_first && param[0] |-> param[6:4] == 3'd0 || param[9:7] == 3'd0);

  // The filters know offsets -2 to 2 only.
  offsets_in_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed)
      beat_valid && beat_first && param[0] |-> param[6:4] != 3'b100 && param[9:7] != 3'b100
          && param[6:4] != 3'b101 && param[9:7] != 3'b101
          && (!param[1] || (param[30:28] != 3'b100 && param[33:31] != 3'b100
          && param[30:28] != 3'b101 && param[33:31] != 3'b101)));

endmodule
