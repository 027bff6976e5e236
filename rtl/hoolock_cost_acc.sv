// Running partition totals of a lane's candidate, with abandonment against the bests of its mode.
module hoolock_cost_acc
  import hoolock_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_enable,

  input  logic                              beat,          // a beat's partial is in
  input  logic                              first,
  input  logic                              last,
  input  logic                              alive,         // the beat's candidate is valid and running
  input  logic                              tag,           // wave parity of the beat
  input  logic [1:0]                        block,         // 8x8 block, 2 (row >= 8) + (column >= 8)
  input  logic [9:0]                        partial,

  input  logic [COST_WIDTH-1:0]             initial_cost,  // captured, read at the first beat
  input  logic                              best_load,     // the first beat comes in the next cycle
  input  logic                              use_best,      // else every best is 131,071
  input  logic [PARTITIONS*COST_WIDTH-1:0]  best,

  output logic                              abandoned,     // the candidate of abandoned_tag is dropped
  output logic                              abandoned_tag,
  output logic                              result_valid,
  output logic                              result_live,
  output logic [PARTITIONS*COST_WIDTH-1:0]  result_cost
);

  // PARTITIONS OF THE BEAT
  logic [PARTITIONS-1:0] covers;

  assign covers[0] = block == 2'd0;
  assign covers[1] = block == 2'd1;
  assign covers[2] = block == 2'd2;
  assign covers[3] = block == 2'd3;
  assign covers[4] = ~block[1];
  assign covers[5] = block[1];
  assign covers[6] = ~block[0];
  assign covers[7] = block[0];
  assign covers[8] = 1'b1;

  // CLOCK GATES
  logic live;
  logic total_clk;
  logic best_clk;

  hoolock_clock_gate u_total_gate (
    .clk        (clk),
    .enable     (beat & (first ? alive : live)),
    .test_enable(test_enable),
    .gated_clk  (total_clk)
  );

  hoolock_clock_gate u_best_gate (
    .clk        (clk),
    .enable     (best_load),
    .test_enable(test_enable),
    .gated_clk  (best_clk)
  );

  // TOTALS AND COMPARES
  // Each total is compared as it is written, so the flag in live tells whether the registered totals still
  // hold one below its best. The add, the compares and live form the single-cycle loop. Without bests the
  // candidate always lives, since no total reaches 131,071. The bests and totals are held inverted, which
  // spares an inverter a bit behind flip-flops with an inverted output only.
  logic                             use_best_held;
  logic [PARTITIONS*COST_WIDTH-1:0] best_inverted;
  logic [PARTITIONS*COST_WIDTH-1:0] total_inverted;
  logic [PARTITIONS*COST_WIDTH-1:0] total;
  logic [PARTITIONS*COST_WIDTH-1:0] total_next;
  logic [PARTITIONS-1:0]            below;

  always_ff @(posedge best_clk) begin
    use_best_held <= use_best;
    best_inverted <= ~best;
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic [COST_WIDTH-1:0] base;
    logic [COST_WIDTH-1:0] addend;

    assign base = first ? initial_cost : total[COST_WIDTH*p +: COST_WIDTH];
    assign addend = covers[p] ? COST_WIDTH'(partial) : '0;
    assign total_next[COST_WIDTH*p +: COST_WIDTH] = base + addend;
    assign below[p] = total_next[COST_WIDTH*p +: COST_WIDTH] < ~best_inverted[COST_WIDTH*p +: COST_WIDTH];
  end

  assign total = ~total_inverted;

  always_ff @(posedge total_clk) begin
    total_inverted <= ~total_next;
  end

  // LIVE FLAG AND RESULT
  logic started;

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= 1'b0;
      started <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (beat) begin
        live <= (first ? alive : live) & (|below | ~use_best_held);
      end
      if (beat & first) begin
        started <= 1'b1;
      end
      result_valid <= beat & last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat & first) begin
      abandoned_tag <= tag;
    end
  end

  assign abandoned = started & ~live;
  assign result_live = live;
  assign result_cost = total;

endmodule
