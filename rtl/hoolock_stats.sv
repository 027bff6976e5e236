// Field statistics of every channel, their table and the derived weight sets.
module hoolock_stats
  import hoolock_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // STATISTICS BEATS
  input  logic        st_valid,
  output logic        st_ready,
  input  logic [63:0] st_data,
  input  logic        st_last,

  // STATISTICS TABLE
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] rd_data,            // a stored sum has 28 bits
  /* verilator lint_on UNUSEDSIGNAL */

  // WEIGHT LOOKUP
  input  logic [3:0]  lookup_channel,
  input  logic [3:0]  lookup_field,
  output logic        lookup_hit,
  output logic [31:0] lookup_scale,
  output logic [31:0] lookup_shift
);

  localparam int SUM_WIDTH = 28;
  localparam int STEPS = 2;                // quotient bits a divider stage
  localparam int STAGES = 8 / STEPS + 2;   // derivation registers, from the closed sum to the set
  localparam int SET_CYCLES = STAGES + 1;  // accepted last beat to the write of its set
  localparam int PIN_CYCLES = 2;           // mb_ pins to st_, through the skid and the loader
  localparam int BOUND_CYCLES = 28;

  // BEAT FIELDS
  logic [3:0]           beat_channel;
  logic [3:0]           beat_field;
  logic [FIELDS-1:0]    beat_present;
  logic [3:0]           beat_reference [FIELDS];
  logic [CHANNELS-1:0]  arrival;
  logic                 take;
  logic                 closing;

  assign beat_channel = st_data[63:60];
  assign beat_field = st_data[59:56];
  assign beat_present = st_data[55:52];

  always_comb begin
    for (int k = 0; k < FIELDS; k++) begin
      beat_reference[k] = st_data[51-4*k -: 4];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      arrival[c] = beat_channel == 4'(c);
    end
  end

  // READY
  // A last beat waits while reads of its channel run. The encoder rules never let this happen, and if
  // they break it costs only time, never another channel's weights.
  logic [CHANNELS-1:0] reading_next;
  logic [CHANNELS-1:0] reading_q;
  logic                waiting;
  logic                ready_q;

  assign waiting = st_last & (|(arrival & reading_q));
  assign st_ready = ready_q & ~waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      reading_q <= '0;
    end else begin
      ready_q <= 1'b1;
      reading_q <= reading_next;
    end
  end

  // A beat that names a channel past the last is taken and dropped.
  assign take = st_valid & st_ready & (beat_channel < 4'(CHANNELS));
  assign closing = take & st_last;

  // INPUT REGISTER
  logic [CHANNELS-1:0]  beat_select_q;
  logic                 beat_last_q;
  logic [3:0]           beat_channel_q;
  logic [3:0]           beat_field_q;
  logic [FIELDS-1:0]    beat_present_q;
  logic [3:0]           beat_reference_q [FIELDS];
  logic [SUM_WIDTH-1:0] beat_sum_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_select_q <= '0;
    end else begin
      beat_select_q <= take ? arrival : '0;
    end
  end

  always_ff @(posedge clk) begin
    beat_last_q <= st_last;
    beat_channel_q <= beat_channel;
    beat_field_q <= beat_field;
    beat_present_q <= beat_present;
    beat_reference_q <= beat_reference;
    beat_sum_q <= st_data[SUM_WIDTH-1:0];
  end

  // CHANNEL STATE
  // One adder serves every channel. The sum wraps modulo 2^28.
  logic [CHANNELS-1:0]  open_q;
  logic [SUM_WIDTH-1:0] sum [CHANNELS];
  logic [3:0]           field [CHANNELS];
  logic [FIELDS-1:0]    present [CHANNELS];
  logic [SUM_WIDTH-1:0] reference_slot [CHANNELS][FIELDS];   // reference id in bits 3:0 until the sum returns
  logic [FIELDS-1:0]    pending_q [CHANNELS];                // reference sums still to read
  logic [CHANNELS-1:0]  opening;                             // first beat of a field in the input register
  logic                 ending;                              // last beat of a field in the input register
  logic [FIELDS-1:0]    returning [CHANNELS];
  logic [SUM_WIDTH-1:0] running;
  logic [SUM_WIDTH-1:0] total;

  assign opening = beat_select_q & ~open_q;
  assign ending = (|beat_select_q) & beat_last_q;

  always_comb begin
    running = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (beat_select_q[c] && open_q[c]) begin
        running = running | sum[c];
      end
    end
  end

  assign total = running + beat_sum_q;

  // Each channel's registers load through their own clock gates, which take the place of load enables.
  // test_enable opens every gate, so these registers hold their values only while it is low.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic                 sum_clk;
    logic                 head_clk;
    logic [SUM_WIDTH-1:0] sum_q;
    logic [3:0]           field_q;
    logic [FIELDS-1:0]    present_q;

    hoolock_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (beat_select_q[c]),
      .test_enable (test_enable),
      .gated_clk   (sum_clk)
    );

    hoolock_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (opening[c]),
      .test_enable (test_enable),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge sum_clk) begin
      sum_q <= total;
    end

    always_ff @(posedge head_clk) begin
      field_q <= beat_field_q;
      present_q <= beat_present_q;
    end

    assign sum[c] = sum_q;
    assign field[c] = field_q;
    assign present[c] = present_q;

    for (genvar k = 0; k < FIELDS; k++) begin : g_slot
      logic                 slot_clk;
      logic [SUM_WIDTH-1:0] slot_q;

      hoolock_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (opening[c] | returning[c][k]),
        .test_enable (test_enable),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q[SUM_WIDTH-1:4] <= rd_data[SUM_WIDTH-1:4];
        slot_q[3:0] <= returning[c][k] ? rd_data[3:0] : beat_reference_q[k];
      end

      assign reference_slot[c][k] = slot_q;
    end
  end

  // REFERENCE READS
  // Writes take the table first. A read is granted a cycle ahead of its rd_en, so no read is granted
  // while a complete sum waits for its write in the next cycle.
  logic [CHANNELS-1:0]  request;
  logic [FIELDS-1:0]    slot [CHANNELS];               // lowest pending reference, one-hot
  logic [3:0]           slot_reference [CHANNELS];
  logic [1:0]           slot_index [CHANNELS];
  logic [CHANNELS-1:0]  above_q;                       // round-robin: channels after the last grant
  logic [CHANNELS-1:0]  eligible;
  logic [CHANNELS-1:0]  grant;
  logic [CHANNELS-1:0]  above_next;
  logic                 issue;
  logic [3:0]           grant_channel;
  logic [3:0]           grant_reference;
  logic [1:0]           grant_slot;
  logic [FIELDS-1:0]    pending_next [CHANNELS];
  logic [STAGES-1:0]    valid_q;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      request[c] = |pending_q[c];
      slot[c] = pending_q[c] & (~pending_q[c] + 4'd1);
      slot_reference[c] = '0;
      slot_index[c] = '0;
      for (int k = 0; k < FIELDS; k++) begin
        if (slot[c][k]) begin
          slot_reference[c] = slot_reference[c] | reference_slot[c][k][3:0];
          slot_index[c] = slot_index[c] | 2'(k);
        end
      end
    end
  end

  assign eligible = |(request & above_q) ? request & above_q : request;
  assign issue = |request & ~valid_q[0];
  assign grant = issue ? eligible & (~eligible + 12'd1) : '0;

  assign above_next = ~(grant | (grant - 12'd1));

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      pending_next[c] = pending_q[c];
      if (beat_select_q[c] && !open_q[c] && !beat_last_q) begin
        pending_next[c] = beat_present_q;
      end else if (grant[c]) begin
        pending_next[c] = pending_q[c] & ~slot[c];
      end
    end
  end

  always_comb begin
    grant_channel = '0;
    grant_reference = '0;
    grant_slot = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (grant[c]) begin
        grant_channel = grant_channel | 4'(c);
        grant_reference = grant_reference | slot_reference[c];
        grant_slot = grant_slot | slot_index[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        pending_q[c] <= '0;
      end
      above_q <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (beat_select_q[c]) begin
          open_q[c] <= ~beat_last_q;
        end
        pending_q[c] <= pending_next[c];
      end
      if (issue) begin
        above_q <= above_next;
      end
    end
  end

  // RETURNS
  // Read data comes back in the second cycle after rd_en.
  logic [1:0] return_valid_q;
  logic [3:0] return_channel_q [2];
  logic [1:0] read_slot_q;
  logic [1:0] return_slot_q [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= 1'b0;
      return_valid_q <= '0;
    end else begin
      rd_en <= issue;
      return_valid_q <= {return_valid_q[0], rd_en};
    end
  end

  // Reads of a channel run from its pending bits to the cycle its data is stored. The state is built
  // a cycle ahead, so the ready sees it from a register. A late return of a field that broke the rules
  // is dropped where the next field's reference id waits in the slot.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      reading_next[c] = |pending_next[c];
      reading_next[c] = reading_next[c] | grant[c];
      reading_next[c] = reading_next[c] | (rd_en & (rd_addr[7:4] == 4'(c)));
      reading_next[c] = reading_next[c] | (return_valid_q[0] & (return_channel_q[0] == 4'(c)));
      for (int k = 0; k < FIELDS; k++) begin
        returning[c][k] = return_valid_q[1] && return_channel_q[1] == 4'(c) && return_slot_q[1] == 2'(k);
        returning[c][k] = returning[c][k] && !pending_q[c][k] && !opening[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    rd_addr <= {grant_channel, grant_reference};
    read_slot_q <= grant_slot;
    return_channel_q[0] <= rd_addr[7:4];
    return_slot_q[0] <= read_slot_q;
    return_channel_q[1] <= return_channel_q[0];
    return_slot_q[1] <= return_slot_q[0];
  end

  // DERIVATION PIPELINE
  // The pipeline never stalls. Its clock runs while a field is entering or inside it.
  logic [7:0]           tag_q [STAGES];             // channel and field
  logic                 pipeline_enable;
  logic                 pipeline_clk;
  logic [SUM_WIDTH-1:0] stage_sum_q;
  logic [SUM_WIDTH-1:0] stage_reference_sum_q [FIELDS];
  logic [FIELDS-1:0]    stage_present_q;
  logic [SUM_WIDTH-1:0] written_sum_q;
  logic [31:0]          set_scale;
  logic [31:0]          set_shift;

  logic [SUM_WIDTH-1:0] close_reference_sum [FIELDS];
  logic [FIELDS-1:0]    close_present;
  logic [3:0]           close_field;

  // A field of one beat takes its field id and present bits from the beat itself.
  always_comb begin
    close_present = beat_present_q;
    close_field = beat_field_q;
    for (int k = 0; k < FIELDS; k++) begin
      close_reference_sum[k] = '0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (beat_select_q[c]) begin
        for (int k = 0; k < FIELDS; k++) begin
          close_reference_sum[k] = close_reference_sum[k] | reference_slot[c][k];
        end
        if (open_q[c]) begin
          close_present = present[c];
          close_field = field[c];
        end
      end
    end
  end

  assign pipeline_enable = ending | (|valid_q[STAGES-2:0]);

  hoolock_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (pipeline_enable),
    .test_enable (test_enable),
    .gated_clk   (pipeline_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], ending};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    stage_sum_q <= total;
    stage_reference_sum_q <= close_reference_sum;
    stage_present_q <= close_present;
    written_sum_q <= stage_sum_q;
    tag_q[0] <= {beat_channel_q, close_field};
    for (int s = 1; s < STAGES; s++) begin
      tag_q[s] <= tag_q[s-1];
    end
  end

  for (genvar k = 0; k < FIELDS; k++) begin : g_reference
    hoolock_stats_divider #(
      .STEPS (STEPS)
    ) u_divider (
      .clk           (pipeline_clk),
      .sum           (stage_sum_q),
      .reference_sum (stage_reference_sum_q[k]),
      .present       (stage_present_q[k]),
      .scale         (set_scale[8*k +: 8]),
      .shift         (set_shift[8*k +: 8])
    );
  end

  // The sum is written a cycle after it is complete, the cycle that the read arbiter leaves free.
  assign wr_en = valid_q[1];
  assign wr_addr = tag_q[1];
  assign wr_data = {4'd0, written_sum_q};

  // WEIGHT FILE
  hoolock_weight_file u_weight_file (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .write          (valid_q[STAGES-1]),
    .write_channel  (tag_q[STAGES-1][7:4]),
    .write_field    (tag_q[STAGES-1][3:0]),
    .write_scale    (set_scale),
    .write_shift    (set_shift),
    .lookup_channel (lookup_channel),
    .lookup_field   (lookup_field),
    .lookup_hit     (lookup_hit),
    .lookup_scale   (lookup_scale),
    .lookup_shift   (lookup_shift)
  );

  // ASSERTIONS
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

  reads_done: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) !(st_valid && waiting))
    else $error("statistics: last beat of channel %0d before its reference reads ended", beat_channel);

  // A set is written exactly SET_CYCLES after its last beat. The reset clears the pipeline with the beat,
  // so the check runs back from the write.
  /* verilator lint_off TICKCOUNT */
  set_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed)
      valid_q[STAGES-1] |-> $past(closing, SET_CYCLES) && tag_q[STAGES-1][7:4] == $past(beat_channel, SET_CYCLES)
      && PIN_CYCLES + SET_CYCLES + 1 <= BOUND_CYCLES)
    else $error("statistics: weight set of channel %0d not written %0d cycles after its last beat",
                tag_q[STAGES-1][7:4], SET_CYCLES);
  /* verilator lint_on TICKCOUNT */

endmodule
