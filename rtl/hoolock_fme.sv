// Hoolock-FME top level: quarter-sample motion refinement engine with weighted prediction.
module hoolock_fme
  import hoolock_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         win_tvalid,
  output logic         win_tready,
  input  logic [127:0] win_tdata,
  input  logic         win_tlast,
  input  logic         win_tuser,

  input  logic         mb_tvalid,
  output logic         mb_tready,
  input  logic [63:0]  mb_tdata,
  input  logic         mb_tlast,
  input  logic         mb_tuser,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         res_last,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,                // stitched to the chains after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESET FAN-OUT
  localparam int RST_WIN_SKID = 0;
  localparam int RST_MB_SKID = 1;
  localparam int RST_CMD_SKID = 2;
  localparam int RST_WIN_LOADER = 3;
  localparam int RST_CUR_LOADER = 4;
  localparam int RST_STATS = 5;
  localparam int RST_DECODER = 6;
  localparam int RST_SCHEDULER = 7;
  localparam int RST_COMPARE = 8;
  localparam int RST_RESULT = 9;
  localparam int RST_CUR_STREAM = 10;
  localparam int RST_WIN_STREAM = 11;
  localparam int RST_LANE = RST_WIN_STREAM + FIELDS;
  localparam int RST_COPIES = RST_LANE + LANES;

  logic [RST_COPIES-1:0] rst;

  hoolock_reset #(
    .COPIES (RST_COPIES)
  ) u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  assign scan_out = '0;

  // INPUT SKIDS
  logic         win_valid;
  logic         win_ready;
  logic [129:0] win_beat;
  logic         mb_valid;
  logic         mb_ready;
  logic [65:0]  mb_beat;
  logic         cmd_beat_valid;
  logic         cmd_beat_ready;
  logic [63:0]  cmd_beat;

  hoolock_skid #(
    .WIDTH (130)
  ) u_win_skid (
    .clk     (clk),
    .rst     (rst[RST_WIN_SKID]),
    .s_valid (win_tvalid),
    .s_ready (win_tready),
    .s_data  ({win_tuser, win_tlast, win_tdata}),
    .m_valid (win_valid),
    .m_ready (win_ready),
    .m_data  (win_beat)
  );

  hoolock_skid #(
    .WIDTH (66)
  ) u_mb_skid (
    .clk     (clk),
    .rst     (rst[RST_MB_SKID]),
    .s_valid (mb_tvalid),
    .s_ready (mb_tready),
    .s_data  ({mb_tuser, mb_tlast, mb_tdata}),
    .m_valid (mb_valid),
    .m_ready (mb_ready),
    .m_data  (mb_beat)
  );

  hoolock_skid #(
    .WIDTH (64)
  ) u_cmd_skid (
    .clk     (clk),
    .rst     (rst[RST_CMD_SKID]),
    .s_valid (cmd_valid),
    .s_ready (cmd_ready),
    .s_data  (cmd_data),
    .m_valid (cmd_beat_valid),
    .m_ready (cmd_beat_ready),
    .m_data  (cmd_beat)
  );

  // WINDOW LOADER AND BANKS
  logic [2*FIELDS-1:0]  win_wr_en;
  logic [8*FIELDS-1:0]  win_wr_addr;
  logic [64*FIELDS-1:0] win_wr_data;
  logic [1:0]           win_full;
  logic [1:0]           win_release;
  logic [1:0]           win_rd_en [FIELDS];
  logic [7:0]           win_rd_addr [FIELDS];
  logic [63:0]          win_rd_data [FIELDS][2];

  hoolock_win_loader u_win_loader (
    .clk         (clk),
    .rst         (rst[RST_WIN_LOADER]),
    .s_valid     (win_valid),
    .s_ready     (win_ready),
    .s_data      (win_beat[127:0]),
    .s_last      (win_beat[128]),
    .s_user      (win_beat[129]),
    .wr_en       (win_wr_en),
    .wr_addr     (win_wr_addr),
    .wr_data     (win_wr_data),
    .win_full    (win_full),
    .win_release (win_release)
  );

  hoolock_sram_256x64 u_win_bank_0_0 (
    .clk         (clk),
    .test_enable (scan_en),
    .wr_en       (win_wr_en[0]),
    .wr_addr     (win_wr_addr[7:0]),
    .wr_data     (win_wr_data[63:0]),
    .rd_en       (win_rd_en[0][0]),
    .rd_addr     (win_rd_addr[0]),
    .rd_data     (win_rd_data[0][0])
  );

  hoolock_sram_256x64 u_win_bank_0_1 (
    .clk         (clk),
    .test_enable (scan_en),
    .wr_en       (win_wr_en[1]),
    .wr_addr     (win_wr_addr[7:0]),
    .wr_data     (win_wr_data[63:0]),
    .rd_en       (win_rd_en[0][1]),
    .rd_addr     (win_rd_addr[0]),
    .rd_data     (win_rd_data[0][1])
  );

  hoolock_sram_256x64 u_win_bank_1_0 (
    .clk         (clk),
    .test_enable (scan_en),
    .wr_en       (win_wr_en[2]),
    .wr_addr     (win_wr_addr[15:8]),
    .wr_data     (win_wr_data[127:64]),
    .rd_en       (win_rd_en[1][0]),
    .rd_addr     (win_rd_addr[1]),
    .rd_data     (win_rd_data[1][0])
  );

  hoolock_sram_256x64 u_win_bank_1_1 (
    .clk         (clk),
    .test_enable (scan_en),
    .wr_en       (win_wr_en[3]),
    .wr_addr     (win_wr_addr[15:8]),
    .wr_data     (win_wr_data[127:64]),
    .rd_en       (win_rd_en[1][1]),
    .rd_addr     (win_rd_addr[1]),
    .rd_data     (win_rd_data[1][1])
  );

  hoolock_sram_256x64 u_win_bank_2_0 (
    .clk         (clk),
    .test_enable (scan_en),
    .wr_en       (win_wr_en[4]),
    .wr_addr     (win_wr_addr[23:16]),
    .wr_data     (win_wr_data[191:128]),
    .rd_en       (win_rd_en[2][0]),
    .rd_addr     (win_rd_addr[2]),
    .rd_data     (win_rd_data[2][0])
  );

  hoolock_sram_256x64 u_win_bank_2_1 (
    .clk         (clk),
    .test_enable (scan_en),
    .wr_en       (win_wr_en[5]),
    .wr_addr     (win_wr_addr[23:16]),
    .wr_data     (win_wr_data[191:128]),
    .rd_en       (win_rd_en[2][1]),
    .rd_addr     (win_rd_addr[2]),
    .rd_data     (win_rd_data[2][1])
  );

  hoolock_sram_256x64 u_win_bank_3_0 (
    .clk         (clk),
    .test_enable (scan_en),
    .wr_en       (win_wr_en[6]),
    .wr_addr     (win_wr_addr[31:24]),
    .wr_data     (win_wr_data[255:192]),
    .rd_en       (win_rd_en[3][0]),
    .rd_addr     (win_rd_addr[3]),
    .rd_data     (win_rd_data[3][0])
  );

  hoolock_sram_256x64 u_win_bank_3_1 (
    .clk         (clk),
    .test_enable (scan_en),
    .wr_en       (win_wr_en[7]),
    .wr_addr     (win_wr_addr[31:24]),
    .wr_data     (win_wr_data[255:192]),
    .rd_en       (win_rd_en[3][1]),
    .rd_addr     (win_rd_addr[3]),
    .rd_data     (win_rd_data[3][1])
  );

  // CURRENT-MB LOADER, BUFFERS AND STATISTICS
  logic [1:0]  cur_wr_en;
  logic [6:0]  cur_wr_addr;
  logic [63:0] cur_wr_data;
  logic [1:0]  cur_full;
  logic [1:0]  cur_release;
  logic [1:0]  cur_rd_en;
  logic [6:0]  cur_rd_addr;
  logic [63:0] cur_rd_data [2];
  logic        st_valid;
  logic        st_ready;
  logic [63:0] st_data;
  logic        st_last;
  logic        stats_wr_en;
  logic [7:0]  stats_wr_addr;
  logic [31:0] stats_wr_data;
  logic        stats_rd_en;
  logic [7:0]  stats_rd_addr;
  logic [31:0] stats_rd_data;
  logic [3:0]  lookup_channel;
  logic [3:0]  lookup_field;
  logic        lookup_hit;
  logic [31:0] lookup_scale;
  logic [31:0] lookup_shift;

  hoolock_cur_loader u_cur_loader (
    .clk         (clk),
    .rst         (rst[RST_CUR_LOADER]),
    .s_valid     (mb_valid),
    .s_ready     (mb_ready),
    .s_data      (mb_beat[63:0]),
    .s_last      (mb_beat[64]),
    .s_user      (mb_beat[65]),
    .st_valid    (st_valid),
    .st_ready    (st_ready),
    .st_data     (st_data),
    .st_last     (st_last),
    .wr_en       (cur_wr_en),
    .wr_addr     (cur_wr_addr),
    .wr_data     (cur_wr_data),
    .cur_full    (cur_full),
    .cur_release (cur_release)
  );

  hoolock_sram_128x64 u_cur_bank_0 (
    .clk         (clk),
    .test_enable (scan_en),
    .wr_en       (cur_wr_en[0]),
    .wr_addr     (cur_wr_addr),
    .wr_data     (cur_wr_data),
    .rd_en       (cur_rd_en[0]),
    .rd_addr     (cur_rd_addr),
    .rd_data     (cur_rd_data[0])
  );

  hoolock_sram_128x64 u_cur_bank_1 (
    .clk         (clk),
    .test_enable (scan_en),
    .wr_en       (cur_wr_en[1]),
    .wr_addr     (cur_wr_addr),
    .wr_data     (cur_wr_data),
    .rd_en       (cur_rd_en[1]),
    .rd_addr     (cur_rd_addr),
    .rd_data     (cur_rd_data[1])
  );

  hoolock_stats u_stats (
    .clk            (clk),
    .rst            (rst[RST_STATS]),
    .test_enable    (scan_en),
    .st_valid       (st_valid),
    .st_ready       (st_ready),
    .st_data        (st_data),
    .st_last        (st_last),
    .wr_en          (stats_wr_en),
    .wr_addr        (stats_wr_addr),
    .wr_data        (stats_wr_data),
    .rd_en          (stats_rd_en),
    .rd_addr        (stats_rd_addr),
    .rd_data        (stats_rd_data),
    .lookup_channel (lookup_channel),
    .lookup_field   (lookup_field),
    .lookup_hit     (lookup_hit),
    .lookup_scale   (lookup_scale),
    .lookup_shift   (lookup_shift)
  );

  hoolock_sram_256x32 u_stats_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .wr_en       (stats_wr_en),
    .wr_addr     (stats_wr_addr),
    .wr_data     (stats_wr_data),
    .rd_en       (stats_rd_en),
    .rd_addr     (stats_rd_addr),
    .rd_data     (stats_rd_data)
  );

  // COMMANDS AND SCHEDULING
  logic        ctx_valid;
  mb_context_t ctx;
  logic        ctx_pop;
  logic        slot_available;
  logic        slot_take;
  logic        ann_valid;
  logic        ann_bank;
  logic [FIELDS-1:0]   ann_active;
  logic [FIELDS*8-1:0] ann_ax;
  logic [FIELDS*8-1:0] ann_ay;
  logic [FIELDS:0]     primed;
  logic        wave_start;
  logic        beat_valid;
  logic        beat_first;
  logic [5:0]  beat_t;
  logic [LANES*PARAM_WIDTH-1:0] params;
  logic        desc_push;
  logic [LANES-1:0] desc_valid;

  hoolock_cmd_decoder u_cmd_decoder (
    .clk         (clk),
    .rst         (rst[RST_DECODER]),
    .test_enable (scan_en),
    .s_valid     (cmd_beat_valid),
    .s_ready     (cmd_beat_ready),
    .s_data      (cmd_beat),
    .ctx_valid   (ctx_valid),
    .ctx         (ctx),
    .ctx_pop     (ctx_pop)
  );

  hoolock_scheduler u_scheduler (
    .clk            (clk),
    .rst            (rst[RST_SCHEDULER]),
    .test_enable    (scan_en),
    .ctx_valid      (ctx_valid),
    .ctx            (ctx),
    .ctx_pop        (ctx_pop),
    .win_full       (win_full),
    .cur_full       (cur_full),
    .win_release    (win_release),
    .cur_release    (cur_release),
    .slot_available (slot_available),
    .slot_take      (slot_take),
    .lookup_channel (lookup_channel),
    .lookup_field   (lookup_field),
    .lookup_hit     (lookup_hit),
    .lookup_scale   (lookup_scale),
    .lookup_shift   (lookup_shift),
    .ann_valid      (ann_valid),
    .ann_bank       (ann_bank),
    .ann_active     (ann_active),
    .ann_ax         (ann_ax),
    .ann_ay         (ann_ay),
    .primed         (primed),
    .wave_start     (wave_start),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_t         (beat_t),
    .params         (params),
    .desc_push      (desc_push),
    .desc_valid     (desc_valid)
  );

  // STREAMS
  logic [PATCH_WIDTH-1:0] patch [FIELDS];
  logic [FIELDS-1:0]      patch_valid;
  logic [31:0]            cur_samples;
  logic                   cur_valid;

  for (genvar k = 0; k < FIELDS; k++) begin : g_win_stream
    hoolock_win_stream u_win_stream (
      .clk         (clk),
      .rst         (rst[RST_WIN_STREAM + k]),
      .test_enable (scan_en),
      .ann_valid   (ann_valid),
      .ann_active  (ann_active[k]),
      .ann_bank    (ann_bank),
      .ann_ax      (ann_ax[8*k +: 8]),
      .ann_ay      (ann_ay[8*k +: 8]),
      .primed      (primed[k]),
      .wave_start  (wave_start),
      .patch_valid (patch_valid[k]),
      .patch       (patch[k]),
      .rd_en       (win_rd_en[k]),
      .rd_addr     (win_rd_addr[k]),
      .rd_data0    (win_rd_data[k][0]),
      .rd_data1    (win_rd_data[k][1])
    );
  end

  hoolock_cur_stream u_cur_stream (
    .clk         (clk),
    .rst         (rst[RST_CUR_STREAM]),
    .test_enable (scan_en),
    .ann_valid   (ann_valid),
    .ann_bank    (ann_bank),
    .primed      (primed[FIELDS]),
    .wave_start  (wave_start),
    .cur_valid   (cur_valid),
    .cur         (cur_samples),
    .rd_en       (cur_rd_en),
    .rd_addr     (cur_rd_addr),
    .rd_data0    (cur_rd_data[0]),
    .rd_data1    (cur_rd_data[1])
  );

  // BROADCAST
  // Beats and patches take the same repeater stages. The lane parameters and the bests go to the lanes straight
  // from their registers in the candidate generator and the compare unit, which is their one stage. Both change
  // once a wave, eight or more cycles after the lanes have taken them.
  logic [RECORDS*COST_WIDTH-1:0] best;

