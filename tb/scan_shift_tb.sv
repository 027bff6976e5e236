// Shifts flush and random patterns through every scan chain of the netlist and compares them at scan_out.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_QUAD
  localparam int CHAINS = 8;                   // the quad alone, on its own ports
`else
  localparam int CHAINS = 16;
`endif
  localparam int MAX_CYCLES = 1 << 20;

  // PORTS
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef SCAN_QUAD
  hoolock_lane_quad dut (
    .clk(clk),
    .rst('0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .beat_valid(1'b0),
    .beat_first(1'b0),
    .beat_t('0),
    .patch0('0),
    .patch1('0),
    .patch2('0),
    .patch3('0),
    .cur('0),
    .param('0),
    .best('0),
    .result_valid(),
    .result_live(),
    .result_cost()
  );
`else
  logic rst_n = 1'b1;
  logic test_mode = 1'b1;
  wire win_tready;
  wire mb_tready;
  wire cmd_ready;
  wire res_valid;
  wire [63:0] res_data;
  wire res_last;

  hoolock_fme dut (
    .clk(clk),
    .rst_n(rst_n),
    .win_tvalid(1'b0),
    .win_tready(win_tready),
    .win_tdata(128'd0),
    .win_tlast(1'b0),
    .win_tuser(1'b0),
    .mb_tvalid(1'b0),
    .mb_tready(mb_tready),
    .mb_tdata(64'd0),
    .mb_tlast(1'b0),
    .mb_tuser(1'b0),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .cmd_data(64'd0),
    .res_valid(res_valid),
    .res_ready(1'b0),
    .res_data(res_data),
    .res_last(res_last),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #5 clk = ~clk;

  // VECTORS
  // Each word holds scan_in, the expected scan_out and the mask of compared chains.
  logic [3*CHAINS-1:0] vectors [0:MAX_CYCLES-1];
  int cycles;
  string path;

  initial begin
    logic [CHAINS-1:0] expected;
    logic [CHAINS-1:0] mask;
    int errors;
    int first_error [CHAINS];
    int checked [CHAINS];

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=FILE");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles=N");
    if (cycles < 1 || cycles > MAX_CYCLES) $fatal(1, "cycles %0d out of range", cycles);
    $readmemh(path, vectors, 0, cycles - 1);
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_error[chain] = -1;
      checked[chain] = 0;
    end

    // SHIFT
    // After n rising edges the last flop of a chain holds what was driven n minus its length cycles before, so
    // each falling edge compares first and then drives the next bit.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      {expected, mask} = vectors[cycle][2*CHAINS-1:0];
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!mask[chain]) continue;
        checked[chain]++;
        if (scan_out[chain] !== expected[chain]) begin
          errors++;
          if (first_error[chain] < 0) begin
            first_error[chain] = cycle;
            $display("chain %0d: cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain],
                     expected[chain]);
          end
        end
      end
      scan_in = vectors[cycle][3*CHAINS-1:2*CHAINS];
    end

    // SUMMARY
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == 0) begin
        errors++;
        $display("chain %0d: nothing compared", chain);
      end else begin
        $display("chain %0d: %0d bits compared, %s", chain, checked[chain], first_error[chain] < 0 ? "pass" : "FAIL");
      end
    end
    if (errors != 0) $error("SCAN FAIL: %0d mismatches", errors);
    else $display("SCAN PASS");
    $finish;
  end

endmodule
