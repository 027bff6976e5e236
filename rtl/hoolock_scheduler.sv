// Scheduler: MB start, wave preparation, announces, wave starts and beat signals.
module hoolock_scheduler
  import hoolock_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        ctx_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  mb_context_t ctx,                     // the MB id goes to the compare unit only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ctx_pop,

  input  logic [1:0]  win_full,
  input  logic [1:0]  cur_full,
  output logic [1:0]  win_release,
  output logic [1:0]  cur_release,

  input  logic        slot_available,
  output logic        slot_take,

  output logic [3:0]  lookup_channel,
  output logic [3:0]  lookup_field,
  input  logic        lookup_hit,
  input  logic [31:0] lookup_scale,
  input  logic [31:0] lookup_shift,

  output logic        ann_valid,
  output logic        ann_bank,
  output logic [FIELDS-1:0]   ann_active,
  output logic [FIELDS*8-1:0] ann_ax,
  output logic [FIELDS*8-1:0] ann_ay,
  input  logic [FIELDS:0]     primed,          // the window streams, then the current-MB stream
  output logic        wave_start,

  output logic        beat_valid,
  output logic        beat_first,
  output logic [5:0]  beat_t,
  output logic [LANES*PARAM_WIDTH-1:0] params,

  output logic        desc_push,
  output logic [LANES-1:0] desc_valid
);

  localparam int WAVE_WIDTH = $clog2(WAVES);

  // WEIGHT LOOKUP
  // The lookup answers a cycle after its registered inputs, so the head must have been stable for two cycles.
  logic [1:0] head_age_q;
  logic       head_settled;
  logic       weights_needed;
  logic       weights_ready;

  always_ff @(posedge clk) begin
    lookup_channel <= ctx.channel;
    lookup_field <= ctx.field;
  end

  always_ff @(posedge clk) begin
    if (rst || ctx_pop || !ctx_valid) begin
      head_age_q <= '0;
    end else if (head_age_q != 2'd2) begin
      head_age_q <= head_age_q + 2'd1;
    end
  end

  always_comb begin
    weights_needed = 1'b0;
    for (int k = 0; k < FIELDS; k++) begin
      weights_needed = weights_needed || (ctx.refs[k].enable && !ctx.refs[k].force_weight);
    end
  end

  assign head_settled = ctx_valid && head_age_q == 2'd2;
  assign weights_ready = !weights_needed || lookup_hit;

  // MB START AND WAVE LAUNCH
  logic                  mb_active_q;          // the MB at the head still has waves to prepare
  logic [WAVE_WIDTH-1:0] wave_q;               // next wave of that MB to prepare
  logic                  parity_q;             // bank of the next MB to start
  logic                  bank_q;               // bank of the MB being prepared
  logic                  preparing_q;
  logic                  staged_q;             // a prepared wave waits for its start
  logic                  staged_last_q;
  logic                  staged_bank_q;
  logic                  launch_last_q;
  logic                  mb_start;
  logic                  wave_launch;
  logic                  launch;
  logic                  prepared;
  logic [FIELDS*8-1:0]   scale_q;
  logic [FIELDS*8-1:0]   shift_q;

  assign mb_start = !mb_active_q && !preparing_q && !staged_q && head_settled && weights_ready
                    && win_full[parity_q] && cur_full[parity_q] && slot_available;
  assign wave_launch = mb_active_q && !preparing_q && !staged_q;
  assign launch = mb_start || wave_launch;

  always_ff @(posedge clk) begin
    if (rst) begin
      mb_active_q <= 1'b0;
      wave_q <= '0;
      parity_q <= 1'b0;
      bank_q <= 1'b0;
      preparing_q <= 1'b0;
      launch_last_q <= 1'b0;
    end else begin
      if (mb_start) begin
        mb_active_q <= 1'b1;
        parity_q <= !parity_q;
        bank_q <= parity_q;
      end else if (prepared && launch_last_q) begin
        mb_active_q <= 1'b0;
      end
      if (launch) begin
        preparing_q <= 1'b1;
        launch_last_q <= mb_start ? (WAVES == 1) : (wave_q == WAVE_WIDTH'(WAVES - 1));
        wave_q <= mb_start ? WAVE_WIDTH'(1) : wave_q + 1'b1;
      end else if (prepared) begin
        preparing_q <= 1'b0;
      end
    end
  end

  // The weights are taken once, when the MB starts, and kept for all its waves.
  always_ff @(posedge clk) begin
    if (mb_start) begin
      for (int k = 0; k < FIELDS; k++) begin
        scale_q[8*k +: 8] <= ctx.refs[k].force_weight ? ctx.refs[k].scale : lookup_scale[8*k +: 8];
        shift_q[8*k +: 8] <= ctx.refs[k].force_weight ? ctx.refs[k].shift : lookup_shift[8*k +: 8];
      end
    end
  end

  assign slot_take = mb_start;
  assign ctx_pop = prepared && launch_last_q;

  // CANDIDATE GENERATOR
  hoolock_cand_gen u_cand_gen (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .ctx         (ctx),
    .scale       (scale_q),
    .shift       (shift_q),
    .launch      (launch),
    .mb_first    (mb_start),
    .use_best    (!mb_start && wave_q >= WAVE_WIDTH'(2)),
    .ann_active  (ann_active),
    .ann_ax      (ann_ax),
    .ann_ay      (ann_ay),
    .done        (prepared),
    .params      (params),
    .lane_valid  (desc_valid)
  );

  // ANNOUNCE
  // The candidate generator registers the stream orders in the second cycle after the launch.
  logic launched_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      launched_q <= 1'b0;
      ann_valid <= 1'b0;
    end else begin
      launched_q <= launch;
      ann_valid <= launched_q;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      ann_bank <= mb_start ? parity_q : bank_q;
    end
  end

  // STAGED WAVE
  logic start_now;
  logic running_ends;

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_q <= 1'b0;
    end else if (prepared) begin
      staged_q <= 1'b1;
    end else if (start_now) begin
      staged_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (prepared) begin
      staged_last_q <= launch_last_q;
      staged_bank_q <= ann_bank;
    end
  end

  // WAVE START
  // The start is decided a cycle ahead, in the cycle that shows beat 62, so that waves follow every 64 cycles
  // with wave_start itself a register.
  logic run_last_q;
  logic run_bank_q;

  assign running_ends = !wave_start && (!beat_valid || beat_t >= 6'(BEATS - 2));
  assign start_now = staged_q && running_ends && (&primed);

  always_ff @(posedge clk) begin
    if (rst) begin
      wave_start <= 1'b0;
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_t <= '0;
    end else begin
      wave_start <= start_now;
      beat_first <= wave_start;
      if (wave_start) begin
        beat_valid <= 1'b1;
        beat_t <= '0;
      end else if (beat_valid) begin
        beat_valid <= (beat_t != 6'(BEATS - 1));
        beat_t <= beat_t + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wave_start) begin
      run_last_q <= staged_last_q;
      run_bank_q <= staged_bank_q;
    end
  end

  assign desc_push = wave_start;

  // RELEASE
  always_ff @(posedge clk) begin
    if (rst) begin
      win_release <= '0;
      cur_release <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        win_release[b] <= beat_valid && beat_t == 6'(BEATS - 1) && run_last_q && run_bank_q == 1'(b);
        cur_release[b] <= beat_valid && beat_t == 6'(BEATS - 1) && run_last_q && run_bank_q == 1'(b);
      end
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
      assert (!(prepared && staged_q))
        else $error("a wave was prepared over a staged wave");
      assert (!(start_now && wave_start))
        else $error("two wave starts in consecutive cycles");
    end
  end

endmodule