`ifdef HOOLOCK_FME12
  // The quads hold the one broadcast stage at their west pins, so the streams' patch registers drive both quads'
  // pins, as they drive the flat build's stage. Only the bits that the lanes read go to the quads.
  logic [FORWARD_WIDTH-1:0]          forward_patch [2];
  logic [LANES*QUAD_PARAM_WIDTH-1:0] quad_params;

  assign forward_patch[0] = forward_pack(patch[0]);
  assign forward_patch[1] = forward_pack(patch[1]);

  for (genvar i = 0; i < LANES; i++) begin : g_quad_param
    assign quad_params[QUAD_PARAM_WIDTH*i +: QUAD_PARAM_WIDTH] = param_pack(params[PARAM_WIDTH*i +: PARAM_WIDTH]);
  end
`else
  localparam int BROADCAST_WIDTH = 8 + FIELDS * PATCH_WIDTH + 32;
  localparam int TOP_STAGES = BROADCAST_STAGES;

  logic [BROADCAST_WIDTH-1:0]    broadcast [TOP_STAGES + 1];
  logic                          lane_beat_valid;
  logic                          lane_beat_first;
  logic [5:0]                    lane_beat_t;
  logic [PATCH_WIDTH-1:0]        lane_patch [FIELDS];
  logic [31:0]                   lane_cur;

  assign broadcast[0] = {beat_valid, beat_first, beat_t, patch[3], patch[2], patch[1], patch[0], cur_samples};

  // The beat's control bits are reset with the scheduler. A stage left holding a beat through a one-cycle reset
  // would hand the lanes a beat of a wave that the compare unit never started, and a stale first or last beat
  // would stand in an idle lane stage.
  for (genvar s = 0; s < TOP_STAGES; s++) begin : g_broadcast
    always_ff @(posedge clk) begin
      broadcast[s + 1] <= broadcast[s];
      if (rst[RST_SCHEDULER]) begin
        broadcast[s + 1][BROADCAST_WIDTH-1 -: 8] <= '0;
      end
    end
  end

  assign {lane_beat_valid, lane_beat_first, lane_beat_t, lane_patch[3], lane_patch[2], lane_patch[1],
          lane_patch[0], lane_cur} = broadcast[TOP_STAGES];
