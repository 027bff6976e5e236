// Compare unit: merges each wave's lane results into the MB's 27 records and writes them out.
module hoolock_compare
  import hoolock_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        desc_push,
  input  wave_desc_t  desc,
  input  lane_desc_t [LANES-1:0] desc_lanes,

  input  logic [LANES-1:0] result_valid,
  input  logic [LANES-1:0] result_live,
  input  logic [LANES*PARTITIONS*COST_WIDTH-1:0] result_cost,

  output logic [RECORDS*COST_WIDTH-1:0] best,

  output logic        wr_valid,
  output logic [63:0] wr_data,
  output logic        wr_last
);

  localparam int LANE_COST_WIDTH = PARTITIONS * COST_WIDTH;
  localparam int COUNT_WIDTH = $clog2(LANES + 1);

  // WAVE DESCRIPTION QUEUE
  wave_desc_t                 queue_desc_q [2];
  lane_desc_t [LANES-1:0]     queue_lanes_q [2];
  logic [1:0]                 queue_count_q;
  logic                       queue_wr_q;
  logic                       queue_rd_q;
  logic                       capture;
  logic                       head_first_q;        // the head wave is the first of its MB

  assign capture = result_valid[0];

  always_ff @(posedge clk) begin
    if (desc_push) begin
      queue_desc_q[queue_wr_q] <= desc;
      queue_lanes_q[queue_wr_q] <= desc_lanes;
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

  // The head's first flag is registered ahead of the results, so the record clear starts at a flip-flop.
  always_ff @(posedge clk) begin
    head_first_q <= queue_desc_q[queue_rd_q].first;
  end

  // LANE RESULTS
  // The wave's results are taken all at once and shifted down, one lane a cycle into the merge.
  logic [LANES-1:0]           work_live_q;
  logic [LANE_COST_WIDTH-1:0] work_cost_q [LANES];
  lane_desc_t [LANES-1:0]     work_lanes_q;
  logic                       wave_last_q;
  logic [15:0]                mb_id_q;
  logic [3:0]                 channel_q;
  logic [3:0]                 field_q;
  logic [COUNT_WIDTH-1:0]     merge_left_q;
  logic [INDEX_WIDTH-1:0]     index_q;
  logic                       merging;

  assign merging = (merge_left_q != '0);

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int l = 0; l < LANES; l++) begin
        work_cost_q[l] <= result_cost[LANE_COST_WIDTH*l +: LANE_COST_WIDTH];
      end
      work_live_q <= result_live;
      work_lanes_q <= queue_lanes_q[queue_rd_q];
      wave_last_q <= queue_desc_q[queue_rd_q].last;
      mb_id_q <= queue_desc_q[queue_rd_q].mb_id;
      channel_q <= queue_desc_q[queue_rd_q].channel;
      field_q <= queue_desc_q[queue_rd_q].field;
    end else if (merging) begin
      for (int l = 0; l < LANES - 1; l++) begin
        work_cost_q[l] <= work_cost_q[l + 1];
      end
      work_live_q <= work_live_q >> 1;
      work_lanes_q <= work_lanes_q >> $bits(lane_desc_t);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_left_q <= '0;
      index_q <= '0;
    end else if (capture) begin
      merge_left_q <= COUNT_WIDTH'(LANES);
      index_q <= queue_desc_q[queue_rd_q].base;
    end else if (merging) begin
      merge_left_q <= merge_left_q - 1'b1;
      index_q <= index_q + 1'b1;
    end
  end

  // MERGE
  // The lane at the bottom of the work registers is candidate index_q.
  logic                    lane_exists;
  logic [1:0]              lane_mode;
  logic                    lane_live;
  logic [COST_WIDTH-1:0]   record_cost_q [RECORDS];
  logic                    record_valid_q [RECORDS];
  logic [INDEX_WIDTH-1:0]  record_index_q [RECORDS];
  logic [VECTOR_WIDTH-1:0] record_mvx_q [RECORDS];
  logic [VECTOR_WIDTH-1:0] record_mvy_q [RECORDS];
  logic [5:0]              invalid_q [MODES];
  logic                    clear;

  assign lane_exists = (index_q < INDEX_WIDTH'(CANDIDATES));
  assign lane_mode = (index_q < INDEX_WIDTH'(18)) ? MODE_FORWARD
                   : (index_q < INDEX_WIDTH'(36)) ? MODE_BACKWARD : MODE_SYMMETRIC;
  assign lane_live = merging && work_live_q[0];
  assign clear = capture && head_first_q;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int r = 0; r < RECORDS; r++) begin
        record_valid_q[r] <= 1'b0;
        record_cost_q[r] <= COST_NONE;
        record_index_q[r] <= INDEX_NONE;
        record_mvx_q[r] <= '0;
        record_mvy_q[r] <= '0;
      end
    end else if (lane_live) begin
      for (int m = 0; m < MODES; m++) begin
        for (int j = 0; j < PARTITIONS; j++) begin
          if (lane_mode == 2'(m)
              && work_cost_q[0][COST_WIDTH*j +: COST_WIDTH] < record_cost_q[PARTITIONS*m + j]) begin
            record_valid_q[PARTITIONS*m + j] <= 1'b1;
            record_cost_q[PARTITIONS*m + j] <= work_cost_q[0][COST_WIDTH*j +: COST_WIDTH];
            record_index_q[PARTITIONS*m + j] <= index_q;
            record_mvx_q[PARTITIONS*m + j] <= work_lanes_q[0].mvx;
            record_mvy_q[PARTITIONS*m + j] <= work_lanes_q[0].mvy;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      for (int m = 0; m < MODES; m++) begin
        invalid_q[m] <= '0;
      end
    end else if (merging && lane_exists && !work_lanes_q[0].valid) begin
      invalid_q[lane_mode] <= invalid_q[lane_mode] + 6'd1;
    end
  end

  always_comb begin
    for (int r = 0; r < RECORDS; r++) begin
      best[COST_WIDTH*r +: COST_WIDTH] = record_cost_q[r];
    end
  end

  // WRITE OUT
  // Word 0 is the header and word 1 + r is record r, sent from the cycle after the last wave's merge.
  logic       merge_ends;
  logic [4:0] word_q;
  logic       writing_q;

  assign merge_ends = merging && merge_left_q == COUNT_WIDTH'(1) && wave_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      writing_q <= 1'b0;
      word_q <= '0;
    end else if (merge_ends) begin
      writing_q <= 1'b1;
      word_q <= '0;
    end else if (writing_q) begin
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

  always_ff @(posedge clk) begin
    logic [63:0] word;
    word = {mb_id_q, channel_q, field_q, invalid_q[0], invalid_q[1], invalid_q[2], 22'd0};
    for (int r = 0; r < RECORDS; r++) begin
      if (word_q == 5'(r + 1)) begin
        word = {record_valid_q[r], 2'(r / PARTITIONS), 4'(r % PARTITIONS), record_index_q[r], record_cost_q[r],
                record_mvx_q[r], record_mvy_q[r], 6'd0};
      end
    end
    wr_data <= word;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(capture && queue_count_q == 2'd0))
        else $error("lane results arrived with no wave description");
      assert (!(desc_push && !capture && queue_count_q == 2'd2))
        else $error("wave description queue overflow");
      assert (!(capture && merging))
        else $error("lane results arrived during a merge");
      assert (!(clear && writing_q))
        else $error("records cleared before they were written out");
      assert (result_valid == '0 || result_valid == '1)
        else $error("lanes disagree on result_valid");
      assert (!(lane_live && !work_lanes_q[0].valid))
        else $error("a live lane holds an invalid candidate");
    end
  end

endmodule
