// Checks that no control output of the engine is unknown once reset has acted, idle and under workload beats.
`timescale 1ns/1ps

module x_check_tb;

  localparam int RESET_EDGES = 4;              // edges after rst_n falls until the registers are reset
  localparam int RESET_HOLD = 8;
  localparam int IDLE_CYCLES = 64;
  localparam int MAX_CMD = 8192;
  localparam int MAX_WIN = 65536;
  localparam int MAX_MB = 16384;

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
  logic res_ready = 1'b1;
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

  always #5 clk = ~clk;

  // CASE DATA
  logic [31:0] counts [0:3];
  logic [63:0] cmd_mem [0:MAX_CMD-1];
  logic [131:0] win_mem [0:MAX_WIN-1];
  logic [83:0] mb_mem [0:MAX_MB-1];
  int cmd_index = 0;
  int win_index = 0;
  int mb_index = 0;
  bit cmd_fire = 1'b0;
  bit win_fire = 1'b0;
  bit mb_fire = 1'b0;

  // X CHECK
  // scan_out is left out: in the netlist it shows the last flop of a chain, a data register with no reset.
  int edges = 0;
  int errors = 0;
  int checked = 0;
  bit armed = 1'b0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (edges + 1 >= RESET_EDGES) armed <= 1'b1;
  end

  always @(negedge clk) begin
    if (armed) begin
      checked++;
      if ($isunknown({win_tready, mb_tready, cmd_ready, res_valid, res_last})) begin
        errors++;
        if (errors <= 10)
          $display("cycle %0d: win_tready %b mb_tready %b cmd_ready %b res_valid %b res_last %b", edges,
                   win_tready, mb_tready, cmd_ready, res_valid, res_last);
      end
    end
  end

  // STIMULUS
  initial begin
    string dir;
    int beats;
    int cycles;

    dir = "tests/cases/workload/";
    if (!$value$plusargs("beats=%d", beats)) beats = 48;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000;
    $readmemh({dir, "counts.hex"}, counts);
    if ($isunknown(counts[0]) || counts[0] == 0 || counts[1] == 0 || counts[2] == 0)
      $fatal(1, "no workload case in %s", dir);
    $readmemh({dir, "cmd.hex"}, cmd_mem, 0, int'(counts[0]) - 1);
    $readmemh({dir, "win.hex"}, win_mem, 0, int'(counts[1]) - 1);
    $readmemh({dir, "mb.hex"}, mb_mem, 0, int'(counts[2]) - 1);

    // RESET AND IDLE
    repeat (RESET_HOLD) @(negedge clk);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(negedge clk);

    // WORKLOAD BEATS
    // Every stream offers its next beat as soon as the last one is taken, up to the beat limit. A transfer is
    // judged just after the falling edge, where valid and ready hold as they will at the next rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (cmd_fire) cmd_index++;
      if (win_fire) win_index++;
      if (mb_fire) mb_index++;
      cmd_valid = cmd_index < beats && cmd_index < int'(counts[0]);
      cmd_data = cmd_mem[cmd_index];
      win_tvalid = win_index < beats && win_index < int'(counts[1]);
      {win_tuser, win_tlast, win_tdata} = win_mem[win_index][129:0];
      mb_tvalid = mb_index < beats && mb_index < int'(counts[2]);
      {mb_tuser, mb_tlast, mb_tdata} = mb_mem[mb_index][65:0];
      #1;
      cmd_fire = cmd_valid && cmd_ready;
      win_fire = win_tvalid && win_tready;
      mb_fire = mb_tvalid && mb_tready;
    end

    // SUMMARY
    $display("beats taken: cmd %0d, win %0d, mb %0d; %0d cycles checked", cmd_index, win_index, mb_index, checked);
    if (errors != 0) $error("X CHECK FAIL: %0d cycles with an unknown control output", errors);
    else if (cmd_index == 0 || win_index == 0 || mb_index == 0) $error("X CHECK FAIL: a stream took no beat");
    else $display("X CHECK PASS");
    $finish;
  end

endmodule
