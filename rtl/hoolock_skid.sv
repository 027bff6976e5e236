// Two-entry skid buffer that registers a stream's valid, ready and data.
module hoolock_skid #(
  parameter int WIDTH = 64,
  parameter logic [WIDTH-1:0] RESET_MASK = '0    // data bits cleared by reset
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
  // The skid entry loads whenever it is empty, and only counts once the output stalls. Bits in RESET_MASK
  // are cleared by reset, so that a control bit carried as data is never unknown at the output.
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    if (RESET_MASK[b]) begin : g_reset
      always_ff @(posedge clk) begin
        if (rst) begin
          m_data[b] <= 1'b0;
          skid_data[b] <= 1'b0;
        end else begin
          if (advance) begin
            m_data[b] <= skid_valid ? skid_data[b] : s_data[b];
          end
          if (~skid_valid) begin
            skid_data[b] <= s_data[b];
          end
        end
      end
    end else begin : g_free
      always_ff @(posedge clk) begin
        if (advance) begin
          m_data[b] <= skid_valid ? skid_data[b] : s_data[b];
        end
        if (~skid_valid) begin
          skid_data[b] <= s_data[b];
        end
      end
    end
  end

endmodule
