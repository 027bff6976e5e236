// Two-entry skid buffer that registers a stream's valid, ready and data.
module hoolock_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             s_valid,
  output logic             s_ready,
  input  logic [WIDTH-1:0] s_data,
  output logic             m_valid,
  input  logic             m_ready,
  output logic [WIDTH-1:0] m_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             accept;
  logic             advance;
  logic             skid_next;

  assign accept = s_valid & s_ready;
  assign advance = ~m_valid | m_ready;
  assign skid_next = ~advance & (skid_valid | accept);

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_ready <= 1'b0;
    end else begin
      if (advance) begin
        m_valid <= skid_valid | accept;
      end
      skid_valid <= skid_next;
      s_ready <= ~skid_next;
    end
  end

  // DATA
  // The skid entry loads whenever it is empty, and only counts once the output stalls.
  always_ff @(posedge clk) begin
    if (advance) begin
      m_data <= skid_valid ? skid_data : s_data;
    end
    if (~skid_valid) begin
      skid_data <= s_data;
    end
  end

endmodule
