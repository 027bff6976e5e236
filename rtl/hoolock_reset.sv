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
  logic rst_n_source;

  hoolock_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Test mode drives the fan-out straight from the pin, so scan can control reset.
  assign rst_n_source = test_mode ? rst_n : rst_n_sync;

  // FAN-OUT
  always_ff @(posedge clk) begin
    rst <= {COPIES{~rst_n_source}};
  end

endmodule
