// Current-MB stream that sends the four current samples of every beat of a wave.
module hoolock_cur_stream (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        ann_valid,
  input  logic        ann_bank,
  output logic        primed,
  input  logic        wave_start,

  output logic        cur_valid,
  output logic [31:0] cur,

  output logic [1:0]  rd_en,
  output logic [6:0]  rd_addr,
  input  logic [63:0] rd_data0,
  input  logic [63:0] rd_data1
);

  // CLOCK
  logic stream_clk;
  logic stream_enable;

  hoolock_clock_gate u_gate (
    .clk         (clk),
    .enable      (stream_enable),
    .test_enable (test_enable),
    .gated_clk   (stream_clk)
  );

  // WAVE
  logic       next_bank;
  logic       run_bank;
  logic       run;                      // beats 1 to 63
  logic [5:0] beat_t;
  logic [5:0] t;
  logic       load;
  logic       held;                     // words 0 and 1 of the announced wave are in the entries

  assign load = wave_start | run;
  assign t = run ? beat_t : 6'd0;
  assign primed = held;

  // READ SCHEDULE
  // Words 0 and 1 are fetched ahead into two entries. Word w of 2 to 31 is read in the cycle after beat
  // 2w - 3, so it arrives just as beat 2w takes its low half.
  logic       fetch;
  logic       fetch_word;
  logic       run_read;
  logic       fetch_read;
  logic [2:0] tag_valid;
  logic [2:0] tag_fetch;
  logic [2:0] tag_word;
  logic [2:0] tag_bank;

  assign run_read = run & beat_t[0] & (beat_t < 6'd60);
  assign fetch_read = fetch & ~run_read;

  // CONTROL
  assign stream_enable = rst | ann_valid | wave_start | run | fetch | (|tag_valid) | cur_valid;

  always_ff @(posedge stream_clk) begin
    if (rst) begin
      run <= 1'b0;
      fetch <= 1'b0;
      held <= 1'b0;
      cur_valid <= 1'b0;
      rd_en <= 2'b00;
      tag_valid <= 3'b000;
    end else begin
      if (wave_start) begin
        run <= 1'b1;
      end else if (run && beat_t == 6'd63) begin
        run <= 1'b0;
      end

      if (ann_valid) begin
        fetch <= 1'b1;
      end else if (fetch_read && fetch_word) begin
        fetch <= 1'b0;
      end

      if (tag_valid[2] && tag_fetch[2] && tag_word[2]) begin
        held <= 1'b1;
      end else if (wave_start) begin
        held <= 1'b0;
      end

      cur_valid <= load;
      rd_en[0] <= (run_read | fetch_read) & ~(run_read ? run_bank : next_bank);
      rd_en[1] <= (run_read | fetch_read) & (run_read ? run_bank : next_bank);
      tag_valid <= {tag_valid[1:0], run_read | fetch_read};
    end
  end

  always_ff @(posedge stream_clk) begin
    if (ann_valid) begin
      next_bank <= ann_bank;
      fetch_word <= 1'b0;
    end else if (fetch_read) begin
      fetch_word <= 1'b1;
    end

    if (wave_start) begin
      run_bank <= next_bank;
      beat_t <= 6'd1;
    end else if (run) begin
      beat_t <= beat_t + 6'd1;
    end

    if (run_read) begin
      rd_addr <= {2'd0, beat_t[5:1] + 5'd2};
    end else if (fetch_read) begin
      rd_addr <= {6'd0, fetch_word};
    end
    if (run_read || fetch_read) begin
      tag_fetch[0] <= fetch_read;
      tag_word[0] <= fetch_word;
      tag_bank[0] <= run_read ? run_bank : next_bank;
    end
    tag_fetch[2:1] <= tag_fetch[1:0];
    tag_word[2:1] <= tag_word[1:0];
    tag_bank[2:1] <= tag_bank[1:0];
  end

  // SAMPLES
  // Beats 0 to 3 come from the entries. Later even beats take the low half of the word as it arrives,
  // and odd beats the high half kept from the cycle before.
  logic [63:0] read_data;
  logic [63:0] entry [2];
  logic [31:0] high_half;

  assign read_data = tag_bank[2] ? rd_data1 : rd_data0;

  always_ff @(posedge stream_clk) begin
    if (tag_valid[2] && tag_fetch[2]) begin
      entry[tag_word[2]] <= read_data;
    end
    high_half <= read_data[63:32];
    if (t < 6'd4) begin
      cur <= entry[t[1]][32*t[0] +: 32];
    end else if (t[0]) begin
      cur <= high_half;
    end else begin
      cur <= read_data[31:0];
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

  a_start_primed: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) wave_start |-> primed && !run);
  a_announce_once: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) ann_valid |-> !fetch && !held);

endmodule
