// Command decoder: channel registers and the MB context queue.
module hoolock_cmd_decoder
  import hoolock_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        s_valid,
  output logic        s_ready,
  input  logic [63:0] s_data,

  output logic        ctx_valid,
  output mb_context_t ctx,
  input  logic        ctx_pop
);

  // CHANNEL REGISTERS
  logic [7:0] lambda_q [CHANNELS];
  logic [FIELDS-1:0] force_q [CHANNELS];
  logic [7:0] scale_q [CHANNELS][FIELDS];
  logic [7:0] shift_q [CHANNELS][FIELDS];

  // CONTEXT QUEUE
  mb_context_t entry_q [2];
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
        lambda_q[c] <= '0;
        force_q[c] <= '0;
      end
    end else begin
      if (take_lambda) begin
        lambda_q[beat_channel] <= s_data[7:0];
      end
      if (take_override) begin
        force_q[beat_channel][s_data[57:56]] <= s_data[55];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_override && s_data[55]) begin
      scale_q[beat_channel][s_data[57:56]] <= s_data[15:8];
      shift_q[beat_channel][s_data[57:56]] <= s_data[7:0];
    end
  end

  // DESCRIPTORS
  // The channel's lambda and forces are taken with the header, since no packet can come between it and its
  // reference beats.
  always_ff @(posedge clk) begin
    if (take_header) begin
      entry_q[wr_ptr_q].channel <= beat_channel;
      entry_q[wr_ptr_q].field <= s_data[57:54];
      entry_q[wr_ptr_q].mb_id <= s_data[53:38];
      entry_q[wr_ptr_q].lambda <= channel_ok ? lambda_q[beat_channel] : 8'd0;
      for (int k = 0; k < FIELDS; k++) begin
        if (channel_ok) begin
          entry_q[wr_ptr_q].refs[k].force_weight <= force_q[beat_channel][k];
          entry_q[wr_ptr_q].refs[k].scale <= scale_q[beat_channel][k];
          entry_q[wr_ptr_q].refs[k].shift <= shift_q[beat_channel][k];
        end else begin
          entry_q[wr_ptr_q].refs[k].force_weight <= 1'b1;
          entry_q[wr_ptr_q].refs[k].scale <= 8'd32;
          entry_q[wr_ptr_q].refs[k].shift <= 8'd0;
        end
      end
    end
    if (take_ref) begin
      entry_q[wr_ptr_q].refs[ref_index].enable <= s_data[63];
      entry_q[wr_ptr_q].refs[ref_index].distance <= s_data[62:58];
      entry_q[wr_ptr_q].refs[ref_index].wx <= s_data[57:53];
      entry_q[wr_ptr_q].refs[ref_index].wy <= s_data[52:48];
      entry_q[wr_ptr_q].refs[ref_index].mvx <= s_data[47:37];
      entry_q[wr_ptr_q].refs[ref_index].mvy <= s_data[36:26];
      entry_q[wr_ptr_q].refs[ref_index].pmvx <= s_data[25:13];
      entry_q[wr_ptr_q].refs[ref_index].pmvy <= s_data[12:0];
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
  assign ctx = entry_q[rd_ptr_q];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(ctx_pop && !ctx_valid))
        else $error("context popped while the queue head is incomplete");
    end
  end

endmodule
