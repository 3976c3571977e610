// ============================================================================
// lane_determinant.sv    Adjugate, adjugate-vector product and determinant
// ============================================================================

module lane_determinant (
  input  logic                  clk,
  input  logic [24:9]           stage,
  input  logic [3:0][15:0]      a,
  input  logic [5:0][15:0]      b_re,
  input  logic [5:0][15:0]      b_im,
  input  logic [32:0]           p12,
  input  logic [32:0]           p02,
  input  logic [32:0]           p01,
  input  logic [30:0]           minor,
  output logic [30:0]           determinant
);

  function automatic logic [15:0] pick3(input logic [2:0] select,
                                        input logic [15:0] phase0,
                                        input logic [15:0] phase1,
                                        input logic [15:0] phase2);
    return ({16{select[0]}} & phase0) | ({16{select[1]}} & phase1) | ({16{select[2]}} & phase2);
  endfunction

  function automatic logic [33:0] pick3_wide(input logic [2:0] select,
                                             input logic [33:0] phase0,
                                             input logic [33:0] phase1,
                                             input logic [33:0] phase2);
    return ({34{select[0]}} & phase0) | ({34{select[1]}} & phase1) | ({34{select[2]}} & phase2);
  endfunction

  // ==========================================================================
  // Phase selects
  // ==========================================================================

  // adjugate_phase[n] is high in stage 10 + n, row_phase[n] in stage 14 + n,
  // adjugate_load[n] in stage 12 + n, corner_phase in stage 21 and
  // accumulate_start in stage 20. Each operand register has its own kept
  // copy, because synthesis would otherwise merge the copies into one flop
  // and buffer its net as a long chain.
  localparam int ADJUGATE_OPERANDS = 7;
  localparam int ROW_OPERANDS = 15;

  logic [2:0] adjugate_phase [ADJUGATE_OPERANDS];
  logic [2:0] row_phase [ROW_OPERANDS];
  logic [2:0] adjugate_load [2];
  logic       column_load [3];
  logic       corner_phase [4];
  logic       accumulate_start [2];

  for (genvar n = 0; n < ADJUGATE_OPERANDS; n++) begin : g_adjugate_phase
    logic [2:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= stage[11:9];
    end

    assign adjugate_phase[n] = copy;
  end

  for (genvar n = 0; n < ROW_OPERANDS; n++) begin : g_row_phase
    logic [2:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= stage[15:13];
    end

    assign row_phase[n] = copy;
  end

  for (genvar n = 0; n < 2; n++) begin : g_adjugate_load
    logic [2:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= stage[13:11];
    end

    assign adjugate_load[n] = copy;
  end

  for (genvar n = 0; n < 2; n++) begin : g_accumulate_start
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= stage[19];
    end

    assign accumulate_start[n] = copy;
  end

  for (genvar n = 0; n < 3; n++) begin : g_column_load
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= stage[11];
    end

    assign column_load[n] = copy;
  end

  for (genvar n = 0; n < 4; n++) begin : g_corner_phase
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= stage[20];
    end

    assign corner_phase[n] = copy;
  end

  // ==========================================================================
  // Adjugate off the diagonal
  // ==========================================================================

  // Phases 0 to 2 form adj[0][1], adj[0][2] and adj[1][2] as X * Y with
  // optional conjugates, minus a scalar times W
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic signed [15:0] scalar;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;

  always_ff @(posedge clk) begin
    x_re <= pick3(adjugate_phase[0], b_re[1], b_re[0], b_re[0]);
    x_im <= pick3(adjugate_phase[1], b_im[1], b_im[0], b_im[0]);
    y_re <= pick3(adjugate_phase[2], b_re[3], b_re[3], b_re[1]);
    y_im <= pick3(adjugate_phase[3], b_im[3], b_im[3], b_im[1]);
    scalar <= pick3(adjugate_phase[4], a[2], a[1], a[0]);
    w_re <= pick3(adjugate_phase[5], b_re[0], b_re[1], b_re[3]);
    w_im <= pick3(adjugate_phase[6], b_im[0], b_im[1], b_im[3]);
  end

  // 16x16 products as four registered 16x4 slices
  localparam int ADJUGATE = 6;

  logic signed [15:0] adjugate_x [ADJUGATE];
  logic signed [15:0] adjugate_y [ADJUGATE];
  logic signed [19:0] adjugate_slice [ADJUGATE][4];

  always_comb begin
    adjugate_x[0] = x_re;
    adjugate_y[0] = y_re;
    adjugate_x[1] = x_im;
    adjugate_y[1] = y_im;
    adjugate_x[2] = x_im;
    adjugate_y[2] = y_re;
    adjugate_x[3] = x_re;
    adjugate_y[3] = y_im;
    adjugate_x[4] = w_re;
    adjugate_y[4] = scalar;
    adjugate_x[5] = w_im;
    adjugate_y[5] = scalar;
  end

  for (genvar i = 0; i < ADJUGATE; i++) begin : g_adjugate
    for (genvar n = 0; n < 4; n++) begin : g_slice
      logic [19:0] product;

      slice_product #(
        .X_WIDTH  (16),
        .Y_WIDTH  (4),
        .Y_SIGNED (n == 3),
        .WIDTH    (20)
      ) multiply (
        .x       (adjugate_x[i]),
        .y       (adjugate_y[i][4 * n +: 4]),
        .product (product)
      );

      always_ff @(posedge clk) begin
        adjugate_slice[i][n] <= $signed(product);
      end
    end
  end

  // Each entry sums the twelve placed slices of its three products in one
  // carry-save tree; a subtracted product enters complemented, with 4 added
  // back in the constant operand
  logic [ADJUGATE - 1:0][3:0][32:0] adjugate_term;

  always_comb begin
    for (int i = 0; i < ADJUGATE; i++) begin
      for (int n = 0; n < 4; n++) begin
        adjugate_term[i][n] = 33'(adjugate_slice[i][n]) <<< (4 * n);
      end
    end
  end

  logic [32:0] sum_plus_re;
  logic [32:0] sum_minus_re;
  logic [32:0] sum_minus_im;
  logic [32:0] sum_plus_im;
  logic [32:0] sum_swap_im;

  carry_save_sum #(.OPERANDS (13), .WIDTH (33)) add_plus_re (
    .terms ({33'd4, adjugate_term[0], adjugate_term[1], ~adjugate_term[4]}),
    .sum   (sum_plus_re)
  );

  carry_save_sum #(.OPERANDS (13), .WIDTH (33)) add_minus_re (
    .terms ({33'd8, adjugate_term[0], ~adjugate_term[1], ~adjugate_term[4]}),
    .sum   (sum_minus_re)
  );

  carry_save_sum #(.OPERANDS (13), .WIDTH (33)) add_minus_im (
    .terms ({33'd8, adjugate_term[2], ~adjugate_term[3], ~adjugate_term[5]}),
    .sum   (sum_minus_im)
  );

  carry_save_sum #(.OPERANDS (13), .WIDTH (33)) add_plus_im (
    .terms ({33'd4, adjugate_term[2], adjugate_term[3], ~adjugate_term[5]}),
    .sum   (sum_plus_im)
  );

  carry_save_sum #(.OPERANDS (13), .WIDTH (33)) add_swap_im (
    .terms ({33'd8, adjugate_term[3], ~adjugate_term[2], ~adjugate_term[5]}),
    .sum   (sum_swap_im)
  );

  logic signed [32:0] adj01_re;
  logic signed [32:0] adj01_im;
  logic signed [32:0] adj02_re;
  logic signed [32:0] adj02_im;
  logic signed [32:0] adj12_re;
  logic signed [32:0] adj12_im;

  always_ff @(posedge clk) begin
    if (adjugate_load[0][0]) adj01_re <= $signed(sum_plus_re);
    if (adjugate_load[1][0]) adj01_im <= $signed(sum_minus_im);
    if (adjugate_load[0][1]) adj02_re <= $signed(sum_minus_re);
    if (adjugate_load[1][1]) adj02_im <= $signed(sum_plus_im);
    if (adjugate_load[0][2]) adj12_re <= $signed(sum_plus_re);
    if (adjugate_load[1][2]) adj12_im <= $signed(sum_swap_im);
  end

  // ==========================================================================
  // Last column and a[3] held for the later stages
  // ==========================================================================

  logic signed [15:0] column_re [3];
  logic signed [15:0] column_im [3];
  logic signed [15:0] corner;
  logic signed [15:0] corner_late;

  always_ff @(posedge clk) begin
    if (column_load[0]) begin
      column_re[0] <= $signed(b_re[2]);
      column_im[0] <= $signed(b_im[2]);
    end
    if (column_load[1]) begin
      column_re[1] <= $signed(b_re[4]);
      column_im[1] <= $signed(b_im[4]);
    end
    if (column_load[2]) begin
      column_re[2] <= $signed(b_re[5]);
      column_im[2] <= $signed(b_im[5]);
    end
    if (stage[13]) begin
      corner <= $signed(a[3]);
    end
    if (stage[17]) begin
      corner_late <= corner;
    end
  end

  // ==========================================================================
  // Adjugate times the last column, one row per phase
  // ==========================================================================

  // Each row is ordered as its real diagonal term first. A conjugated
  // adjugate entry has its imaginary part negated here, so the signs in the
  // sum below are fixed and no select reaches the wide adders.
  logic signed [33:0] row_diagonal;
  logic signed [33:0] row_first_re;
  logic signed [33:0] row_first_im;
  logic signed [33:0] row_second_re;
  logic signed [33:0] row_second_im;
  logic signed [15:0] own_re;
  logic signed [15:0] own_im;
  logic signed [15:0] first_re [2];
  logic signed [15:0] first_im [2];
  logic signed [15:0] second_re [2];
  logic signed [15:0] second_im [2];
  always_ff @(posedge clk) begin
    row_diagonal <= pick3_wide(row_phase[0], 34'($signed(p12)), 34'($signed(p02)), 34'($signed(p01)));
    row_first_re <= pick3_wide(row_phase[1], 34'(adj01_re), 34'(adj01_re), 34'(adj02_re));
    row_first_im <= pick3_wide(row_phase[2], 34'(adj01_im), -34'(adj01_im), -34'(adj02_im));
    row_second_re <= pick3_wide(row_phase[3], 34'(adj02_re), 34'(adj12_re), 34'(adj12_re));
    row_second_im <= pick3_wide(row_phase[4], 34'(adj02_im), 34'(adj12_im), -34'(adj12_im));
    own_re <= pick3(row_phase[5], column_re[0], column_re[1], column_re[2]);
    own_im <= pick3(row_phase[6], column_im[0], column_im[1], column_im[2]);
    // One copy of each for each of its two products
    for (int n = 0; n < 2; n++) begin
      first_re[n] <= pick3(row_phase[7 + n], column_re[1], column_re[0], column_re[0]);
      first_im[n] <= pick3(row_phase[9 + n], column_im[1], column_im[0], column_im[0]);
      second_re[n] <= pick3(row_phase[11 + n], column_re[2], column_re[2], column_re[1]);
      second_im[n] <= pick3(row_phase[13 + n], column_im[2], column_im[2], column_im[1]);
    end
  end

  // 34x16 products as four registered 34x4 slices
  localparam int VECTOR = 10;

  logic signed [33:0] vector_x [VECTOR];
  logic signed [15:0] vector_y [VECTOR];
  logic signed [37:0] vector_slice [VECTOR][4];
  logic signed [15:0] vector_own_re;
  logic signed [15:0] vector_own_im;

  always_comb begin
    vector_x[0] = row_diagonal;
    vector_y[0] = own_re;
    vector_x[1] = row_diagonal;
    vector_y[1] = own_im;
    vector_x[2] = row_first_re;
    vector_y[2] = first_re[0];
    vector_x[3] = row_first_im;
    vector_y[3] = first_im[0];
    vector_x[4] = row_first_re;
    vector_y[4] = first_im[1];
    vector_x[5] = row_first_im;
    vector_y[5] = first_re[1];
    vector_x[6] = row_second_re;
    vector_y[6] = second_re[0];
    vector_x[7] = row_second_im;
    vector_y[7] = second_im[0];
    vector_x[8] = row_second_re;
    vector_y[8] = second_im[1];
    vector_x[9] = row_second_im;
    vector_y[9] = second_re[1];
  end

  for (genvar i = 0; i < VECTOR; i++) begin : g_vector
    for (genvar n = 0; n < 4; n++) begin : g_slice
      logic [37:0] product;

      slice_product #(
        .X_WIDTH  (34),
        .Y_WIDTH  (4),
        .Y_SIGNED (n == 3),
        .WIDTH    (38)
      ) multiply (
        .x       (vector_x[i]),
        .y       (vector_y[i][4 * n +: 4]),
        .product (product)
      );

      always_ff @(posedge clk) begin
        vector_slice[i][n] <= $signed(product);
      end
    end
  end

  always_ff @(posedge clk) begin
    vector_own_re <= own_re;
    vector_own_im <= own_im;
  end

  // Every slice goes straight into a sum; a subtracted product has its four
  // slices inverted and 4 added back. Each part is registered as the diagonal
  // and first terms plus the second terms, and the two halves meet in the
  // rounding stage.
  localparam logic [VECTOR - 1:0] NEGATE = 10'b00_1000_1000;

  logic [VECTOR - 1:0][3:0][51:0] slice_term;
  logic signed [51:0]  first_terms_re;
  logic signed [51:0]  first_terms_im;
  logic signed [51:0]  second_terms_re;
  logic signed [51:0]  second_terms_im;
  logic signed [51:0]  first_sum_re;
  logic signed [51:0]  first_sum_im;
  logic signed [51:0]  second_sum_re;
  logic signed [51:0]  second_sum_im;
  logic signed [15:0]  sum_own_re;
  logic signed [15:0]  sum_own_im;

  always_comb begin
    for (int i = 0; i < VECTOR; i++) begin
      for (int n = 0; n < 4; n++) begin
        slice_term[i][n] = (52'(vector_slice[i][n]) <<< (4 * n)) ^ {52{NEGATE[i]}};
      end
    end
  end

  carry_save_sum #(.OPERANDS (13), .WIDTH (52)) add_first_re (
    .terms ({52'd4, slice_term[0], slice_term[2], slice_term[3]}),
    .sum   (first_terms_re)
  );

  carry_save_sum #(.OPERANDS (12), .WIDTH (52)) add_first_im (
    .terms ({slice_term[1], slice_term[4], slice_term[5]}),
    .sum   (first_terms_im)
  );

  carry_save_sum #(.OPERANDS (9), .WIDTH (52)) add_second_re (
    .terms ({52'd4, slice_term[6], slice_term[7]}),
    .sum   (second_terms_re)
  );

  carry_save_sum #(.OPERANDS (8), .WIDTH (52)) add_second_im (
    .terms ({slice_term[8], slice_term[9]}),
    .sum   (second_terms_im)
  );

  always_ff @(posedge clk) begin
    first_sum_re <= first_terms_re;
    first_sum_im <= first_terms_im;
    second_sum_re <= second_terms_re;
    second_sum_im <= second_terms_im;
    sum_own_re <= vector_own_re;
    sum_own_im <= vector_own_im;
  end


  logic signed [36:0] v_re;
  logic signed [36:0] v_im;
  logic signed [15:0] v_own_re;
  logic signed [15:0] v_own_im;

  // (a + b + 16383 + bit 15 of a + b) >>> 15, with bit 15 from a short
  // adder of the low halves beside one carry-save tree
  logic [15:0] low_re;
  logic [15:0] low_im;
  logic [51:0] rounded_re;
  logic [51:0] rounded_im;

  assign low_re = first_sum_re[15:0] + second_sum_re[15:0];
  assign low_im = first_sum_im[15:0] + second_sum_im[15:0];

  carry_save_sum #(.OPERANDS (4), .WIDTH (52)) round_re (
    .terms ({first_sum_re, second_sum_re, 52'd16383, 52'(low_re[15])}),
    .sum   (rounded_re)
  );

  carry_save_sum #(.OPERANDS (4), .WIDTH (52)) round_im (
    .terms ({first_sum_im, second_sum_im, 52'd16383, 52'(low_im[15])}),
    .sum   (rounded_im)
  );

  always_ff @(posedge clk) begin
    v_re <= $signed(rounded_re[51:15]);
    v_im <= $signed(rounded_im[51:15]);
    v_own_re <= sum_own_re;
    v_own_im <= sum_own_im;
  end

  // ==========================================================================
  // Quadratic form and determinant
  // ==========================================================================

  // Phases 0 to 2 take x^H v row by row, phase 3 takes a[3] C_3
  logic signed [31:0] corner_minor;
  logic               corner_load;

  (* keep *)
  always_ff @(posedge clk) begin
    corner_load <= stage[18];
  end

  always_ff @(posedge clk) begin
    if (corner_load) begin
      corner_minor <= $signed({1'b0, minor});
    end
  end

  // The rows enter negated, so the accumulator only adds
  logic signed [37:0] quadratic_x [2];
  logic signed [15:0] quadratic_y [2];
  logic signed [41:0] quadratic_slice [2][4];

  always_ff @(posedge clk) begin
    quadratic_x[0] <= corner_phase[0] ? 38'(corner_minor) : -38'(v_re);
    quadratic_y[0] <= corner_phase[1] ? corner_late : v_own_re;
    quadratic_x[1] <= corner_phase[2] ? 38'sd0 : -38'(v_im);
    quadratic_y[1] <= corner_phase[3] ? 16'sd0 : v_own_im;
  end

  // 38x16 products as four registered 38x4 slices
  for (genvar i = 0; i < 2; i++) begin : g_quadratic
    for (genvar n = 0; n < 4; n++) begin : g_slice
      logic [41:0] product;

      slice_product #(
        .X_WIDTH  (38),
        .Y_WIDTH  (4),
        .Y_SIGNED (n == 3),
        .WIDTH    (42)
      ) multiply (
        .x       (quadratic_x[i]),
        .y       (quadratic_y[i][4 * n +: 4]),
        .product (product)
      );

      always_ff @(posedge clk) begin
        quadratic_slice[i][n] <= $signed(product);
      end
    end
  end

  logic signed [55:0] accumulator;
  logic signed [55:0] sum;

  logic [55:0]           held;
  logic [1:0][3:0][55:0] quadratic_term;

  always_comb begin
    held[27:0] = accumulate_start[0] ? 28'd0 : accumulator[27:0];
    held[55:28] = accumulate_start[1] ? 28'd0 : accumulator[55:28];
    for (int i = 0; i < 2; i++) begin
      for (int n = 0; n < 4; n++) begin
        quadratic_term[i][n] = 56'(quadratic_slice[i][n]) <<< (4 * n);
      end
    end
  end

  carry_save_sum #(.OPERANDS (9), .WIDTH (56)) add_quadratic (
    .terms ({held, quadratic_term[0], quadratic_term[1]}),
    .sum   (sum)
  );

  // Stage 24 reads the last sum and stage 20 restarts, so the accumulator
  // runs without an enable
  always_ff @(posedge clk) begin
    accumulator <= sum;
  end

  always_ff @(posedge clk) begin
    if (stage[24]) begin
      logic signed [55:0] rounded;
      rounded = (accumulator + 56'sd16383 + $signed({55'd0, accumulator[15]})) >>> 15;
      if (rounded < 56'sd0) begin
        determinant <= '0;
      end else if (rounded > 56'sd2147483647) begin
        determinant <= 31'h7FFFFFFF;
      end else begin
        determinant <= rounded[30:0];
      end
    end
  end

endmodule
