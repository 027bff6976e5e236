// Sizes, constants and context types shared by the Hoolock-FME units.
package hoolock_pkg;

  // SIZING
  // The twelve-channel build has eight lanes in two hardened quads, which hold the broadcast stage.
`ifdef HOOLOCK_FME12
  localparam int LANES = 8;
  localparam int BROADCAST_STAGES = 1;
`else
  localparam int LANES = 4;
  localparam int BROADCAST_STAGES = 1;
`endif
  localparam int CANDIDATES = 54;
  localparam int WAVES = (CANDIDATES + LANES - 1) / LANES;
  localparam int BEATS = 64;
  localparam int QUAD_LANES = 4;
  localparam int QUAD_CHAINS = 8;

  // COSTS
  localparam int COST_WIDTH = 17;
  localparam logic [COST_WIDTH-1:0] COST_NONE = '1;
  localparam int PARTITIONS = 9;
  localparam int MODES = 3;
  localparam int RECORDS = MODES * PARTITIONS;

  // FIELDS AND SAMPLES
  localparam int FIELDS = 4;
  localparam int PATCH_WIDTH = 5 * 8 * 8;
  localparam int CHANNELS = 12;
  localparam int FIELD_SAMPLES = 1036800;      // 1920 x 540

  // LANE PARAMETER
  localparam int PARAM_WIDTH = 70;
  localparam int RESULT_WORDS = 28;
  localparam int LANE_RESULT_DELAY = 8;        // cycles from beat 63 at a lane's inputs to result_valid

  // CANDIDATES AND VECTORS
  localparam int INDEX_WIDTH = 6;
  localparam logic [INDEX_WIDTH-1:0] INDEX_NONE = '1;
  localparam int VECTOR_WIDTH = 14;
  localparam int RESULT_SLOTS = 4;

`ifdef HOOLOCK_FME12
  // QUAD PORTS
  // Path A alone reads the forward fields' patches, at columns 2 to 5 of rows 0, 1, 3 and 4 and across row 2, so
  // only those bits go to the quads. Bit 27 of a lane's parameter word, the high bit of the backward field, is set
  // exactly when bit 1 (symmetric) is, so the quads rebuild it from bit 1.
  localparam int FORWARD_WIDTH = 192;
  localparam int QUAD_PARAM_WIDTH = PARAM_WIDTH - 1;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [FORWARD_WIDTH-1:0] forward_pack(logic [PATCH_WIDTH-1:0] patch);
    return {patch[4*64+16 +: 32], patch[3*64+16 +: 32], patch[2*64 +: 64], patch[64+16 +: 32], patch[16 +: 32]};
  endfunction

  function automatic logic [QUAD_PARAM_WIDTH-1:0] param_pack(logic [PARAM_WIDTH-1:0] word);
    return {word[PARAM_WIDTH-1:28], word[26:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [PATCH_WIDTH-1:0] forward_unpack(logic [FORWARD_WIDTH-1:0] bits);
    logic [PATCH_WIDTH-1:0] patch;
    patch = '0;
    patch[16 +: 32] = bits[0 +: 32];
    patch[64+16 +: 32] = bits[32 +: 32];
    patch[2*64 +: 64] = bits[64 +: 64];
    patch[3*64+16 +: 32] = bits[128 +: 32];
    patch[4*64+16 +: 32] = bits[160 +: 32];
    return patch;
  endfunction

  function automatic logic [PARAM_WIDTH-1:0] param_unpack(logic [QUAD_PARAM_WIDTH-1:0] bits);
    return {bits[QUAD_PARAM_WIDTH-1:27], bits[1], bits[26:0]};
  endfunction
`endif

  // MODES
  localparam logic [1:0] MODE_FORWARD = 2'd0;
  localparam logic [1:0] MODE_BACKWARD = 2'd1;
  localparam logic [1:0] MODE_SYMMETRIC = 2'd2;

  // COMMAND TYPES
  localparam logic [1:0] CMD_DESCRIPTOR = 2'd0;
  localparam logic [1:0] CMD_LAMBDA = 2'd1;
  localparam logic [1:0] CMD_OVERRIDE = 2'd2;

  // MB CONTEXT
  // One reference field of a descriptor, with the weights that the channel forces.
  typedef struct packed {
    logic        enable;
    logic [4:0]  distance;
    logic [4:0]  wx;
    logic [4:0]  wy;
    logic [10:0] mvx;
    logic [10:0] mvy;
    logic [12:0] pmvx;
    logic [12:0] pmvy;
    logic        force_weight;
    logic [7:0]  scale;
    logic [7:0]  shift;
  } ref_context_t;

  typedef struct packed {
    logic [3:0]   channel;
    logic [3:0]   field;
    logic [15:0]  mb_id;
    logic [7:0]   lambda;
    ref_context_t [FIELDS-1:0] refs;
  } mb_context_t;

endpackage
