// ============================================================================
// lane_product.sv        Exact sum of signed products, three stages
// ============================================================================

module lane_product #(
  parameter int TERMS = 3,
  parameter int WIDTH = 20
) (
  input  logic                              clk,
  input  logic [TERMS - 1:0][WIDTH - 1:0]   x,
  input  logic [TERMS - 1:0][WIDTH - 1:0]   y,
  input  logic [TERMS - 1:0]                negate,
  output logic [2 * WIDTH + 1:0]            sum
);

  // sum is the sum over the terms of x * y, or of -(x * y) where negate is
  // set, exact and signed, three cycles after x, y and negate

  localparam int DIGITS = WIDTH / 2;
  localparam int SUM_BITS = 2 * WIDTH + 2;

  // Radix-4 Booth digits of y, or of -y, each held as {negate, twice, once}.
  // A zero digit may come out negated, which adds nothing once its one is
  // added back.
  function automatic logic [DIGITS - 1:0][2:0] booth(input logic [WIDTH - 1:0] value, input logic flip);
    logic [DIGITS - 1:0][2:0] digits;
    logic                     low;
    for (int k = 0; k < DIGITS; k++) begin
      low = (k == 0) ? 1'b0 : value[2 * k - 1];
      digits[k] = {value[2 * k + 1] ^ flip,
                   (value[2 * k + 1] && !value[2 * k] && !low) || (!value[2 * k + 1] && value[2 * k] && low),
                   value[2 * k] ^ low};
    end
    return digits;
  endfunction

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic [TERMS - 1:0][WIDTH - 1:0]        x_q;
  logic [TERMS - 1:0][DIGITS - 1:0][2:0]  digits_q;

  always_ff @(posedge clk) begin
    for (int t = 0; t < TERMS; t++) begin
      x_q[t] <= x[t];
      digits_q[t] <= booth(y[t], negate[t]);
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Each row is d * x in WIDTH + 1 bits, complemented to negate. Its sign
  // bit is inverted and 2^WIDTH taken off in the constant row, so that no
  // row is sign-extended. The one that completes a negation goes into the
  // clear low bits of the next row. The last digits' ones all weigh
  // 2^(WIDTH - 2), so their count goes into the constant row, whose bits
  // below 2^WIDTH are clear.
  localparam int ROWS = TERMS * DIGITS + 1;
  localparam int COUNT_BITS = $clog2(TERMS + 1);

  function automatic logic [SUM_BITS - 1:0] offset_constant();
    logic [SUM_BITS - 1:0] total;
    total = '0;
    for (int t = 0; t < TERMS; t++) begin
      for (int k = 0; k < DIGITS; k++) begin
        total = total - (SUM_BITS'(1) << (WIDTH + 2 * k));
      end
    end
    return total;
  endfunction

  logic [ROWS - 1:0][SUM_BITS - 1:0] rows;
  logic [TERMS - 1:0]                last_negate;

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    logic [WIDTH:0] extended;

    assign extended = (WIDTH + 1)'($signed(x_q[t]));

    for (genvar k = 0; k < DIGITS; k++) begin : g_digit
      logic [WIDTH:0] picked;

      assign picked = (({(WIDTH + 1){digits_q[t][k][0]}} & extended)
                     | ({(WIDTH + 1){digits_q[t][k][1]}} & (extended << 1)))
                    ^ {(WIDTH + 1){digits_q[t][k][2]}};

      if (k == 0) begin : g_first
        assign rows[t * DIGITS + k] = SUM_BITS'({!picked[WIDTH], picked[WIDTH - 1:0]});
      end else begin : g_next
        assign rows[t * DIGITS + k] = (SUM_BITS'({!picked[WIDTH], picked[WIDTH - 1:0]}) << (2 * k))
                                    | (SUM_BITS'(digits_q[t][k - 1][2]) << (2 * k - 2));
      end
    end

    assign last_negate[t] = digits_q[t][DIGITS - 1][2];
  end

  always_comb begin
    logic [COUNT_BITS - 1:0] count;
    count = '0;
    for (int t = 0; t < TERMS; t++) begin
      count = count + COUNT_BITS'(last_negate[t]);
    end
    rows[TERMS * DIGITS] = offset_constant() | (SUM_BITS'(count) << (2 * DIGITS - 2));
  end

  // ==========================================================================
  // Reduction and sum
  // ==========================================================================

  // The rows are reduced in two groups, each to a kept pair of words, and
  // the four words are added in the next cycle, because one tree over all
  // rows was 42 ps over the cycle after placement
  localparam int FIRST_ROWS = ROWS / 2;
  localparam int SECOND_ROWS = ROWS - FIRST_ROWS;

  logic [1:0][SUM_BITS - 1:0] first_reduced;
  logic [1:0][SUM_BITS - 1:0] second_reduced;

  carry_save_pair #(
    .OPERANDS (FIRST_ROWS),
    .WIDTH    (SUM_BITS)
  ) reduce_first (
    .terms (rows[FIRST_ROWS - 1:0]),
    .pair  (first_reduced)
  );

  carry_save_pair #(
    .OPERANDS (SECOND_ROWS),
    .WIDTH    (SUM_BITS)
  ) reduce_second (
    .terms (rows[ROWS - 1:FIRST_ROWS]),
    .pair  (second_reduced)
  );

  (* keep *)
  logic [3:0][SUM_BITS - 1:0] pair_q;

  always_ff @(posedge clk) begin
    pair_q <= {second_reduced, first_reduced};
  end

  logic [SUM_BITS - 1:0] total;

  carry_save_sum #(
    .OPERANDS (4),
    .WIDTH    (SUM_BITS),
    .BLOCK    (4)
  ) add (
    .terms (pair_q),
    .sum   (total)
  );

  always_ff @(posedge clk) begin
    sum <= total;
  end

endmodule
