// Two tagged weight sets a channel, with a registered lookup by channel and field.
module hoolock_weight_file
  import hoolock_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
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
  localparam int WORD = 12;                 // one reference field's scale and shift, packed

  // PACKING
  // A shift outside -4 to 7 only comes with scale 32 or 255 and lies in 8 to 127. Such a pair is kept
  // as the shift in the upper byte and 4'b100x below, a code that no shift of -4 to 7 uses.
  logic [FIELDS*WORD-1:0] write_word;

  always_comb begin
    for (int k = 0; k < FIELDS; k++) begin
      if ($signed(write_shift[8*k +: 8]) > 8'sd7 || $signed(write_shift[8*k +: 8]) < -8'sd4) begin
        write_word[WORD*k +: WORD] = {write_shift[8*k +: 8], 3'b100, write_scale[8*k +: 8] == 8'd255};
      end else begin
        write_word[WORD*k +: WORD] = {write_scale[8*k +: 8], write_shift[8*k +: 4]};
      end
    end
  end

  logic [SETS-1:0]        valid_q [CHANNELS];
  logic [CHANNELS-1:0]    older_q;              // 1 when set 1 is the older
  logic [3:0]             tag [CHANNELS][SETS];
  logic [FIELDS*WORD-1:0] word [CHANNELS][SETS];

  // REPLACEMENT
  // A set goes to the set of the same tag, else to an empty set, else over the older set. The written
  // channel's sets are picked first, so one tag compare serves every channel.
  logic [SETS-1:0] write_valid;
  logic [3:0]      write_tag [SETS];
  logic            write_older;
  logic [SETS-1:0] same;
  logic [SETS-1:0] choice;
  logic [SETS-1:0] target [CHANNELS];

  always_comb begin
    write_valid = '0;
    write_older = 1'b0;
    for (int s = 0; s < SETS; s++) begin
      write_tag[s] = '0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (write_channel == 4'(c)) begin
        write_valid = write_valid | valid_q[c];
        write_older = write_older | older_q[c];
        for (int s = 0; s < SETS; s++) begin
          write_tag[s] = write_tag[s] | tag[c][s];
        end
      end
    end
    for (int s = 0; s < SETS; s++) begin
      same[s] = write_valid[s] & (write_tag[s] == write_field);
    end
    if (same[0]) begin
      choice = 2'b01;
    end else if (same[1]) begin
      choice = 2'b10;
    end else if (!write_valid[0]) begin
      choice = 2'b01;
    end else if (!write_valid[1]) begin
      choice = 2'b10;
    end else begin
      choice = write_older ? 2'b10 : 2'b01;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      target[c] = (write && write_channel == 4'(c)) ? choice : 2'b00;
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
      if (|target[c]) begin
        older_q[c] <= target[c][0];
      end
    end
  end

  // Every set loads through its own clock gate, which takes the place of a load enable. test_enable
  // opens every gate, so the sets hold their values only while it is low.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    for (genvar s = 0; s < SETS; s++) begin : g_set
      logic                   set_clk;
      logic [3:0]             tag_q;
      logic [FIELDS*WORD-1:0] word_q;

      hoolock_clock_gate u_set_gate (
        .clk         (clk),
        .enable      (target[c][s]),
        .test_enable (test_enable),
        .gated_clk   (set_clk)
      );

      always_ff @(posedge set_clk) begin
        tag_q <= write_field;
        word_q <= write_word;
      end

      assign tag[c][s] = tag_q;
      assign word[c][s] = word_q;
    end
  end

  // LOOKUP
  logic                   hit;
  logic [FIELDS*WORD-1:0] found;
  logic [31:0]            scale;
  logic [31:0]            shift;

  always_comb begin
    hit = 1'b0;
    found = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int s = 0; s < SETS; s++) begin
        if (lookup_channel == 4'(c) && valid_q[c][s] && tag[c][s] == lookup_field) begin
          hit = 1'b1;
          found = found | word[c][s];
        end
      end
    end
    for (int k = 0; k < FIELDS; k++) begin
      if (found[WORD*k+1 +: 3] == 3'b100) begin
        scale[8*k +: 8] = found[WORD*k] ? 8'd255 : 8'd32;
        shift[8*k +: 8] = found[WORD*k+4 +: 8];
      end else begin
        scale[8*k +: 8] = found[WORD*k+4 +: 8];
        shift[8*k +: 8] = {{4{found[WORD*k+3]}}, found[WORD*k +: 4]};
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
