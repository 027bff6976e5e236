// Self-checking top-level testbench of the Hoolock-FME engine.
`timescale 1ns/1ps

module hoolock_fme_tb;
  import hoolock_pkg::LANES;
  import hoolock_pkg::WAVES;

  // SIZES
  localparam int MAX_CMD = 8192;
  localparam int MAX_WIN = 65536;
  localparam int MAX_MB = 16384;
  localparam int MAX_RES = 8192;
  localparam int WORDS_PER_MB = 28;
  localparam int MAX_MBS = MAX_RES / WORDS_PER_MB;
  localparam int WAVE_CYCLES = 64;
  localparam int MB_CYCLES = WAVES * WAVE_CYCLES;
  localparam int SET_CYCLES = 28;              // set usable after its last beat
  localparam int MERGE_CYCLES = WAVE_CYCLES;   // lane results and merge of a wave
  localparam int START_ALLOWANCE = 64;         // undocumented start and result read
  localparam int IDLE_LIMIT = 20000;
  localparam int RESET_HOLD = 8;
  localparam int DRAIN_CYCLES = 200;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic win_tvalid = 1'b0;
  wire win_tready;
  logic [127:0] win_tdata = '0;
  logic win_tlast = 1'b0;
  logic win_tuser = 1'b0;
  logic mb_tvalid = 1'b0;
  wire mb_tready;
  logic [63:0] mb_tdata = '0;
  logic mb_tlast = 1'b0;
  logic mb_tuser = 1'b0;
  logic cmd_valid = 1'b0;
  wire cmd_ready;
  logic [63:0] cmd_data = '0;
  wire res_valid;
  logic res_ready = 1'b0;
  wire [63:0] res_data;
  wire res_last;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  hoolock_fme dut (
    .clk(clk),
    .rst_n(rst_n),
    .win_tvalid(win_tvalid),
    .win_tready(win_tready),
    .win_tdata(win_tdata),
    .win_tlast(win_tlast),
    .win_tuser(win_tuser),
    .mb_tvalid(mb_tvalid),
    .mb_tready(mb_tready),
    .mb_tdata(mb_tdata),
    .mb_tlast(mb_tlast),
    .mb_tuser(mb_tuser),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CASE DATA
  logic [31:0] counts [0:3];
  logic [63:0] cmd_mem [0:MAX_CMD-1];
  logic [131:0] win_mem [0:MAX_WIN-1];
  logic [83:0] mb_mem [0:MAX_MB-1];
  logic [67:0] res_mem [0:MAX_RES-1];
  int cmd_count = 0;
  int win_count = 0;
  int mb_count = 0;
  int res_count = 0;
  int mb_total = 0;
  string case_name = "";

  // CASE DESCRIPTION
  int mb_key [0:MAX_MBS-1];               // 16 x channel + field, -1 when it waits on no set
  int beat_set [0:MAX_MB-1];              // set completed by an mb_ beat, else -1
  int stats_runs [0:MAX_MB/12];           // first beats of twelve last statistics beats in a row
  int stats_run_count = 0;

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.6734;
  int gap_permille = 0;
  int gap_max = 0;
  int long_gap_permille = 0;
  int long_gap_max = 0;
  int stall_permille = 0;
  int stall_max = 0;
  int long_stall_permille = 0;
  int long_stall_max = 0;
  int late_permille = 0;
  int late_max = 0;
  bit check_steady = 1'b0;
  bit check_bound = 1'b0;
  bit reset_test = 1'b0;
  bit keep_going = 1'b0;                  // report every mismatch, fail at the end

  // RESET PLAN
  // A run with resets goes through a list of steps, each a case that runs until its trigger and is then cut
  // by a reset of its own width in edges, except the last, which runs to its end. Each step after the first
  // has its own stall profile.
  typedef enum int {AT_WIN_BEAT, AT_READY, AT_WORD, TO_END} trigger_t;
  string plan_case [$];
  trigger_t plan_trigger [$];
  int plan_value [$];
  int plan_hold [$];
  string plan_profile [$];
  int plan_step = 0;

  // RUN STATE
  int cycle = 0;
  int deadline = 0;
  int last_word_cycle = 0;
  int done_cycle = -1;
  typedef enum int {START, TRAFFIC, RESTART, DRAIN} phase_t;
  phase_t phase = START;
  int since_fall = 0;
  int since_rise = 0;
  logic [4:0] rst_seen = '1;              // rst_n at this edge and the four before it
  int reset_age = 0;                      // edges since the last cut's reset fell
  bit reloaded = 1'b0;
  bit sources_on = 1'b0;
  bit first_offer = 1'b0;
  int cmd_index = 0;
  int win_index = 0;
  int mb_index = 0;
  int res_index = 0;
  int cmd_gap = 0;
  int win_gap = 0;
  int mb_gap = 0;
  int stall_left = 0;
  int mbs_done = 0;
  int worst_margin = 1 << 30;
  int mismatches = 0;
  bit hold_pending = 1'b0;
  logic [64:0] held_word = '0;
  int unsigned rng = 32'h1;
  bit failed = 1'b0;

  // PER-MB TIMES
  int desc_done [0:MAX_MBS-1];
  int win_done [0:MAX_MBS-1];
  int luma_done [0:MAX_MBS-1];
  int mb_end [0:MAX_MBS-1];
  int set_cycle [0:255];
  int beat_cycle [0:MAX_MB-1];
  int desc_seen = 0;
  int desc_beats = 0;
  int win_sets = 0;
  int luma_sets = 0;

  // RANDOM
  // A xorshift generator seeded from +seed replaces $urandom, so that every simulator draws the same stalls.
  function automatic int unsigned draw();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int draw_below(int limit);
    if (limit <= 1) return 0;
    return int'(draw() % limit);
  endfunction

  function automatic int draw_gap();
    if (long_gap_permille > 0 && draw_below(1000) < long_gap_permille)
      return 1 + draw_below(long_gap_max);
    if (gap_permille > 0 && draw_below(1000) < gap_permille)
      return 1 + draw_below(gap_max);
    return 0;
  endfunction

  // A late set of windows or luma leaves the engine idle between MBs.
  function automatic int draw_late();
    if (late_permille > 0 && draw_below(1000) < late_permille)
      return 1 + draw_below(late_max);
    return 0;
  endfunction

  function automatic int draw_stall();
    if (long_stall_permille > 0 && draw_below(1000) < long_stall_permille)
      return 1 + draw_below(long_stall_max);
    if (stall_permille > 0 && draw_below(1000) < stall_permille)
      return 1 + draw_below(stall_max);
    return 0;
  endfunction

  // FAILURE
  // A failing run stops with $fatal after its line, so that the simulator's exit status shows the failure too.
  task automatic fail(input string reason);
    if (!failed) $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    failed = 1'b1;
    $fatal(1);
  endtask

  // WORD DECODE
  function automatic string decode(input logic [64:0] word, input bit header);
    if (header)
      return $sformatf("header mb %0d channel %0d field %0d invalid f/b/s %0d/%0d/%0d reserved %h last %0b",
                       word[63:48], word[47:44], word[43:40], word[39:34], word[33:28], word[27:22],
                       word[21:0], word[64]);
    return $sformatf("record valid %0b mode %0d partition %0d candidate %0d cost %0d mv (%0d, %0d) reserved %h last %0b",
                     word[63], word[62:61], word[60:57], word[56:51], word[50:34],
                     $signed(word[33:20]), $signed(word[19:6]), word[5:0], word[64]);
  endfunction

  // CASE LOADING
  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string dir;
    int channel;
    int field;
    int enables;
    int descriptors;
    int run_length;
    bit open_field [0:15];
    int open_id [0:15];
    bit forced [0:15][0:3];
    logic [63:0] beat;

    dir = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (counts[i]) counts[i] = '0;
    if (!file_exists({dir, "counts.hex"})) begin
      fail({"missing case ", dir});
      return;
    end
    $readmemh({dir, "counts.hex"}, counts);
    cmd_count = int'(counts[0]);
    win_count = int'(counts[1]);
    mb_count = int'(counts[2]);
    res_count = int'(counts[3]);
    if (cmd_count < 1 || cmd_count > MAX_CMD || win_count < 1 || win_count > MAX_WIN ||
        mb_count < 1 || mb_count > MAX_MB || res_count < 1 || res_count > MAX_RES)
    begin
      fail($sformatf("case %s sizes %0d/%0d/%0d/%0d outside the bench limits", name,
                     cmd_count, win_count, mb_count, res_count));
      return;
    end
    $readmemh({dir, "cmd.hex"}, cmd_mem, 0, cmd_count - 1);
    $readmemh({dir, "win.hex"}, win_mem, 0, win_count - 1);
    $readmemh({dir, "mb.hex"}, mb_mem, 0, mb_count - 1);
    $readmemh({dir, "res.hex"}, res_mem, 0, res_count - 1);
    if (res_count % WORDS_PER_MB != 0) begin
      fail($sformatf("case %s has %0d result words", name, res_count));
      return;
    end
    mb_total = res_count / WORDS_PER_MB;
    for (int i = 0; i < res_count; i++)
      if ($isunknown(res_mem[i]) || res_mem[i][64] !== (i % WORDS_PER_MB == WORDS_PER_MB - 1))
        fail($sformatf("case %s result line %0d is malformed", name, i));

    // descriptors, forcing and the set each MB waits on
    foreach (forced[c, k]) forced[c][k] = 1'b0;
    channel = 0;
    field = 0;
    enables = 0;
    descriptors = 0;
    for (int i = 0; i < cmd_count; i++) begin
      beat = cmd_mem[i];
      if (beat[63:62] == 2'd0) begin
        if (i + 4 >= cmd_count || descriptors >= MAX_MBS) begin
          fail($sformatf("case %s descriptor %0d is cut short or one too many", name, descriptors));
          return;
        end
        channel = int'(beat[61:58]);
        field = int'(beat[57:54]);
        enables = 0;
        for (int k = 0; k < 4; k++)
          if (channel < 12 && cmd_mem[i + 1 + k][63] && !forced[channel][k]) enables++;
        mb_key[descriptors] = enables > 0 ? 16 * channel + field : -1;
        descriptors++;
        i += 4;
      end else if (beat[63:62] == 2'd2 && beat[61:58] < 12) begin
        forced[beat[61:58]][beat[57:56]] = beat[55];
      end
    end
    if (descriptors != mb_total)
      fail($sformatf("case %s has %0d descriptors and %0d MBs of results", name, descriptors, mb_total));

    // statistics sets closed by each mb_ beat
    foreach (open_field[c]) open_field[c] = 1'b0;
    foreach (open_id[c]) open_id[c] = 0;
    stats_run_count = 0;
    run_length = 0;
    for (int i = 0; i < mb_count; i++) begin
      beat_set[i] = -1;
      if (mb_mem[i][65]) begin
        channel = int'(mb_mem[i][63:60]);
        if (!open_field[channel]) open_id[channel] = int'(mb_mem[i][59:56]);
        open_field[channel] = !mb_mem[i][64];
        if (mb_mem[i][64]) beat_set[i] = 16 * channel + open_id[channel];
      end
      run_length = beat_set[i] >= 0 ? run_length + 1 : 0;
      if (run_length == 12) begin
        stats_runs[stats_run_count] = i - 11;
        stats_run_count++;
        run_length = 0;
      end
    end
    $display("case %s: %0d MBs, %0d cmd, %0d win, %0d mb beats", name, mb_total, cmd_count, win_count, mb_count);
  endtask

  // RUN RESTART
  task automatic restart_streams(input int factor);
    cmd_index = 0;
    win_index = 0;
    mb_index = 0;
    res_index = 0;
    mbs_done = 0;
    desc_seen = 0;
    desc_beats = 0;
    win_sets = 0;
    luma_sets = 0;
    hold_pending = 1'b0;
    foreach (set_cycle[i]) set_cycle[i] = -1;
    foreach (mb_end[i]) begin
      mb_end[i] = -1;
      desc_done[i] = 0;
      win_done[i] = 0;
      luma_done[i] = 0;
    end
    deadline = cycle + 10000 + factor * (mb_total * MB_CYCLES + win_count + mb_count + cmd_count);
    last_word_cycle = cycle;
  endtask

  // STALL PROFILES
  task automatic set_profile(input string profile);
    gap_permille = 0;
    gap_max = 0;
    long_gap_permille = 0;
    long_gap_max = 0;
    stall_permille = 0;
    stall_max = 0;
    long_stall_permille = 0;
    long_stall_max = 0;
    late_permille = 0;
    late_max = 0;
    case (profile)
      "none": ;
      "light": begin
        gap_permille = 100;
        gap_max = 3;
        stall_permille = 100;
        stall_max = 3;
      end
      "medium": begin
        gap_permille = 250;
        gap_max = 6;
        stall_permille = 200;
        stall_max = 5;
      end
      "heavy": begin
        gap_permille = 300;
        gap_max = 8;
        long_gap_permille = 4;
        long_gap_max = 150;
        stall_permille = 250;
        stall_max = 6;
        long_stall_permille = 3;
        long_stall_max = 600;
      end
      "late": begin
        gap_permille = 50;
        gap_max = 2;
        late_permille = 600;
        late_max = 1500;
        stall_permille = 20;
        stall_max = 40;
      end
      default: fail({"unknown stall profile ", profile});
    endcase
  endtask

  // SETTINGS
  initial begin
    string profile;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    keep_going = $test$plusargs("keep_going");
    rng = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (rng == 0) rng = 32'h1;
    case (test_name)
      "workload": begin
        check_steady = 1'b1;
        profile = "none";
      end
      "stats_bound": begin
        check_bound = 1'b1;
        profile = "none";
      end
      "stalls": profile = "heavy";
      "reset": begin
        reset_test = 1'b1;
        profile = "medium";
        add_step("workload", AT_WORD, 2 * WORDS_PER_MB + 10);
        add_step("reset", TO_END, 0);
      end
      "reset_points": begin
        reset_test = 1'b1;
        profile = "light";
        add_step("workload", AT_WIN_BEAT, 300);
        add_step("ties", AT_READY, 2);
        add_step("ties", AT_READY, 9);
        add_step("ties", AT_READY, 24);
        add_step("ties", AT_READY, 90);
        add_step("ties", AT_READY, 700);
        // Resets of one edge at every cycle of a wave, each after the first MB's results are out, so that a
        // reset that leaves state behind shows in the results of the next step. Without stalls the waves keep
        // the same phase to the trigger, so the 64 steps meet every beat of a wave.
        for (int k = 0; k < WAVE_CYCLES; k++) add_cut("ties", AT_READY, 1100 + k, 1, "none");
        add_step("forced", AT_WORD, WORDS_PER_MB + 12);
        add_step("fractions", AT_WORD, 4 * WORDS_PER_MB);
        add_step("sets", TO_END, 0);
      end
      "sets": profile = "late";
      "packets", "two_b", "forced": profile = "light";
      "ties", "symmetric", "fractions", "invalid": profile = "none";
      default: fail({"unknown test ", test_name});
    endcase

    // a stall profile other than none voids the timing checks of workload and stats_bound
    if ($value$plusargs("stall=%s", profile)) begin
      check_steady = check_steady && profile == "none";
      check_bound = check_bound && profile == "none";
    end
    set_profile(profile);
    if (!reset_test) add_step(test_name, TO_END, 0);
    load_case(plan_case[0]);
    restart_streams(gap_permille > 0 ? 4 : 2);
    if (!failed)
      $display("run %s seed %0d stalls %s period %0.4f ns lanes %0d waves %0d",
               test_name, seed, profile, period_ns, LANES, WAVES);
  end

  task automatic add_cut(input string name, input trigger_t trigger, input int value, input int hold,
                         input string profile);
    plan_case.push_back(name);
    plan_trigger.push_back(trigger);
    plan_value.push_back(value);
    plan_hold.push_back(hold);
    plan_profile.push_back(profile);
  endtask

  task automatic add_step(input string name, input trigger_t trigger, input int value);
    add_cut(name, trigger, value, RESET_HOLD, "light");
  endtask

  function automatic bit step_done();
    int ready;
    case (plan_trigger[plan_step])
      AT_WIN_BEAT: return win_index >= plan_value[plan_step];
      AT_WORD: return res_index >= plan_value[plan_step];
      AT_READY: begin
        if (desc_seen < 1 || win_sets < 1 || luma_sets < 1) return 1'b0;
        ready = desc_done[0];
        if (win_done[0] > ready) ready = win_done[0];
        if (luma_done[0] > ready) ready = luma_done[0];
        return cycle >= ready + plan_value[plan_step];
      end
      default: return 1'b0;
    endcase
  endfunction

  // CLOCK
  initial begin
    real half_ns;
    half_ns = 0.6734 / 2.0;
    if ($value$plusargs("period_ns=%f", half_ns)) half_ns = half_ns / 2.0;
    #(half_ns);
    forever #(half_ns) clk = ~clk;
  end

  // RESET CHECKS
  // The registers take their reset values at the fourth edge after an edge with rst_n low, so the outputs seen
  // at an edge are those of reset when rst_n was low four edges before it.
  task automatic check_reset_ports();
    if (!rst_seen[4]) begin
      if (win_tready !== 1'b0 || mb_tready !== 1'b0 || cmd_ready !== 1'b0 || res_valid !== 1'b0)
        fail($sformatf("in reset (edge %0d after %s) ready or res_valid not low: win %b mb %b cmd %b res_valid %b",
                       rst_n ? since_rise : since_fall, rst_n ? "rise" : "fall",
                       win_tready, mb_tready, cmd_ready, res_valid));
    end
    if (rst_n && since_rise == 5) begin
      if (win_tready !== 1'b1 || mb_tready !== 1'b1 || cmd_ready !== 1'b1)
        fail($sformatf("readies not high after the fourth edge after reset: win %b mb %b cmd %b",
                       win_tready, mb_tready, cmd_ready));
      if (!(cmd_valid && win_tvalid && mb_tvalid))
        fail("first beats after reset were not offered");
      if (!failed) $display("reset: first beats accepted at the fifth edge after release (cycle %0d)", cycle);
    end
    if (rst_n && since_rise > 5 &&
        ($isunknown(win_tready) || $isunknown(mb_tready) || $isunknown(cmd_ready) || $isunknown(res_valid)))
      fail("unknown ready or res_valid after reset");
  endtask

  // READIES AFTER RESET
  // The engine lowers win_tready only while both banks of the pairs hold windows, and cmd_ready only while
  // the context queue holds two MBs, so neither may fall before two window sets or two descriptors are in.
  // No result word can come before the first MB's descriptor, windows and luma.
  task automatic check_ready_rules();
    if (!rst_n || since_rise < 5) return;
    if (win_sets < 2 && win_tready !== 1'b1)
      fail($sformatf("win_tready %b at edge %0d after reset with %0d window sets accepted, before both banks can fill",
                     win_tready, since_rise, win_sets));
    if (desc_seen < 2 && cmd_ready !== 1'b1)
      fail($sformatf("cmd_ready %b at edge %0d after reset with %0d descriptors accepted, before the queue can fill",
                     cmd_ready, since_rise, desc_seen));
    if ((desc_seen < 1 || win_sets < 1 || luma_sets < 1) && res_valid !== 1'b0)
      fail($sformatf({"res_valid %b at edge %0d after reset before the first MB's inputs are in: ",
                      "%0d descriptors, %0d window sets, %0d luma packets"},
                     res_valid, since_rise, desc_seen, win_sets, luma_sets));
  endtask

  // RESULT CHECK
  task automatic take_word();
    logic [64:0] seen;
    logic [64:0] expected;
    bit header;
    int mb;
    int ready;
    int bound;
    int set_done;

    if (failed) return;
    seen = {res_last, res_data};
    if (!rst_seen[4]) fail("result word transferred while in reset");
    if (res_index >= res_count)
      fail($sformatf("extra result word %0d: %h %s", res_index, seen, decode(seen, 1'b0)));
    expected = res_mem[res_index][64:0];
    header = res_index % WORDS_PER_MB == 0;
    mb = res_index / WORDS_PER_MB;
    if (seen !== expected) begin
      mismatches++;
      $display("MISMATCH %s word %0d (MB %0d, word %0d of the MB)", case_name, res_index, mb, res_index % WORDS_PER_MB);
      $display("  expected %h  %s", expected, decode(expected, header));
      $display("  seen     %h  %s", seen, decode(seen, header));
      if (!keep_going) fail($sformatf("result word %0d differs", res_index));
    end
    res_index++;
    last_word_cycle = cycle;
    if (!res_last) return;

    mb_end[mb] = cycle;
    mbs_done++;
    if (!check_bound) return;

    // The documents give 28 cycles for a set, WAVES x 64 for the waves, at most 64 for the last
    // merge and 28 for the writes. The start and the result read are left open, hence the allowance.
    ready = desc_done[mb];
    if (win_done[mb] > ready) ready = win_done[mb];
    if (luma_done[mb] > ready) ready = luma_done[mb];
    if (mb > 0 && mb_end[mb - 1] > ready) ready = mb_end[mb - 1];
    set_done = mb_key[mb] >= 0 ? set_cycle[mb_key[mb]] : -1;
    if (set_done >= 0 && set_done + SET_CYCLES > ready) ready = set_done + SET_CYCLES;
    bound = ready + MB_CYCLES + MERGE_CYCLES + WORDS_PER_MB + START_ALLOWANCE;
    if (bound - cycle < worst_margin) worst_margin = bound - cycle;
    if (mb_key[mb] >= 0)
      $display("stats_bound: MB %0d waits on channel %0d field %0d, set at %0d, ready by %0d, ended at %0d, bound %0d",
               mb, mb_key[mb] / 16, mb_key[mb] % 16, set_done, ready, cycle, bound);
    else
      $display("stats_bound: MB %0d waits on no set, ready by %0d, ended at %0d, bound %0d", mb, ready, cycle, bound);
    if (cycle > bound)
      fail($sformatf("MB %0d ended at cycle %0d, past its bound %0d", mb, cycle, bound));
  endtask

  // INPUT ACCEPTANCE
  task automatic take_inputs();
    if (cmd_valid && cmd_ready) begin
      if (cmd_index < cmd_count) begin
        if (desc_beats > 0) begin
          desc_beats--;
          if (desc_beats == 0) begin
            if (desc_seen < MAX_MBS) desc_done[desc_seen] = cycle;
            desc_seen++;
          end
        end else if (cmd_mem[cmd_index][63:62] == 2'd0) begin
          desc_beats = 4;
        end
      end
      cmd_index++;
      cmd_gap = draw_gap();
    end
    if (win_tvalid && win_tready) begin
      win_index++;
      win_gap = draw_gap();
      if (win_tlast) begin
        if (win_sets < MAX_MBS) win_done[win_sets] = cycle;
        win_sets++;
        win_gap += draw_late();
      end
    end
    if (mb_tvalid && mb_tready) begin
      beat_cycle[mb_index] = cycle;
      if (beat_set[mb_index] >= 0) set_cycle[beat_set[mb_index]] = cycle;
      mb_index++;
      mb_gap = draw_gap();
      if (!mb_tuser && mb_tlast) begin
        if (luma_sets < MAX_MBS) luma_done[luma_sets] = cycle;
        luma_sets++;
        mb_gap += draw_late();
      end
    end
  endtask

  // SOURCES
  task automatic offer_inputs();
    if (!(cmd_valid && !cmd_ready)) begin
      if (sources_on && cmd_index < cmd_count && (cmd_gap == 0 || first_offer)) begin
        cmd_valid <= 1'b1;
        cmd_data <= cmd_mem[cmd_index];
      end else begin
        cmd_valid <= 1'b0;
        if (cmd_gap > 0) cmd_gap--;
      end
    end
    if (!(win_tvalid && !win_tready)) begin
      if (sources_on && win_index < win_count && (win_gap == 0 || first_offer)) begin
        win_tvalid <= 1'b1;
        {win_tuser, win_tlast, win_tdata} <= win_mem[win_index][129:0];
      end else begin
        win_tvalid <= 1'b0;
        if (win_gap > 0) win_gap--;
      end
    end
    if (!(mb_tvalid && !mb_tready)) begin
      if (sources_on && mb_index < mb_count && (mb_gap == 0 || first_offer) &&
          int'(mb_mem[mb_index][83:68]) <= mbs_done) begin
        mb_tvalid <= 1'b1;
        {mb_tuser, mb_tlast, mb_tdata} <= mb_mem[mb_index][65:0];
      end else begin
        mb_tvalid <= 1'b0;
        if (mb_gap > 0) mb_gap--;
      end
    end
    first_offer = 1'b0;
  endtask

  task automatic drop_inputs();
    cmd_valid <= 1'b0;
    win_tvalid <= 1'b0;
    mb_tvalid <= 1'b0;
  endtask

  // STEADY STATE
  task automatic steady_state();
    int first;
    int span;
    if (mbs_done < 4) begin
      fail($sformatf("only %0d MBs, too few for a steady state", mbs_done));
      return;
    end
    first = mbs_done / 2;
    span = mb_end[mbs_done - 1] - mb_end[first];
    $display("FIGURE cycles_per_mb %0d", (span + (mbs_done - 1 - first) / 2) / (mbs_done - 1 - first));
    $display("FIGURE lanes %0d", LANES);
    for (int i = first + 1; i < mbs_done; i++)
      if (mb_end[i] - mb_end[i - 1] != MB_CYCLES)
        fail($sformatf("MBs %0d and %0d ended %0d cycles apart, not %0d (WAVES x 64)",
                       i - 1, i, mb_end[i] - mb_end[i - 1], MB_CYCLES));
    if (!failed) $display("steady state: MBs %0d to %0d end exactly %0d cycles apart", first, mbs_done - 1, MB_CYCLES);
  endtask

  task automatic stats_runs_check();
    int first;
    if (stats_run_count == 0) begin
      fail("the case has no twelve last statistics beats in a row");
      return;
    end
    for (int run = 0; run < stats_run_count; run++) begin
      first = stats_runs[run];
      for (int i = first + 1; i < first + 12; i++)
        if (beat_cycle[i] != beat_cycle[i - 1] + 1)
          fail($sformatf("last statistics beats %0d and %0d accepted at cycles %0d and %0d, not consecutive",
                         i - 1, i, beat_cycle[i - 1], beat_cycle[i]));
      if (!failed) $display("stats_bound: last statistics beats %0d to %0d accepted at cycles %0d to %0d",
                            first, first + 11, beat_cycle[first], beat_cycle[first + 11]);
    end
    if (!failed) $display("stats_bound: every MB within its bound, worst margin %0d cycles", worst_margin);
  endtask

  // MAIN LOOP
  always @(posedge clk) if (!failed) begin
    cycle++;
    if (rst_n) begin
      since_rise++;
      since_fall = 0;
    end else begin
      since_fall++;
      since_rise = 0;
    end
    rst_seen = {rst_seen[3:0], rst_n};
    check_reset_ports();
    check_ready_rules();

    // protocol of the result stream
    if (hold_pending && rst_n && since_rise > 5 && (res_valid !== 1'b1 || {res_last, res_data} !== held_word))
      fail($sformatf("res_valid or the word changed before res_ready took it: held %h, now valid %b %h",
                     held_word, res_valid, {res_last, res_data}));
    hold_pending = res_valid === 1'b1 && res_ready !== 1'b1;
    held_word = {res_last, res_data};

    // words before the initial reset has acted are not judged
    if (!failed && res_valid && res_ready && (phase != START && (phase != RESTART || since_fall <= 4)))
      take_word();
    if (!failed && sources_on) take_inputs();

    // watchdogs
    if (phase == TRAFFIC && cycle - last_word_cycle > IDLE_LIMIT)
      fail($sformatf("no result word for %0d cycles: %0d of %0d words, inputs cmd %0d/%0d win %0d/%0d mb %0d/%0d",
                     IDLE_LIMIT, res_index, res_count, cmd_index, cmd_count, win_index, win_count, mb_index, mb_count));
    if (cycle > deadline)
      fail($sformatf("cycle limit: %0d of %0d words, inputs cmd %0d/%0d win %0d/%0d mb %0d/%0d",
                     res_index, res_count, cmd_index, cmd_count, win_index, win_count, mb_index, mb_count));

    if (!failed) case (phase)
      // reset sequence
      START: begin
        if (!rst_n && since_fall >= RESET_HOLD) rst_n <= 1'b1;
        if (rst_n && since_rise == 4) begin
          sources_on = 1'b1;
          first_offer = 1'b1;
          phase = TRAFFIC;
          last_word_cycle = cycle;
        end
      end

      // traffic
      TRAFFIC: begin
        if (plan_step < plan_case.size() - 1 && step_done()) begin
          $display("reset: rst_n falls after %0d words of %s, inputs cmd %0d win %0d mb %0d",
                   res_index, case_name, cmd_index, win_index, mb_index);
          sources_on = 1'b0;
          rst_n <= 1'b0;
          reset_age = 0;
          reloaded = 1'b0;
          phase = RESTART;
        end else if (res_index == res_count && done_cycle < 0) begin
          done_cycle = cycle;
          phase = DRAIN;
        end
      end

      // reset, then the next case of the plan once the reset has acted
      RESTART: begin
        reset_age++;
        if (!rst_n && since_fall >= plan_hold[plan_step]) rst_n <= 1'b1;
        if (!reloaded && reset_age >= plan_hold[plan_step] && reset_age >= 4) begin
          reloaded = 1'b1;
          plan_step++;
          load_case(plan_case[plan_step]);
          set_profile(plan_profile[plan_step]);
          restart_streams(4);
        end
        if (rst_n && since_rise == 4) begin
          sources_on = 1'b1;
          first_offer = 1'b1;
          phase = TRAFFIC;
          last_word_cycle = cycle;
        end
      end

      // drain and verdict
      DRAIN: begin
        if (cycle - done_cycle >= DRAIN_CYCLES) begin
          if (cmd_index != cmd_count || win_index != win_count || mb_index != mb_count)
            fail($sformatf("results complete but inputs left: cmd %0d/%0d win %0d/%0d mb %0d/%0d",
                           cmd_index, cmd_count, win_index, win_count, mb_index, mb_count));
          if (mismatches > 0) fail($sformatf("%0d result words differ", mismatches));
          if (check_steady) steady_state();
          if (check_bound) stats_runs_check();
          if (!failed) begin
            $display("%s: %0d MBs, %0d result words checked in %0d cycles", test_name, mbs_done, res_index, cycle);
            $display("BENCH PASS");
            $finish;
          end
        end
      end
      default: ;
    endcase

    if (sources_on) offer_inputs();
    else if (phase == RESTART) drop_inputs();

    if (stall_left > 0) begin
      stall_left--;
      res_ready <= 1'b0;
    end else begin
      stall_left = (phase == TRAFFIC || phase == DRAIN) ? draw_stall() : 0;
      res_ready <= stall_left == 0 && phase != START;
      if (stall_left > 0) stall_left--;
    end
  end

endmodule
