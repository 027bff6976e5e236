// Current-MB loader that writes luma into the idle buffer and passes statistics beats on in order.
module hoolock_cur_loader (
  input  logic        clk,
  input  logic        rst,

  input  logic        s_valid,
  output logic        s_ready,
  input  logic [63:0] s_data,
  input  logic        s_last,
  input  logic        s_user,

  output logic        st_valid,
  input  logic        st_ready,
  output logic [63:0] st_data,
  output logic        st_last,

  output logic [1:0]  wr_en,
  output logic [6:0]  wr_addr,
  output logic [63:0] wr_data,

  output logic [1:0]  cur_full,
  input  logic [1:0]  cur_release
);

  logic [4:0] count;                    // luma beat of the MB being filled
  logic       fill_bank;
  logic       luma_ready;
  logic       accept_luma;
  logic       last_write;               // the MB's last luma word is being written
  logic       last_bank;

  // STATISTICS
  assign st_valid = s_valid & s_user;
  assign st_data = s_data;
  assign st_last = s_last;

  // INPUT
  // The beat at the head goes on or waits, and every beat behind it waits too.
  assign luma_ready = ~cur_full[fill_bank];
  assign s_ready = s_user ? st_ready : luma_ready;
  assign accept_luma = s_valid & ~s_user & luma_ready;

  // LUMA WRITE
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 5'd0;
      fill_bank <= 1'b0;
      wr_en <= 2'b00;
      last_write <= 1'b0;
    end else begin
      wr_en[0] <= accept_luma & ~fill_bank;
      wr_en[1] <= accept_luma & fill_bank;
      last_write <= accept_luma & s_last;
      if (accept_luma) begin
        if (s_last) begin
          count <= 5'd0;
          fill_bank <= ~fill_bank;
        end else begin
          count <= count + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept_luma) begin
      wr_addr <= {2'd0, count};
      wr_data <= s_data;
      last_bank <= fill_bank;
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

  // BUFFER STATE
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (rst) begin
        cur_full[b] <= 1'b0;
      end else if (last_write && last_bank == b) begin
        cur_full[b] <= 1'b1;
      end else if (cur_release[b]) begin
        cur_full[b] <= 1'b0;
      end
    end

    a_release_full: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) cur_release[b] |-> cur_full[b]);
    a_write_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) wr_en[b] |-> !cur_full[b]);
  end

endmodule
