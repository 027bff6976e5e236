// Wrapper of one 256 x 64 macro with a capture register on its read port.
module hoolock_sram_256x64 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic [7:0]  macro_addr;
  logic [63:0] macro_data;

  // MACRO
  // A write takes the port, and the macro is enabled only in cycles that access it.
  assign macro_addr = wr_en ? wr_addr : rd_addr;

  fakeram_256x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (macro_addr),
    .we_in   (wr_en),
    .wd_in   (wr_data),
    .clk     (clk),
    .ce_in   (wr_en | rd_en)
  );

  // CAPTURE
  always_ff @(posedge clk) begin
    rd_data <= macro_data;
  end

  // CHECKS
  // Case equality lets the enables start unknown, before the users' resets have acted.
  a_single_access: assert property (@(posedge clk) !(wr_en === 1'b1 && rd_en === 1'b1));

endmodule
