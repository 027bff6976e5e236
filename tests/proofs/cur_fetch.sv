// Current-MB stream with and without its fetch flag set by reset, on the scheduler's announces and starts.
module cur_fetch (
  input  logic        clk,
  input  logic        rst_in,
  input  logic        launch_in,
  input  logic        bank_in,
  input  logic        prepared_in,
  input  logic        others_primed,
  input  logic [63:0] data0,
  input  logic [63:0] data1,
  input  logic [63:0] other0,
  input  logic [63:0] other1,
  output logic        early_primed,
  output logic        cur_differs,
  output logic        unsettled_start,
  output logic        settled_apart,
  output logic        control_apart
);
  // SCHEDULER
  // The registers of hoolock_scheduler.sv that drive the stream. A wave may be launched in any cycle in which
  // the scheduler could launch one, and its preparation may end in any cycle from PREPARE cycles after the
  // launch on. The candidate generator takes exactly PREPARE cycles.
  localparam int PREPARE = 21;

  logic       rst;
  logic       launch;
  logic       prepared;
  logic       preparing;
  logic [4:0] age;
  logic       launched;
  logic       ann_valid;
  logic       ann_bank;
  logic       staged;
  logic       running_ends;
  logic       start_now;
  logic       wave_start;
  logic       primed;
  logic       primed_mutant;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  assign launch = launch_in && !preparing && !staged;
  assign prepared = prepared_in && preparing && age >= 5'(PREPARE);

  always_ff @(posedge clk) begin
    if (rst) begin
      preparing <= 1'b0;
      age <= '0;
      launched <= 1'b0;
      ann_valid <= 1'b0;
      staged <= 1'b0;
    end else begin
      if (launch) begin
        preparing <= 1'b1;
        age <= 5'd1;
      end else if (prepared) begin
        preparing <= 1'b0;
      end else if (age != '1) begin
        age <= age + 5'd1;
      end
      launched <= launch;
      ann_valid <= launched;
      if (prepared) begin
        staged <= 1'b1;
      end else if (start_now) begin
        staged <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      ann_bank <= bank_in;
    end
  end

  // The scheduler decides a start where no wave runs or the wave shows beat 62 or 63. The stream counts one beat
  // ahead and ends its run after its beat 63, so its own run and count give the same cycles.
  assign running_ends = !wave_start && (!u_good.run || u_good.beat_t >= 6'd63);
  assign start_now = staged && running_ends && others_primed && primed;

  always_ff @(posedge clk) begin
    if (rst) begin
      wave_start <= 1'b0;
    end else begin
      wave_start <= start_now;
    end
  end

  // BANKS
  // A read in cycle c returns its word in cycle c + 3. Both streams read the same memory, so the mutant sees
  // the good stream's word where both read the same bank and address at the same time, and any word elsewhere,
  // also where neither reads.
  logic [1:0]  rd_en;
  logic [6:0]  rd_addr;
  logic [1:0]  rd_en_mutant;
  logic [6:0]  rd_addr_mutant;
  logic [1:0]  same_1;
  logic [1:0]  same_2;
  logic [63:0] data0_mutant;
  logic [63:0] data1_mutant;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      same_1[b] <= rd_en[b] && rd_en_mutant[b] && rd_addr == rd_addr_mutant;
    end
    same_2 <= same_1;
  end

  assign data0_mutant = same_2[0] ? data0 : other0;
  assign data1_mutant = same_2[1] ? data1 : other1;

  // STREAMS
  logic        cur_valid;
  logic [31:0] cur;
  logic        cur_valid_mutant;
  logic [31:0] cur_mutant;

  hoolock_cur_stream u_good (
    .clk(clk), .rst(rst), .test_enable(1'b0), .ann_valid(ann_valid), .ann_bank(ann_bank), .primed(primed),
    .wave_start(wave_start), .cur_valid(cur_valid), .cur(cur), .rd_en(rd_en), .rd_addr(rd_addr),
    .rd_data0(data0), .rd_data1(data1));

  hoolock_cur_stream_mutant u_mutant (
    .clk(clk), .rst(rst), .test_enable(1'b0), .ann_valid(ann_valid), .ann_bank(ann_bank), .primed(primed_mutant),
    .wave_start(wave_start), .cur_valid(cur_valid_mutant), .cur(cur_mutant), .rd_en(rd_en_mutant),
    .rd_addr(rd_addr_mutant), .rd_data0(data0_mutant), .rd_data1(data1_mutant));

  // CHECKS
  // The mutant's scheduler would start a wave on its own primed flag, so the flags must agree wherever a start
  // can be decided. The lanes take the current samples only with a beat, which cur_valid marks.
  assign early_primed = staged && running_ends && primed != primed_mutant;
  assign cur_differs = cur_valid != cur_valid_mutant || cur_valid && cur != cur_mutant;

  // SETTLING
  // Both streams hold the same state from SETTLE cycles after the first announce that follows a reset: both
  // have then fetched words 0 and 1 of the announced bank, and the mutant's reads from the reset have long
  // come back. No wave can be staged before then. These three outputs strengthen the proof.
  localparam int SETTLE = 12;

  logic [3:0] since_announce;
  logic       settled;
  logic       state_apart;

  always_ff @(posedge clk) begin
    if (rst) begin
      since_announce <= '0;
      settled <= 1'b0;
    end else begin
      if (ann_valid) begin
        since_announce <= 4'd1;
      end else if (since_announce != '0 && since_announce != 4'(SETTLE)) begin
        since_announce <= since_announce + 4'd1;
      end
      if (since_announce == 4'(SETTLE)) begin
        settled <= 1'b1;
      end
    end
  end

  assign state_apart = {u_good.fetch, u_good.fetch_word, u_good.held, u_good.rd_en, u_good.rd_addr, u_good.tag_valid,
      u_good.tag_fetch, u_good.tag_word, u_good.tag_bank, u_good.entry[0], u_good.entry[1], cur}
      != {u_mutant.fetch, u_mutant.fetch_word, u_mutant.held, u_mutant.rd_en, u_mutant.rd_addr, u_mutant.tag_valid,
      u_mutant.tag_fetch, u_mutant.tag_word, u_mutant.tag_bank, u_mutant.entry[0], u_mutant.entry[1], cur_mutant};

  assign unsettled_start = !settled && (staged || wave_start || u_good.run || cur_valid
      || preparing && age > 5'(SETTLE + 3));
  assign settled_apart = settled && state_apart;
  assign control_apart = {u_good.run, u_good.beat_t, cur_valid, u_good.next_bank, u_good.run_bank}
      != {u_mutant.run, u_mutant.beat_t, cur_valid_mutant, u_mutant.next_bank, u_mutant.run_bank};
endmodule
