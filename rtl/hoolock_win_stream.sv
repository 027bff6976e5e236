// Window stream that reads one region a wave from a reference bank and sends its 5 x 8 patches.
module hoolock_win_stream
  import hoolock_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,

  input  logic                   ann_valid,
  input  logic                   ann_active,
  input  logic                   ann_bank,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]             ann_ax,  // low five bits choose the words
  input  logic [7:0]             ann_ay,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   primed,
  input  logic                   wave_start,

  output logic                   patch_valid,
  output logic [PATCH_WIDTH-1:0] patch,

  output logic [1:0]             rd_en,
  output logic [7:0]             rd_addr,
  input  logic [63:0]            rd_data0,
  input  logic [63:0]            rd_data1
);

  // Region rows are 20 samples, aligned so that sample 0 is region column 0.
  localparam int ROW_WIDTH = 20 * 8;
  localparam int P5 = 5;                // fill row that holds the next row of the running wave
  localparam logic [2:0] RUN_DEST = 3'd6;  // tag of the running wave's reads, which go to fill row P5

  // CLOCKS
  logic ctrl_clk;
  logic shift_clk;
  logic patch_clk;
  logic ctrl_enable;
  logic shift_enable;
  logic load;

  hoolock_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_enable),
    .test_enable (test_enable),
    .gated_clk   (ctrl_clk)
  );

  hoolock_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  hoolock_clock_gate u_patch_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (patch_clk)
  );

  // ANNOUNCED AND RUNNING WAVES
  // Only the low five bits of an anchor choose words: rows and columns outside the window wrap to legal
  // words whose samples no valid candidate uses.
  logic       next_active;
  logic       next_bank;
  logic [4:0] next_row;                 // window row of region row 6, the first read of the running wave
  logic [4:0] next_col;                 // window column of region column 0
  logic       next_left;                // region column 0 lies left of the window
  logic       run_bank;
  logic [4:0] run_row;                  // window row of the running wave's next read
  logic [4:0] run_col;
  logic       run_left;
  logic       run;                      // beats 1 to 63 of an active wave
  logic [5:0] beat_t;
  logic       first;
  logic [5:0] t;
  logic [1:0] column;                   // t mod 4, held apart from t for the patch's wide select
  logic       shift;
  logic       handoff;

  assign first = wave_start & next_active;
  assign load = first | run;
  assign t = run ? beat_t : 6'd0;

  // The patch rows move down after the last beat of each block row, and the next wave's first five rows
  // move in after the last beat of the wave or, between waves, as soon as they are complete.
  logic fetch_done;                     // rows 0 to 4 of the announced wave are in the fill rows
  logic held;                           // rows 0 to 4 of the announced wave are in the patch rows
  logic idle_ready;                     // the announced wave does not use this field

  assign shift = run & (beat_t[1:0] == 2'd3) & (beat_t < 6'd60);
  assign handoff = fetch_done & (~run | (beat_t == 6'd63));
  assign primed = held | idle_ready | (fetch_done & run);

  // READ SCHEDULE
  // The running wave reads row 6 + t / 4, word t mod 4, in the cycle after beat t for t < 56 with
  // t mod 4 < 3. Rows 0 to 5 of the announced wave take the other cycles. Row 5 goes to the fill row of the
  // running wave, which is safe because rows 0 to 4 use up the 14 free cycles before beat 56.
  logic       fetch;
  logic [2:0] fetch_row;
  logic [1:0] fetch_word;
  logic [4:0] fetch_window_row;
  logic       run_read;
  logic       fetch_read;
  logic [4:0] read_row;
  logic [4:0] read_col;
  logic       read_left;
  logic       read_bank;
  logic [1:0] read_word;
  logic [2:0] read_dest;
  logic [1:0] window_word;
  logic       swap;

  assign run_read = load & (t < 6'd56) & (t[1:0] != 2'd3);
  assign fetch_read = fetch & ~run_read;

  always_comb begin
    if (run_read) begin
      read_row = run ? run_row : next_row;
      read_col = run ? run_col : next_col;
      read_left = run ? run_left : next_left;
      read_bank = run ? run_bank : next_bank;
      read_word = t[1:0];
      read_dest = RUN_DEST;
    end else begin
      read_row = fetch_window_row;
      read_col = next_col;
      read_left = next_left;
      read_bank = next_bank;
      read_word = fetch_word;
      read_dest = fetch_row;
    end
  end

  // A region starting at column c lies in words c / 8 to c / 8 + 2 of the aligned copy when c mod 8 < 4,
  // else of the copy shifted by four samples. That copy has no word -1, whose upper half holds columns 0 to 3
  // (anchors 0 and 1 use them), so the aligned word 0 is read instead and its halves are swapped.
  assign window_word = read_col[4:3] + read_word;
  assign swap = read_col[2] & read_left & (window_word == 2'd3);

  // READ TAGS
  // Each read carries its destination row, word, column offset and bank to the cycle its data arrives.
  logic [2:0] tag_valid;
  logic [2:0] tag_dest [3];
  logic [1:0] tag_word [3];
  logic [1:0] tag_offset [3];
  logic [2:0] tag_bank;
  logic [2:0] tag_swap;

  // CONTROL
  assign ctrl_enable = rst | ann_valid | wave_start | run | fetch | (|tag_valid) | fetch_done | patch_valid;

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      next_active <= 1'b0;
      run <= 1'b0;
      fetch <= 1'b0;
      fetch_done <= 1'b0;
      held <= 1'b0;
      idle_ready <= 1'b0;
      patch_valid <= 1'b0;
      column <= 2'd0;
      rd_en <= 2'b00;
      tag_valid <= 3'b000;
    end else begin
      if (ann_valid) begin
        next_active <= ann_active;
      end

      if (ann_valid) begin
        fetch <= ann_active;
      end else if (fetch_read && fetch_row == 3'd5 && fetch_word == 2'd2) begin
        fetch <= 1'b0;
      end

      if (ann_valid) begin
        idle_ready <= ~ann_active;
      end else if (wave_start) begin
        idle_ready <= 1'b0;
      end

      if (first) begin
        run <= 1'b1;
      end else if (run && beat_t == 6'd63) begin
        run <= 1'b0;
      end

      if (tag_valid[2] && tag_dest[2] == 3'd4 && tag_word[2] == 2'd2) begin
        fetch_done <= 1'b1;
      end else if (handoff) begin
        fetch_done <= 1'b0;
      end

      if (handoff) begin
        held <= 1'b1;
      end else if (wave_start) begin
        held <= 1'b0;
      end

      patch_valid <= load;
      column <= load ? t[1:0] + 2'd1 : 2'd0;
      rd_en[0] <= (run_read | fetch_read) & ~read_bank;
      rd_en[1] <= (run_read | fetch_read) & read_bank;
      tag_valid <= {tag_valid[1:0], run_read | fetch_read};
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ann_valid) begin
      next_bank <= ann_bank;
      next_row <= ann_ay[4:0] + 5'd4;
      next_col <= ann_ax[4:0] - 5'd2;
      next_left <= $signed(ann_ax) < 8'sd2;
      fetch_row <= 3'd0;
      fetch_word <= 2'd0;
      fetch_window_row <= ann_ay[4:0] - 5'd2;
    end else if (fetch_read) begin
      if (fetch_word == 2'd2) begin
        fetch_row <= fetch_row + 3'd1;
        fetch_word <= 2'd0;
        fetch_window_row <= fetch_window_row + 5'd1;
      end else begin
        fetch_word <= fetch_word + 2'd1;
      end
    end

    if (first) begin
      run_bank <= next_bank;
      run_row <= next_row;
      run_col <= next_col;
      run_left <= next_left;
      beat_t <= 6'd1;
    end else if (run) begin
      beat_t <= beat_t + 6'd1;
      if (beat_t[1:0] == 2'd3) begin
        run_row <= run_row + 5'd1;
      end
    end

    if (run_read || fetch_read) begin
      rd_addr <= swap ? {1'b0, read_row, 2'd0} : {read_col[2], read_row, window_word};
      tag_dest[0] <= read_dest;
      tag_word[0] <= read_word;
      tag_offset[0] <= read_col[1:0];
      tag_bank[0] <= read_bank;
      tag_swap[0] <= swap;
    end
    tag_dest[1] <= tag_dest[0];
    tag_word[1] <= tag_word[0];
    tag_offset[1] <= tag_offset[0];
    tag_bank[1] <= tag_bank[0];
    tag_swap[1] <= tag_swap[0];
    tag_dest[2] <= tag_dest[1];
    tag_word[2] <= tag_word[1];
    tag_offset[2] <= tag_offset[1];
    tag_bank[2] <= tag_bank[1];
    tag_swap[2] <= tag_swap[1];
  end

  // FILL ROWS
  // Word w of a row covers region columns 8w - offset to 8w + 7 - offset. Once rotated, its bytes 0 to 4
  // are columns 8w to 8w + 4, but byte q of 5 to 7 is column 8w + q only when q + offset < 8. Bytes 5 to 7
  // therefore wait in a stage and are written with the next word, so each word writes fixed columns (0 to 4,
  // 5 to 12, 13 to 19) under its own clock gate and no fill register needs a hold mux. Running rows arrive
  // back to back, but an announced row can have running words between its own, so each kind has a stage.
  // Columns 0 to 3 are held as complements, here and in the patch rows (see PATCH).
  logic [63:0]          read_data;
  logic [63:0]          rotated;
  logic [23:0]          run_stage;
  logic [23:0]          fetch_stage;
  logic [23:0]          stage;
  logic [23:0]          joined;
  logic [ROW_WIDTH-1:0] fill_data;
  logic [ROW_WIDTH-1:0] fill_row [6];
  logic                 run_tag;
  logic                 run_stage_clk;
  logic                 fetch_stage_clk;

  assign read_data = tag_bank[2] ? rd_data1 : rd_data0;
  assign run_tag = (tag_dest[2] == RUN_DEST);
  assign stage = run_tag ? run_stage : fetch_stage;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      rotated[8*q +: 8] = read_data[8*((q + int'(tag_offset[2]) + 4 * int'(tag_swap[2])) % 8) +: 8];
    end
    for (int q = 5; q < 8; q++) begin
      joined[8*(q-5) +: 8] = (q + int'(tag_offset[2]) >= 8) ? rotated[8*q +: 8] : stage[8*(q-5) +: 8];
    end
  end

  assign fill_data = {rotated[31:0], joined, rotated[39:0], joined, rotated[39:32], ~rotated[31:0]};

  hoolock_clock_gate u_run_stage_gate (
    .clk         (clk),
    .enable      (tag_valid[2] & run_tag),
    .test_enable (test_enable),
    .gated_clk   (run_stage_clk)
  );

  hoolock_clock_gate u_fetch_stage_gate (
    .clk         (clk),
    .enable      (tag_valid[2] & ~run_tag),
    .test_enable (test_enable),
    .gated_clk   (fetch_stage_clk)
  );

  always_ff @(posedge run_stage_clk) begin
    run_stage <= rotated[63:40];
  end

  always_ff @(posedge fetch_stage_clk) begin
    fetch_stage <= rotated[63:40];
  end

  for (genvar r = 0; r < 6; r++) begin : g_fill
    for (genvar w = 0; w < 3; w++) begin : g_word
      localparam int FIRST = (w == 0) ? 0 : (w == 1) ? 5 : 13;
      localparam int LAST = (w == 0) ? 4 : (w == 1) ? 12 : 19;
      logic word_clk;
      logic [8*(LAST-FIRST)+7:0] columns;

      hoolock_clock_gate u_gate (
        .clk         (clk),
        .enable      (tag_valid[2] && (tag_dest[2] == 3'(r) || (r == P5 && run_tag)) && tag_word[2] == 2'(w)),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        columns <= fill_data[8*LAST+7:8*FIRST];
      end

      assign fill_row[r][8*LAST+7:8*FIRST] = columns;
    end
  end

  // PATCH ROWS
  logic [ROW_WIDTH-1:0] patch_row [5];

  assign shift_enable = shift | handoff;

  always_ff @(posedge shift_clk) begin
    for (int u = 0; u < 4; u++) begin
      patch_row[u] <= handoff ? fill_row[u] : patch_row[u+1];
    end
    patch_row[4] <= handoff ? fill_row[4] : fill_row[P5];
  end

  // PATCH
  // Beat t takes columns 4 (t mod 4) to 4 (t mod 4) + 7: the first four come from the previous beat's
  // last four, except at the first beat of each block row. The register holds the complement, as do
  // columns 0 to 3 of the rows, so that both muxes read the flip-flops' inverted outputs and the port is
  // driven without inverters.
  logic [PATCH_WIDTH-1:0] patch_n;

  always_ff @(posedge patch_clk) begin
    for (int u = 0; u < 5; u++) begin
      for (int v = 0; v < 4; v++) begin
        patch_n[64*u + 8*v +: 8] <= (column == 2'd0) ? patch_row[u][8*v +: 8] : patch_n[64*u + 8*(v+4) +: 8];
        patch_n[64*u + 8*(v+4) +: 8] <= ~patch_row[u][8*(4*int'(column) + v + 4) +: 8];
      end
    end
  end

  assign patch = ~patch_n;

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
  a_start_clean: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) wave_start |-> !fetch_done);
  a_row5_late: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) fetch_read && fetch_row == 3'd5 |-> !(load && t < 6'd56));
  a_announce_once: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !armed) ann_valid |-> !fetch && !fetch_done && !held && !idle_ready);

endmodule