`endif

  // LANES
  logic [LANES-1:0]                        result_valid;
  logic [LANES-1:0]                        result_live;
  logic [LANES*PARTITIONS*COST_WIDTH-1:0]  result_cost;

`ifdef HOOLOCK_FME12
  // Quad 0 holds lanes 0 to 3 and quad 1 lanes 4 to 7. Their scan chains are joined to the top's after placement.
  localparam int QUAD_COST_WIDTH = QUAD_LANES * PARTITIONS * COST_WIDTH;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [QUAD_CHAINS-1:0] quad_scan_out [2];
  /* verilator lint_on UNUSEDSIGNAL */

  hoolock_lane_quad u_quad_0 (
    .clk          (clk),
    .rst          (rst[RST_LANE +: QUAD_LANES]),
    .scan_en      (scan_en),
    .scan_in      ('0),
    .scan_out     (quad_scan_out[0]),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_t       (beat_t),
    .patch0       (forward_patch[0]),
    .patch1       (forward_patch[1]),
    .patch2       (patch[2]),
    .patch3       (patch[3]),
    .cur          (cur_samples),
    .param        (quad_params[0 +: QUAD_LANES*QUAD_PARAM_WIDTH]),
    .best         (best),
    .result_valid (result_valid[0 +: QUAD_LANES]),
    .result_live  (result_live[0 +: QUAD_LANES]),
    .result_cost  (result_cost[0 +: QUAD_COST_WIDTH])
  );

  hoolock_lane_quad u_quad_1 (
    .clk          (clk),
    .rst          (rst[RST_LANE + QUAD_LANES +: QUAD_LANES]),
    .scan_en      (scan_en),
    .scan_in      ('0),
    .scan_out     (quad_scan_out[1]),
    .beat_valid   (beat_valid),
    .beat_first   (beat_first),
    .beat_t       (beat_t),
    .patch0       (forward_patch[0]),
    .patch1       (forward_patch[1]),
    .patch2       (patch[2]),
    .patch3       (patch[3]),
    .cur          (cur_samples),
    .param        (quad_params[QUAD_LANES*QUAD_PARAM_WIDTH +: QUAD_LANES*QUAD_PARAM_WIDTH]),
    .best         (best),
    .result_valid (result_valid[QUAD_LANES +: QUAD_LANES]),
    .result_live  (result_live[QUAD_LANES +: QUAD_LANES]),
    .result_cost  (result_cost[QUAD_COST_WIDTH +: QUAD_COST_WIDTH])
  );
`else
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    hoolock_lane u_lane (
      .clk          (clk),
      .rst          (rst[RST_LANE + i]),
      .test_enable  (scan_en),
      .beat_valid   (lane_beat_valid),
      .beat_first   (lane_beat_first),
      .beat_t       (lane_beat_t),
      .patch0       (lane_patch[0]),
      .patch1       (lane_patch[1]),
      .patch2       (lane_patch[2]),
      .patch3       (lane_patch[3]),
      .cur          (lane_cur),
      .param        (params[PARAM_WIDTH*i +: PARAM_WIDTH]),
      .best         (best),
      .result_valid (result_valid[i]),
      .result_live  (result_live[i]),
      .result_cost  (result_cost[PARTITIONS*COST_WIDTH*i +: PARTITIONS*COST_WIDTH])
    );
  end
`endif

  // COMPARE AND RESULTS
  logic        wr_valid;
  logic [63:0] wr_data;
  logic        wr_last;
  logic        res_wr_en;
  logic [6:0]  res_wr_addr;
  logic [63:0] res_wr_data;
  logic        res_rd_en;
  logic [6:0]  res_rd_addr;
  logic [63:0] res_rd_data;

  hoolock_compare u_compare (
    .clk          (clk),
    .rst          (rst[RST_COMPARE]),
    .test_enable  (scan_en),
    .ctx          (ctx),
    .desc_push    (desc_push),
    .desc_valid   (desc_valid),
    .result_valid (result_valid),
    .result_live  (result_live),
    .result_cost  (result_cost),
    .best         (best),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_last      (wr_last)
  );

  hoolock_result u_result (
    .clk            (clk),
    .rst            (rst[RST_RESULT]),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_last        (wr_last),
    .slot_available (slot_available),
    .slot_take      (slot_take),
    .ram_wr_en      (res_wr_en),
    .ram_wr_addr    (res_wr_addr),
    .ram_wr_data    (res_wr_data),
    .ram_rd_en      (res_rd_en),
    .ram_rd_addr    (res_rd_addr),
    .ram_rd_data    (res_rd_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_last       (res_last)
  );

  hoolock_sram_128x64 u_res_ram (
    .clk         (clk),
    .test_enable (scan_en),
    .wr_en       (res_wr_en),
    .wr_addr     (res_wr_addr),
    .wr_data     (res_wr_data),
    .rd_en       (res_rd_en),
    .rd_addr     (res_rd_addr),
    .rd_data     (res_rd_data)
  );

  // CHECKS
  // The streams must show their beats in the same cycles as the scheduler's beat signals. The checks start once
  // the reset has been held for four cycles, since a random start can give a short reset pulse before the real
  // one arrives.
  logic [2:0] reset_cycles = '0;
  logic       armed;

  always_ff @(posedge clk) begin
    if (!armed) begin
      reset_cycles <= rst[RST_SCHEDULER] ? reset_cycles + 3'd1 : '0;
    end
  end

  assign armed = reset_cycles == 3'd4;

  always_ff @(posedge clk) begin
    if (!rst[RST_SCHEDULER] && armed) begin
      assert (cur_valid == beat_valid)
        else $error("current-MB stream out of step with the beat signals");
      assert ((patch_valid & ~{FIELDS{beat_valid}}) == '0)
        else $error("window patch outside the running wave");
    end
  end

endmodule
