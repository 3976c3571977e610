// ============================================================================
// carry_save_pair.sv     Several operands reduced to two by 3:2 compressors
// ============================================================================

// The operands are reduced by rows of full adders to two words whose sum,
// modulo 2^WIDTH, is the sum of the operands. An operand is sign-extended to
// WIDTH by its user, and a negated operand enters as its complement with its
// one added in a constant operand.
module carry_save_pair #(
  parameter int OPERANDS = 3,
  parameter int WIDTH    = 32
) (
  input  logic [OPERANDS - 1:0][WIDTH - 1:0] terms,
  output logic [1:0][WIDTH - 1:0]            pair
);

  // Rows left after a number of compressor levels
  function automatic int rows_after(input int levels);
    int rows;
    rows = OPERANDS;
    for (int level = 0; level < levels; level++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Every level reads the one before it, so the simulator is told to keep
  // the rows apart rather than settle the array as one signal
  logic [WIDTH - 1:0] row [LEVELS + 1][OPERANDS] /* verilator split_var */;

  for (genvar n = 0; n < OPERANDS; n++) begin : g_input
    assign row[0][n] = terms[n];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);
    localparam int GROUPS = ROWS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH - 1:0] x;
      logic [WIDTH - 1:0] y;
      logic [WIDTH - 1:0] z;
      logic [WIDTH - 1:0] carry;

      assign x = row[level][3 * group];
      assign y = row[level][3 * group + 1];
      assign z = row[level][3 * group + 2];
      assign carry = (x & y) | (x & z) | (y & z);
      assign row[level + 1][2 * group] = x ^ y ^ z;
      assign row[level + 1][2 * group + 1] = {carry[WIDTH - 2:0], 1'b0};
    end

    for (genvar rest = 0; rest < ROWS % 3; rest++) begin : g_rest
      assign row[level + 1][2 * GROUPS + rest] = row[level][3 * GROUPS + rest];
    end
  end

  assign pair[0] = row[LEVELS][0];
  if (rows_after(LEVELS) == 1) begin : g_single
    assign pair[1] = '0;
  end else begin : g_two
    assign pair[1] = row[LEVELS][1];
  end

endmodule
