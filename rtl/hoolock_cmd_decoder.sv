// Command decoder: channel registers and the MB context queue.
module hoolock_cmd_decoder
  import hoolock_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        s_valid,
  output logic        s_ready,
  input  logic [63:0] s_data,

  output logic        ctx_valid,
  output mb_context_t ctx,
  input  logic        ctx_pop
);

  // CHANNEL REGISTERS
  logic [7:0] channel_lambda_q [CHANNELS];
  logic [FIELDS-1:0] channel_force_q [CHANNELS];
  logic [7:0] scale [CHANNELS][FIELDS];
  logic [7:0] shift [CHANNELS][FIELDS];

  // CONTEXT QUEUE
  mb_context_t entry [2];
  logic [1:0] busy_q;                          // header taken, not yet popped
  logic       wr_ptr_q;
  logic       rd_ptr_q;
  logic [2:0] ref_count_q;                     // reference beats still due

  // BEAT DECODE
  logic [1:0] beat_type;
  logic [3:0] beat_channel;
  logic       expect_header;
  logic       is_descriptor;
  logic       channel_ok;
  logic       take;
  logic       take_header;
  logic       take_ref;
  logic       take_lambda;
  logic       take_override;
  logic [1:0] ref_index;

  assign beat_type = s_data[63:62];
  assign beat_channel = s_data[61:58];
  assign expect_header = (ref_count_q == 3'd0);
  assign is_descriptor = expect_header && (beat_type == CMD_DESCRIPTOR);
  assign channel_ok = (beat_channel < 4'(CHANNELS));

  // A header waits for a free entry, and every packet behind it waits too.
  assign s_ready = !(is_descriptor && busy_q[wr_ptr_q]);
  assign take = s_valid && s_ready;
  assign take_header = take && is_descriptor;
  assign take_ref = take && !expect_header;
  // Packets never wait on the queue, so they skip s_ready.
  assign take_lambda = s_valid && expect_header && (beat_type == CMD_LAMBDA) && channel_ok;
  assign take_override = s_valid && expect_header && (beat_type == CMD_OVERRIDE) && channel_ok;
  assign ref_index = 2'(3'd4 - ref_count_q);

  // PACKETS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < CHANNELS; c++) begin
        channel_lambda_q[c] <= '0;
        channel_force_q[c] <= '0;
      end
    end else begin
      if (take_lambda) begin
        channel_lambda_q[beat_channel] <= s_data[7:0];
      end
      if (take_override) begin
        channel_force_q[beat_channel][s_data[57:56]] <= s_data[55];
      end
    end
  end

  // Forced weights and queue entries sit behind clock gates, one a write group, so their registers need no
  // enable mux.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    for (genvar k = 0; k < FIELDS; k++) begin : g_field
      logic       weight_clk;
      logic [7:0] scale_q;
      logic [7:0] shift_q;

      hoolock_clock_gate u_gate (
        .clk         (clk),
        .enable      (take_override && s_data[55] && beat_channel == 4'(c) && s_data[57:56] == 2'(k)),
        .test_enable (test_enable),
        .gated_clk   (weight_clk)
      );

      always_ff @(posedge weight_clk) begin
        scale_q <= s_data[15:8];
        shift_q <= s_data[7:0];
      end

      assign scale[c][k] = scale_q;
      assign shift[c][k] = shift_q;
    end
  end

  // DESCRIPTORS
  // The channel's lambda and weights are taken in the cycle after the header, by a registered one-hot channel.
  // No packet can come between a header and its reference beats, so the channel registers are unchanged then.
  logic [CHANNELS-1:0] header_channel_q;       // all zero for channels 12 to 15
  logic                header_ok_q;
  logic [1:0]          header_taken_q;         // the entry that took a header in the last cycle
  logic [7:0]          header_lambda;
  logic [FIELDS-1:0]   header_force;
  logic [7:0]          header_scale [FIELDS];
  logic [7:0]          header_shift [FIELDS];

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      header_channel_q[c] <= beat_channel == 4'(c);
    end
    header_ok_q <= channel_ok;
  end

  always_comb begin
    header_lambda = '0;
    header_force = '0;
    for (int k = 0; k < FIELDS; k++) begin
      header_scale[k] = '0;
      header_shift[k] = '0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      header_lambda = header_lambda | ({8{header_channel_q[c]}} & channel_lambda_q[c]);
      header_force = header_force | ({FIELDS{header_channel_q[c]}} & channel_force_q[c]);
      for (int k = 0; k < FIELDS; k++) begin
        header_scale[k] = header_scale[k] | ({8{header_channel_q[c]}} & scale[c][k]);
        header_shift[k] = header_shift[k] | ({8{header_channel_q[c]}} & shift[c][k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      header_taken_q <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        header_taken_q[i] <= take_header && wr_ptr_q == 1'(i);
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        header_clk;
    logic        weight_clk;
    logic [3:0]  channel_q;
    logic [3:0]  field_q;
    logic [15:0] mb_id_q;
    logic [7:0]  lambda_q;
    logic [FIELDS-1:0] force_q;
    logic [7:0]  scale_q [FIELDS];
    logic [7:0]  shift_q [FIELDS];

    hoolock_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (take_header && wr_ptr_q == 1'(i)),
      .test_enable (test_enable),
      .gated_clk   (header_clk)
    );

    hoolock_clock_gate u_weight_gate (
      .clk         (clk),
      .enable      (header_taken_q[i]),
      .test_enable (test_enable),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge header_clk) begin
      channel_q <= beat_channel;
      field_q <= s_data[57:54];
      mb_id_q <= s_data[53:38];
    end

    always_ff @(posedge weight_clk) begin
      lambda_q <= header_lambda;
      for (int k = 0; k < FIELDS; k++) begin
        if (header_ok_q) begin
          force_q[k] <= header_force[k];
          scale_q[k] <= header_scale[k];
          shift_q[k] <= header_shift[k];
        end else begin
          force_q[k] <= 1'b1;
          scale_q[k] <= 8'd32;
          shift_q[k] <= 8'd0;
        end
      end
    end

    assign entry[i].channel = channel_q;
    assign entry[i].field = field_q;
    assign entry[i].mb_id = mb_id_q;
    assign entry[i].lambda = lambda_q;

    for (genvar k = 0; k < FIELDS; k++) begin : g_ref
      logic        ref_clk;
      logic [63:0] beat_q;                     // enable down to pmvy, as in the beat

      hoolock_clock_gate u_ref_gate (
        .clk         (clk),
        .enable      (take_ref && wr_ptr_q == 1'(i) && ref_index == 2'(k)),
        .test_enable (test_enable),
        .gated_clk   (ref_clk)
      );

      always_ff @(posedge ref_clk) begin
        beat_q <= s_data;
      end

      assign entry[i].refs[k].enable = beat_q[63];
      assign entry[i].refs[k].distance = beat_q[62:58];
      assign entry[i].refs[k].wx = beat_q[57:53];
      assign entry[i].refs[k].wy = beat_q[52:48];
      assign entry[i].refs[k].mvx = beat_q[47:37];
      assign entry[i].refs[k].mvy = beat_q[36:26];
      assign entry[i].refs[k].pmvx = beat_q[25:13];
      assign entry[i].refs[k].pmvy = beat_q[12:0];
      assign entry[i].refs[k].force_weight = force_q[k];
      assign entry[i].refs[k].scale = scale_q[k];
      assign entry[i].refs[k].shift = shift_q[k];
    end
  end

  // QUEUE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= '0;
      wr_ptr_q <= 1'b0;
      rd_ptr_q <= 1'b0;
      ref_count_q <= '0;
    end else begin
      if (take_header) begin
        ref_count_q <= 3'd4;
      end else if (take_ref) begin
        ref_count_q <= ref_count_q - 3'd1;
      end
      if (take_ref && ref_count_q == 3'd1) begin
        wr_ptr_q <= !wr_ptr_q;
      end
      if (ctx_pop) begin
        rd_ptr_q <= !rd_ptr_q;
      end
      for (int i = 0; i < 2; i++) begin
        if (take_header && wr_ptr_q == 1'(i)) begin
          busy_q[i] <= 1'b1;
        end else if (ctx_pop && rd_ptr_q == 1'(i)) begin
          busy_q[i] <= 1'b0;
        end
      end
    end
  end

  // HEAD
  assign ctx_valid = busy_q[rd_ptr_q] && !(rd_ptr_q == wr_ptr_q && !expect_header);
  assign ctx = entry[rd_ptr_q];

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
      assert (!(ctx_pop && !ctx_valid))
        else $error("context popped while the queue head is incomplete");
    end
  end

endmodule
