// Beat and abandonment rules of one lane on the scheduler's beat stream, which hide two equivalent mutants.
module lane_control
  import hoolock_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_in,
  input  logic                          start,
  input  logic [PATCH_WIDTH-1:0]        patch0,
  input  logic [PATCH_WIDTH-1:0]        patch1,
  input  logic [PATCH_WIDTH-1:0]        patch2,
  input  logic [PATCH_WIDTH-1:0]        patch3,
  input  logic [31:0]                   cur,
  input  logic [PARAM_WIDTH-1:0]        param,
  input  logic [RECORDS*COST_WIDTH-1:0] best,
  output logic                          stray_flag,
  output logic                          late_result,
  output logic                          late_kill,
  output logic                          first_stopped,
  output logic                          stopped_live
);
  // RESET
  // The first two cycles are in reset, so that the broadcast stage holds the scheduler's reset state.
  logic [1:0] boot = 2'd0;
  logic       rst;
  logic       checked;

  always_ff @(posedge clk) begin
    if (boot != 2'd2) boot <= boot + 2'd1;
  end

  assign rst = boot != 2'd2 || rst_in;
  assign checked = boot == 2'd2;

  // BEATS
  // The beat registers of hoolock_scheduler.sv and the broadcast stage of hoolock_lane_quad.sv. A wave may start
  // in any cycle in which the scheduler could start one.
  logic       wave_start;
  logic       beat_valid;
  logic       beat_first;
  logic [5:0] beat_t;
  logic       start_now;
  logic       lane_valid;
  logic       lane_first;
  logic [5:0] lane_t;

  assign start_now = start && !wave_start && (!beat_valid || beat_t >= 6'd62);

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
        beat_valid <= beat_t != 6'd63;
        beat_t <= beat_t + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    {lane_valid, lane_first, lane_t} <= {beat_valid, beat_first, beat_t};
    if (rst) begin
      {lane_valid, lane_first, lane_t} <= '0;
    end
  end

  // LANE
  logic                             result_valid;
  logic                             result_live;
  logic [PARTITIONS*COST_WIDTH-1:0] result_cost;

  hoolock_lane u_lane (
    .clk(clk), .rst(rst), .test_enable(1'b0), .beat_valid(lane_valid), .beat_first(lane_first), .beat_t(lane_t),
    .patch0(patch0), .patch1(patch1), .patch2(patch2), .patch3(patch3), .cur(cur), .param(param), .best(best),
    .result_valid(result_valid), .result_live(result_live), .result_cost(result_cost));

  logic [7:0] beat_s;
  logic [7:0] first_s;
  logic [7:0] last_s;
  logic [7:0] tag_s;
  logic [7:0] alive_a_s;
  logic [6:0] alive_s;
  logic [6:0] kill;
  logic       live;

  assign beat_s = u_lane.beat_s;
  assign first_s = u_lane.first_s;
  assign last_s = u_lane.last_s;
  assign tag_s = u_lane.tag_s;
  assign alive_a_s = u_lane.alive_a_s;
  assign alive_s = alive_a_s[6:0] | 7'(u_lane.alive_b_s);
  assign kill = u_lane.kill;
  assign live = u_lane.u_cost_acc.live;

  // SURVIVOR 17
  // With the beat flag of stage 2 stuck at 1, the flags of stages 3 to 7 are high in every cycle. The mutant's
  // totals and live flag can then part from the lane's at an idle cycle of stage 7 with live high, and they
  // come together again at the next first beat there. Until then, dirty is set. No first or last flag may
  // stand in an idle stage, and a dirty state may neither reach result_valid nor stop a live beat.
  logic dirty = 1'b0;

  always_ff @(posedge clk) begin
    dirty <= (dirty || !beat_s[7] && live) && !(beat_s[7] && first_s[7]);
  end

  assign stray_flag = checked && ((first_s[7] || last_s[7]) && !beat_s[7] || first_s[6] && alive_a_s[6] && !beat_s[6]);
  assign late_result = checked && dirty && result_valid;
  assign late_kill = checked && dirty && u_lane.u_cost_acc.started
      && |(alive_s & ~(tag_s[6:0] ^ {7{u_lane.abandoned_tag}}));

  // SURVIVOR 27
  // Without the tag compare, kill stays low and the stages go on taking the beats of an abandoned candidate. No
  // first beat may be stopped, and each stopped beat must reach stage 7 while live is low.
  logic [7:0] stopped_s;

  assign stopped_s[0] = 1'b0;

  always_ff @(posedge clk) begin
    stopped_s[7:1] <= rst ? '0 : stopped_s[6:0] | (kill & alive_s);
  end

  assign first_stopped = checked && |(kill & alive_s & first_s[6:0]);
  assign stopped_live = checked && stopped_s[7] && (live || first_s[7] || !beat_s[7]);
endmodule
