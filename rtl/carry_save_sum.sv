// ============================================================================
// carry_save_sum.sv      Sum of several operands through 3:2 compressors
// ============================================================================

// The operands are reduced to two words by carry_save_pair, and one
// carry-propagate adder adds them. The sum is taken modulo 2^WIDTH.
module carry_save_sum #(
  parameter int OPERANDS = 3,
  parameter int WIDTH    = 32
) (
  input  logic [OPERANDS - 1:0][WIDTH - 1:0] terms,
  output logic [WIDTH - 1:0]                 sum
);

  logic [1:0][WIDTH - 1:0] pair;

  carry_save_pair #(
    .OPERANDS (OPERANDS),
    .WIDTH    (WIDTH)
  ) reduce (
    .terms (terms),
    .pair  (pair)
  );

  assign sum = pair[0] + pair[1];

endmodule
