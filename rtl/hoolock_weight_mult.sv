// Product of a sample and a weight scale, left in carry-save form.
module hoolock_weight_mult (
  input  logic [7:0]  sample,
  input  logic [7:0]  scale,
  output logic [15:0] sum,
  output logic [15:0] carry
);

  // PARTIAL PRODUCTS
  logic [15:0] term [8];

  for (genvar i = 0; i < 8; i++) begin : g_term
    assign term[i] = scale[i] ? (16'(sample) << i) : 16'd0;
  end

  // CARRY-SAVE TREE
  // Four levels of 3:2 counters take eight rows to two. Bits above 15 are dropped, since the product fits 16 bits.
  logic [15:0] sum_1a, carry_1a, sum_1b, carry_1b;
  logic [15:0] sum_2a, carry_2a, sum_2b, carry_2b;
  logic [15:0] sum_3, carry_3;

  assign sum_1a = term[0] ^ term[1] ^ term[2];
  assign carry_1a = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
  assign sum_1b = term[3] ^ term[4] ^ term[5];
  assign carry_1b = ((term[3] & term[4]) | (term[3] & term[5]) | (term[4] & term[5])) << 1;

  assign sum_2a = sum_1a ^ carry_1a ^ sum_1b;
  assign carry_2a = ((sum_1a & carry_1a) | (sum_1a & sum_1b) | (carry_1a & sum_1b)) << 1;
  assign sum_2b = carry_1b ^ term[6] ^ term[7];
  assign carry_2b = ((carry_1b & term[6]) | (carry_1b & term[7]) | (term[6] & term[7])) << 1;

  assign sum_3 = sum_2a ^ carry_2a ^ sum_2b;
  assign carry_3 = ((sum_2a & carry_2a) | (sum_2a & sum_2b) | (carry_2a & sum_2b)) << 1;

  assign sum = sum_3 ^ carry_3 ^ carry_2b;
  assign carry = ((sum_3 & carry_3) | (sum_3 & carry_2b) | (carry_3 & carry_2b)) << 1;

endmodule
