// Four candidate lanes with the broadcast stage, hardened as one block of the twelve-channel build.
module hoolock_lane_quad
  import hoolock_pkg::*;
(
  input  logic                                        clk,
  input  logic [QUAD_LANES-1:0]                       rst,
  input  logic                                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [QUAD_CHAINS-1:0]                      scan_in,        // stitched to the chains after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [QUAD_CHAINS-1:0]                      scan_out,

  input  logic                                        beat_valid,
  input  logic                                        beat_first,
  input  logic [5:0]                                  beat_t,
  input  logic [FORWARD_WIDTH-1:0]                    patch0,         // read bits only
  input  logic [FORWARD_WIDTH-1:0]                    patch1,
  input  logic [PATCH_WIDTH-1:0]                      patch2,
  input  logic [PATCH_WIDTH-1:0]                      patch3,
  input  logic [31:0]                                 cur,

  input  logic [QUAD_LANES*QUAD_PARAM_WIDTH-1:0]      param,          // bit 27 of each word left out
  input  logic [RECORDS*COST_WIDTH-1:0]               best,

  output logic [QUAD_LANES-1:0]                       result_valid,
  output logic [QUAD_LANES-1:0]                       result_live,
  output logic [QUAD_LANES*PARTITIONS*COST_WIDTH-1:0] result_cost
);

  localparam int BROADCAST_WIDTH = 8 + 2 * PATCH_WIDTH + 2 * FORWARD_WIDTH + 32;

  assign scan_out = '0;

  // BROADCAST STAGE
  // The beat and the patches are registered at the west pins, so the wire from the top's streams has a cycle of
  // its own and the fan-out into four lanes stays inside the block.
  logic [BROADCAST_WIDTH-1:0] broadcast;
  logic                       lane_beat_valid;
  logic                       lane_beat_first;
  logic [5:0]                 lane_beat_t;
  logic [FORWARD_WIDTH-1:0]   lane_forward [2];
  logic [PATCH_WIDTH-1:0]     lane_patch [FIELDS];
  logic [31:0]                lane_cur;

  // The beat's control bits are reset, so that a one-cycle reset leaves no beat of a wave that the top's compare
  // unit never started, and no stale first or last beat in an idle lane stage. The four lane resets are copies of
  // one reset.
  always_ff @(posedge clk) begin
    broadcast <= {beat_valid, beat_first, beat_t, patch3, patch2, patch1, patch0, cur};
    if (rst[0]) begin
      broadcast[BROADCAST_WIDTH-1 -: 8] <= '0;
    end
  end

  assign {lane_beat_valid, lane_beat_first, lane_beat_t, lane_patch[3], lane_patch[2], lane_forward[1],
          lane_forward[0], lane_cur} = broadcast;
  assign lane_patch[0] = forward_unpack(lane_forward[0]);
  assign lane_patch[1] = forward_unpack(lane_forward[1]);

  // LANES
  for (genvar i = 0; i < QUAD_LANES; i++) begin : g_lane
    hoolock_lane u_lane (
      .clk          (clk),
      .rst          (rst[i]),
      .test_enable  (scan_en),
      .beat_valid   (lane_beat_valid),
      .beat_first   (lane_beat_first),
      .beat_t       (lane_beat_t),
      .patch0       (lane_patch[0]),
      .patch1       (lane_patch[1]),
      .patch2       (lane_patch[2]),
      .patch3       (lane_patch[3]),
      .cur          (lane_cur),
      .param        (param_unpack(param[QUAD_PARAM_WIDTH*i +: QUAD_PARAM_WIDTH])),
      .best         (best),
      .result_valid (result_valid[i]),
      .result_live  (result_live[i]),
      .result_cost  (result_cost[PARTITIONS*COST_WIDTH*i +: PARTITIONS*COST_WIDTH])
    );
  end

endmodule
