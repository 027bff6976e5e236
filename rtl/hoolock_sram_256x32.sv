// Wrapper of one 256 x 32 macro with a capture register on its read port.
module hoolock_sram_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [7:0]  macro_addr;
  logic [31:0] macro_data;

  // CLOCK GATE
  // The macro's model charges its clock pin on every edge, enabled or not, so its clock runs only in cycles
  // that access it.
  logic macro_clk;

  hoolock_clock_gate u_gate (
    .clk        (clk),
    .enable     (wr_en | rd_en),
    .test_enable(test_enable),
    .gated_clk  (macro_clk)
  );

  // MACRO
  // A write takes the port, and the macro is enabled only in cycles that access it.
  assign macro_addr = wr_en ? wr_addr : rd_addr;

  fakeram7_256x32 u_macro (
    .rd_out  (macro_data),
    .addr_in (macro_addr),
    .we_in   (wr_en),
    .wd_in   (wr_data),
    .clk     (macro_clk),
    .ce_in   (wr_en | rd_en)
  );

  // CAPTURE
  always_ff @(posedge clk) begin
    rd_data <= macro_data;
  end

  // CHECKS
  // Case equality lets the enables start unknown, before the users' resets have acted. A random start gives them
  // any value until then, so the check starts once both have been low for eight cycles in a row, as they are
  // during a reset.
  logic [3:0] idle_cycles = '0;
  logic       armed = 1'b0;

  always_ff @(posedge clk) begin
    if (wr_en | rd_en) begin
      idle_cycles <= '0;
    end else if (idle_cycles != 4'd8) begin
      idle_cycles <= idle_cycles + 4'd1;
    end
    if (idle_cycles == 4'd8) begin
      armed <= 1'b1;
    end
  end

  a_single_access: assert property (@(posedge clk) disable iff (!armed) !(wr_en === 1'b1 && rd_en === 1'b1));

endmodule
