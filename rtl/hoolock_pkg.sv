// Sizes and constants shared by the Hoolock-FME units.
package hoolock_pkg;

  // SIZING
  localparam int LANES = 8;
  localparam int CANDIDATES = 54;
  localparam int WAVES = (CANDIDATES + LANES - 1) / LANES;
  localparam int BEATS = 64;
  localparam int BROADCAST_STAGES = 1;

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

endpackage
