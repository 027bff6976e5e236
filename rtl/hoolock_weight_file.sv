// Two tagged weight sets a channel, with a registered lookup by channel and field.
module hoolock_weight_file
  import hoolock_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic [3:0]  write_channel,
  input  logic [3:0]  write_field,
  input  logic [31:0] write_scale,
  input  logic [31:0] write_shift,
  input  logic [3:0]  lookup_channel,
  input  logic [3:0]  lookup_field,
  output logic        lookup_hit,
  output logic [31:0] lookup_scale,
  output logic [31:0] lookup_shift
);

  localparam int SETS = 2;

  logic [SETS-1:0] valid_q [CHANNELS];
  logic [3:0]      tag_q [CHANNELS][SETS];
  logic [31:0]     scale_q [CHANNELS][SETS];
  logic [31:0]     shift_q [CHANNELS][SETS];
  logic            older_q [CHANNELS];      // 1 when set 1 is the older

  // REPLACEMENT
  // A set goes to the set of the same tag, else to an empty set, else over the older set.
  logic [SETS-1:0] same [CHANNELS];
  logic [SETS-1:0] target [CHANNELS];

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < SETS; s++) begin
        same[c][s] = valid_q[c][s] & (tag_q[c][s] == write_field);
      end
      if (same[c][0]) begin
        target[c] = 2'b01;
      end else if (same[c][1]) begin
        target[c] = 2'b10;
      end else if (!valid_q[c][0]) begin
        target[c] = 2'b01;
      end else if (!valid_q[c][1]) begin
        target[c] = 2'b10;
      end else begin
        target[c] = older_q[c] ? 2'b10 : 2'b01;
      end
      if (!write || write_channel != 4'(c)) begin
        target[c] = 2'b00;
      end
    end
  end

  // SETS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CHANNELS; c++) begin
        valid_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        valid_q[c] <= valid_q[c] | target[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < SETS; s++) begin
        if (target[c][s]) begin
          tag_q[c][s] <= write_field;
          scale_q[c][s] <= write_scale;
          shift_q[c][s] <= write_shift;
        end
      end
      if (|target[c]) begin
        older_q[c] <= target[c][0];
      end
    end
  end

  // LOOKUP
  logic        hit;
  logic [31:0] scale;
  logic [31:0] shift;

  always_comb begin
    hit = 1'b0;
    scale = '0;
    shift = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < SETS; s++) begin
        if (lookup_channel == 4'(c) && valid_q[c][s] && tag_q[c][s] == lookup_field) begin
          hit = 1'b1;
          scale = scale | scale_q[c][s];
          shift = shift | shift_q[c][s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_hit <= 1'b0;
    end else begin
      lookup_hit <= hit;
    end
    lookup_scale <= scale;
    lookup_shift <= shift;
  end

endmodule
