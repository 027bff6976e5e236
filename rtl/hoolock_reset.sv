// Reset synchronizer and registered fan-out of the active-high unit resets.
module hoolock_reset #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] rst
);

  logic rst_n_sync;
  logic rst_n_bypass;
  logic rst_n_source;

  hoolock_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Test mode drives the fan-out straight from the pin, so scan can control reset. The bypass is gated in a
  // kit cell of its own, so that with test_mode held low the pin reaches the fan-out only through the
  // synchronizer, also after synthesis has merged the rest of the select.
  AND2x2_ASAP7_75t_L u_bypass (
    .A (rst_n),
    .B (test_mode),
    .Y (rst_n_bypass)
  );

  assign rst_n_source = rst_n_bypass | (rst_n_sync & ~test_mode);

  // FAN-OUT
  always_ff @(posedge clk) begin
    rst <= {COPIES{~rst_n_source}};
  end

endmodule
