// Command decoder with and without the clock of one forced-weight gate inverted.
module decoder_gate
  import hoolock_pkg::*;
(
  input  logic        clk,
  input  logic        rst_in,
  input  logic        valid_in,
  input  logic [63:0] data_in,
  input  logic        pop_in,
  output logic        differ
);
  // INPUTS
  // In the engine every input of the decoder comes from a flip-flop on clk: the command skid, the reset fan-out
  // and the scheduler's registers. The inputs therefore change only at a rising edge.
  logic        rst;
  logic        s_valid;
  logic [63:0] s_data;
  logic        ctx_pop;

  always_ff @(posedge clk) begin
    rst <= rst_in;
    s_valid <= valid_in;
    s_data <= data_in;
    ctx_pop <= pop_in;
  end

  // DECODERS
  // Scan is held off, as in functional operation.
  logic        ready;
  logic        valid;
  mb_context_t ctx;
  logic        ready_inverted;
  logic        valid_inverted;
  mb_context_t ctx_inverted;

  hoolock_cmd_decoder u_good (
    .clk(clk), .rst(rst), .test_enable(1'b0), .s_valid(s_valid), .s_ready(ready), .s_data(s_data),
    .ctx_valid(valid), .ctx(ctx), .ctx_pop(ctx_pop));

  hoolock_cmd_decoder_inverted u_inverted (
    .clk(clk), .rst(rst), .test_enable(1'b0), .s_valid(s_valid), .s_ready(ready_inverted), .s_data(s_data),
    .ctx_valid(valid_inverted), .ctx(ctx_inverted), .ctx_pop(ctx_pop));

  assign differ = {ready, valid, ctx} != {ready_inverted, valid_inverted, ctx_inverted};
endmodule
