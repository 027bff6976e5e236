// Compare unit: merges each wave's lane results into the MB's 27 records and writes them out.
module hoolock_compare
  import hoolock_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  /* verilator lint_off UNUSEDSIGNAL */
  input  mb_context_t ctx,                     // header fields and winners, read at the MB's first results
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        desc_push,
  input  logic [LANES-1:0] desc_valid,         // candidate validity of the wave, lane 0 lowest

  input  logic [LANES-1:0] result_valid,
  input  logic [LANES-1:0] result_live,
  input  logic [LANES*PARTITIONS*COST_WIDTH-1:0] result_cost,

  output logic [RECORDS*COST_WIDTH-1:0] best,

  output logic        wr_valid,
  output logic [63:0] wr_data,
  output logic        wr_last
);

  localparam int LANE_COST_WIDTH = PARTITIONS * COST_WIDTH;
  localparam int PLACE_WIDTH = 5;              // group within the mode, then point

  // VALIDITY QUEUE
  logic [LANES-1:0] queue_q [2];
  logic [1:0]       queue_count_q;
  logic             queue_wr_q;
  logic             queue_rd_q;
  logic             capture;

  assign capture = result_valid[0];

  always_ff @(posedge clk) begin
    if (desc_push) begin
      queue_q[queue_wr_q] <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count_q <= '0;
      queue_wr_q <= 1'b0;
      queue_rd_q <= 1'b0;
    end else begin
      queue_count_q <= queue_count_q + 2'(desc_push) - 2'(capture);
      if (desc_push) begin
        queue_wr_q <= !queue_wr_q;
      end
      if (capture) begin
        queue_rd_q <= !queue_rd_q;
      end
    end
  end

  // WAVE POSITION
  // The unit counts the waves itself. An MB's waves arrive in order from index 0, and its last wave is the one
  // that reaches candidate 53.
  logic                   first_q;             // the next wave is the first of its MB
  logic                   last_q;              // the wave being merged is the last of its MB
  logic                   merging_q;
  logic [LANES-1:0]       lane_q;              // one-hot, the lane being merged
  logic [INDEX_WIDTH-1:0] index_q;             // its candidate
  logic [1:0]             mode_q;              // its mode
  logic [PLACE_WIDTH-1:0] place_q;             // its group within the mode, then its point
  logic                   merge_ends;
  logic                   clear;

  assign clear = capture && first_q;
  assign merge_ends = merging_q && lane_q[LANES-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      first_q <= 1'b1;
      merging_q <= 1'b0;
    end else if (capture) begin
      first_q <= 1'b0;
      merging_q <= 1'b1;
    end else if (merge_ends) begin
      first_q <= last_q;
      merging_q <= 1'b0;
    end
  end

  // Mode and place count along with the index, so that the merge starts at flip-flops. They stop at the last
  // symmetric candidate, past which no lane is live.
  always_ff @(posedge clk) begin
    if (capture) begin
      lane_q <= LANES'(1);
      last_q <= !first_q && index_q >= INDEX_WIDTH'(CANDIDATES - LANES);
      if (first_q) begin
        index_q <= '0;
        mode_q <= MODE_FORWARD;
        place_q <= '0;
      end
    end else if (merging_q) begin
      lane_q <= lane_q << 1;
      index_q <= index_q + 1'b1;
      if (place_q[3:0] != 4'd8) begin
        place_q <= place_q + 1'b1;
      end else if (!(place_q[4] && mode_q == MODE_SYMMETRIC)) begin
        place_q <= {!place_q[4], 4'd0};
        if (place_q[4]) begin
          mode_q <= mode_q + 2'd1;
        end
      end
    end
  end

  // LANE RESULTS
  // The lanes hold their totals for one cycle only, so the whole wave is captured and read out lane by lane.
  logic [LANE_COST_WIDTH-1:0] work_cost_q [LANES];
  logic [LANES-1:0]           work_live_q;
  logic [LANES-1:0]           work_valid_q;
  logic [LANE_COST_WIDTH-1:0] lane_cost;
  logic                       lane_live;
  logic                       lane_valid;
  logic                       work_clk;

  hoolock_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_enable),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    for (int l = 0; l < LANES; l++) begin
      work_cost_q[l] <= result_cost[LANE_COST_WIDTH*l +: LANE_COST_WIDTH];
    end
    work_live_q <= result_live;
    work_valid_q <= queue_q[queue_rd_q];
  end

  always_comb begin
    lane_cost = work_cost_q[0];
    lane_live = work_live_q[0];
    lane_valid = work_valid_q[0];
    for (int l = 1; l < LANES; l++) begin
      if (lane_q[l]) begin
        lane_cost = work_cost_q[l];
        lane_live = work_live_q[l];
        lane_valid = work_valid_q[l];
      end
    end
  end

  // MERGE
  // The records of the lane's mode are picked first, so that one comparator a partition serves all three modes.
  logic                   lane_exists;
  logic                   merge_live;
  logic [COST_WIDTH-1:0]  record_cost [RECORDS];
  logic [PLACE_WIDTH-1:0] record_place [RECORDS];
  logic [COST_WIDTH-1:0]  mode_cost [PARTITIONS];
  logic [PARTITIONS-1:0]  lower;
  logic [5:0]             invalid_q [MODES];

  assign lane_exists = (index_q < INDEX_WIDTH'(CANDIDATES));
  assign merge_live = merging_q && lane_live;

  always_comb begin
    for (int j = 0; j < PARTITIONS; j++) begin
      mode_cost[j] = record_cost[j];
      if (mode_q == MODE_BACKWARD) begin
        mode_cost[j] = record_cost[PARTITIONS + j];
      end
      if (mode_q == MODE_SYMMETRIC) begin
        mode_cost[j] = record_cost[2*PARTITIONS + j];
      end
      lower[j] = lane_cost[COST_WIDTH*j +: COST_WIDTH] < mode_cost[j];
    end
  end

  // A record without a candidate keeps the cost 131,071, which no candidate reaches, so the cost is its flag.
  // Each record has its own clock gate, which leaves its registers without an enable mux.
  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    localparam int M = r / PARTITIONS;
    localparam int J = r % PARTITIONS;

    logic                   enable;
    logic                   record_clk;
    logic [COST_WIDTH-1:0]  cost_q;
    logic [PLACE_WIDTH-1:0] record_place_q;

    assign enable = rst || clear || (merge_live && mode_q == 2'(M) && lower[J]);

    hoolock_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clk   (record_clk)
    );

    // The place of a cleared record is never read, so it is written at every enable.
    always_ff @(posedge record_clk) begin
      if (rst || clear) begin
        cost_q <= COST_NONE;
      end else begin
        cost_q <= lane_cost[COST_WIDTH*J +: COST_WIDTH];
      end
      record_place_q <= place_q;
    end

    assign record_cost[r] = cost_q;
    assign record_place[r] = record_place_q;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int m = 0; m < MODES; m++) begin
        invalid_q[m] <= '0;
      end
    end else if (merging_q && lane_exists && !lane_valid) begin
      invalid_q[mode_q] <= invalid_q[mode_q] + 6'd1;
    end
  end

  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      best[COST_WIDTH*r +: COST_WIDTH] = record_cost[r];
    end
  end

  // MB CONTEXT
  // The context stays at the queue head until the MB's last wave is prepared, more than a wave after its first
  // results arrive, so the header and the winners are read from it then.
  logic [15:0] mb_id_q;
  logic [3:0]  channel_q;
  logic [3:0]  field_q;
  logic [10:0] winner_x_q [FIELDS];
  logic [10:0] winner_y_q [FIELDS];
  logic        context_clk;

  hoolock_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (clear),
    .test_enable (test_enable),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    mb_id_q <= ctx.mb_id;
    channel_q <= ctx.channel;
    field_q <= ctx.field;
    for (int k = 0; k < FIELDS; k++) begin
      winner_x_q[k] <= ctx.refs[k].mvx;
      winner_y_q[k] <= ctx.refs[k].mvy;
    end
  end

  // WRITE OUT
  // Word 0 is the header and word 1 + r is record r, sent from the cycle after the last wave's merge. Record r
  // is picked while word r goes out, and its vector is rebuilt from the index and the winner.
  logic [4:0] word_q;
  logic       writing_q;
  logic       header_q;                        // word_q is 0

  always_ff @(posedge clk) begin
    if (rst) begin
      writing_q <= 1'b0;
      header_q <= 1'b1;
      word_q <= '0;
    end else if (merge_ends && last_q) begin
      writing_q <= 1'b1;
      header_q <= 1'b1;
      word_q <= '0;
    end else if (writing_q) begin
      header_q <= 1'b0;
      writing_q <= (word_q != 5'(RESULT_WORDS - 1));
      word_q <= word_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      wr_last <= 1'b0;
    end else begin
      wr_valid <= writing_q;
      wr_last <= writing_q && word_q == 5'(RESULT_WORDS - 1);
    end
  end

  logic [COST_WIDTH-1:0]  pick_cost_q;
  logic [PLACE_WIDTH-1:0] pick_place_q;
  logic [1:0]             pick_mode_q;
  logic [3:0]             pick_partition_q;

  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORDS; r++) begin
      if (word_q == 5'(r)) begin
        pick_cost_q <= record_cost[r];
        pick_place_q <= record_place[r];
        pick_mode_q <= 2'(r / PARTITIONS);
        pick_partition_q <= 4'(r % PARTITIONS);
      end
    end
  end

  logic                           pick_valid;
  logic                           pick_high;
  logic [3:0]                     pick_point;
  logic [1:0]                     pick_field;
  logic [INDEX_WIDTH-1:0]         pick_index;
  logic signed [2:0]              pick_dx;
  logic signed [2:0]              pick_dy;
  logic [10:0]                    pick_winner_x;
  logic [10:0]                    pick_winner_y;
  logic signed [VECTOR_WIDTH-1:0] pick_mvx;
  logic signed [VECTOR_WIDTH-1:0] pick_mvy;

  assign pick_valid = (pick_cost_q != COST_NONE);
  assign pick_high = pick_place_q[4];
  assign pick_point = pick_place_q[3:0];
  assign pick_field = {pick_mode_q == MODE_BACKWARD, pick_high};
  assign pick_index = INDEX_WIDTH'(18) * INDEX_WIDTH'(pick_mode_q) + INDEX_WIDTH'(9) * INDEX_WIDTH'(pick_high)
                      + INDEX_WIDTH'(pick_point);
  assign pick_winner_x = winner_x_q[pick_field];
  assign pick_winner_y = winner_y_q[pick_field];

  always_comb begin
    case (pick_point)
      4'd1: pick_dx = -3'sd1;
      4'd2: pick_dx = 3'sd1;
      4'd3: pick_dx = -3'sd2;
      4'd4: pick_dx = 3'sd2;
      default: pick_dx = 3'sd0;
    endcase
    case (pick_point)
      4'd5: pick_dy = -3'sd1;
      4'd6: pick_dy = 3'sd1;
      4'd7: pick_dy = -3'sd2;
      4'd8: pick_dy = 3'sd2;
      default: pick_dy = 3'sd0;
    endcase
  end

  assign pick_mvx = {pick_winner_x[10], pick_winner_x, 2'b00} + VECTOR_WIDTH'(pick_dx);
  assign pick_mvy = {pick_winner_y[10], pick_winner_y, 2'b00} + VECTOR_WIDTH'(pick_dy);

  always_ff @(posedge clk) begin
    if (header_q) begin
      wr_data <= {mb_id_q, channel_q, field_q, invalid_q[0], invalid_q[1], invalid_q[2], 22'd0};
    end else begin
      wr_data <= {pick_valid, pick_mode_q, pick_partition_q, pick_valid ? pick_index : INDEX_NONE, pick_cost_q,
                  pick_valid ? pick_mvx : '0, pick_valid ? pick_mvy : '0, 6'd0};
    end
  end

  // CHECKS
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

  always_ff @(posedge clk) begin
    if (!rst && armed) begin
      assert (!(capture && queue_count_q == 2'd0))
        else $error("lane results arrived with no wave description");
      assert (!(desc_push && !capture && queue_count_q == 2'd2))
        else $error("wave description queue overflow");
      assert (!(capture && merging_q))
        else $error("lane results arrived during a merge");
      assert (!(clear && writing_q))
        else $error("records cleared before they were written out");
      assert (result_valid == '0 || result_valid == '1)
        else $error("lanes disagree on result_valid");
      assert (!(merge_live && !lane_valid))
        else $error("a live lane holds an invalid candidate");
    end
  end

endmodule
