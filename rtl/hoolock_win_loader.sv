// Window loader that writes the four reference windows twice into the idle bank of each pair.
module hoolock_win_loader
  import hoolock_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  s_valid,
  output logic                  s_ready,
  input  logic [127:0]          s_data,
  input  logic                  s_last,
  input  logic                  s_user,

  output logic [2*FIELDS-1:0]   wr_en,
  output logic [8*FIELDS-1:0]   wr_addr,
  output logic [64*FIELDS-1:0]  wr_data,

  output logic [1:0]            win_full,
  input  logic [1:0]            win_release
);

  // BEAT POSITION
  logic [7:0] count;                    // beat of the set being filled
  logic       fill_bank;
  logic [1:0] closing;                  // set complete, writes still pending
  logic [7:0] beat;
  logic [1:0] beat_field;
  logic       beat_high;
  logic [4:0] beat_row;
  logic       accept;

  assign beat = s_user ? 8'd0 : count;
  assign beat_field = beat[2:1];
  assign beat_high = beat[0];
  assign beat_row = beat[7:3];

  // FIELD QUEUES
  // Each field holds the low and high half of one row. A row is written in eight steps:
  // A0, A1, B0 from the low half, then B1 (which takes samples from both halves), A2, A3, B2, B3.
  logic [127:0]      low_data [FIELDS];
  logic [127:0]      high_data [FIELDS];
  logic [FIELDS-1:0] low_valid;
  logic [FIELDS-1:0] high_valid;
  logic [FIELDS-1:0] low_bank;
  logic [FIELDS-1:0] high_bank;
  logic [4:0]        low_row [FIELDS];
  logic [4:0]        high_row [FIELDS];
  logic [2:0]        step [FIELDS];

  logic [FIELDS-1:0] low_ready;
  logic [FIELDS-1:0] high_ready;
  logic [FIELDS-1:0] accept_low;
  logic [FIELDS-1:0] accept_high;
  logic [FIELDS-1:0] issue;
  logic [FIELDS-1:0] skip;
  logic [FIELDS-1:0] pending [2];

  for (genvar k = 0; k < FIELDS; k++) begin : g_field
    logic         from_low;
    logic         bank;
    logic [4:0]   row;
    logic [287:0] row_samples;

    // A low half waiting at step 3 for a high half that never came (a set cut short) gives way to the next one.
    assign low_ready[k] = ~low_valid[k] | (step[k] == 3'd3);
    assign high_ready[k] = ~high_valid[k];
    assign accept_low[k] = accept & ~beat_high & (beat_field == k);
    assign accept_high[k] = accept & beat_high & (beat_field == k);

    assign from_low = (step[k] < 3'd3);
    assign issue[k] = from_low ? low_valid[k] : high_valid[k];
    assign skip[k] = (step[k] == 3'd3) & ~high_valid[k] & accept_low[k];

    assign pending[0][k] = (low_valid[k] & ~low_bank[k] & (step[k] != 3'd3)) | (high_valid[k] & ~high_bank[k]);
    assign pending[1][k] = (low_valid[k] & low_bank[k] & (step[k] != 3'd3)) | (high_valid[k] & high_bank[k]);

    // STEP
    always_ff @(posedge clk) begin
      if (rst) begin
        step[k] <= 3'd0;
        low_valid[k] <= 1'b0;
        high_valid[k] <= 1'b0;
      end else begin
        if (skip[k]) begin
          step[k] <= 3'd0;
        end else if (issue[k]) begin
          step[k] <= step[k] + 3'd1;
        end
        if (accept_low[k]) begin
          low_valid[k] <= 1'b1;
        end else if (issue[k] && step[k] == 3'd3) begin
          low_valid[k] <= 1'b0;
        end
        if (accept_high[k]) begin
          high_valid[k] <= 1'b1;
        end else if (issue[k] && step[k] == 3'd7) begin
          high_valid[k] <= 1'b0;
        end
      end
    end

    // HALVES
    always_ff @(posedge clk) begin
      if (accept_low[k]) begin
        low_data[k] <= s_data;
        low_bank[k] <= fill_bank;
        low_row[k] <= beat_row;
      end
      if (accept_high[k]) begin
        high_data[k] <= s_data;
        high_bank[k] <= fill_bank;
        high_row[k] <= beat_row;
      end
    end

    // WRITE
    // Step s writes copy s[1] at word {s[2], s[0]}: the aligned copy takes samples 8m to 8m + 7, the shifted
    // copy 8m + 4 to 8m + 11, and past sample 31 it is filled with zeros.
    assign bank = from_low ? low_bank[k] : high_bank[k];
    assign row = from_low ? low_row[k] : high_row[k];
    assign row_samples = {32'd0, high_data[k], low_data[k]};

    assign wr_en[2*k] = issue[k] & ~bank;
    assign wr_en[2*k+1] = issue[k] & bank;
    assign wr_addr[8*k +: 8] = {step[k][1], row, step[k][2], step[k][0]};
    assign wr_data[64*k +: 64] = row_samples[{1'b0, step[k][2], step[k][0], step[k][1], 5'd0} +: 64];
  end

  // INPUT
  assign s_ready = ~win_full[fill_bank] & ~closing[fill_bank] & (beat_high ? high_ready[beat_field] : low_ready[beat_field]);
  assign accept = s_valid & s_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 8'd0;
      fill_bank <= 1'b0;
    end else if (accept) begin
      if (s_last) begin
        count <= 8'd0;
        fill_bank <= ~fill_bank;
      end else begin
        count <= beat + 8'd1;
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

  // BANK STATE
  // A bank is full once its set has closed and every write of it has left the queues.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (rst) begin
        closing[b] <= 1'b0;
        win_full[b] <= 1'b0;
      end else begin
        if (accept && s_last && fill_bank == b) begin
          closing[b] <= 1'b1;
        end else if (closing[b] && pending[b] == '0) begin
          closing[b] <= 1'b0;
        end
        if (closing[b] && pending[b] == '0) begin
          win_full[b] <= 1'b1;
        end else if (win_release[b]) begin
          win_full[b] <= 1'b0;
        end
      end
    end

    a_release_full: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) win_release[b] |-> win_full[b]);
    a_write_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) (wr_en[b] | wr_en[2+b] | wr_en[4+b] | wr_en[6+b]) |-> !win_full[b]);
  end

endmodule
