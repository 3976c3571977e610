// ============================================================================
// lane_eliminate.sv      Two-step Schur complements of both halves
// ============================================================================

module lane_eliminate (
  input  logic                  clk,
  input  logic [26:9]           stage,
  input  logic [3:0][19:0]      a,
  input  logic [5:0][19:0]      b_re,
  input  logic [5:0][19:0]      b_im,
  output logic [3:0][19:0]      pair_diagonal,
  output logic [41:0]           pivot_product,
  output logic [41:0]           determinant,
  output logic [1:0][6:0]       exponent,
  output logic [1:0]            void_half
);

  // Half 0 eliminates 3 then 2 and leaves layers 0 and 1; half 1
  // eliminates 0 then 1 and leaves layers 2 and 3. The matrix holds from
  // stage 10 to 13. Entries of the upper triangle are b in the order
  // 01, 02, 03, 12, 13, 23.
  //
  // Stage  Step 1 (slices 0-5)   Step 2 (slices 6, 7)   Pi, det
  // 10     diagonals, both
  // 12     half 0 entries
  // 13     half 1 entries
  // 15     half 0 scaled
  // 16     half 1 scaled         half 0 diagonals       Pi half 0
  // 17                           half 0 entry           Pi half 1
  // 18                           half 1 diagonals
  // 19                           half 1 entry
  // 20                           half 0 scaled
  // 22                           half 1 scaled
  // 24                                                  det half 0
  // 26                                                  det half 1
  //
  // A product issued in stage t is in its sum register in stage t + 3.
  // pair_diagonal holds stages 21 to 24 for half 0 (entries 0 and 1) and
  // 23 to 26 for half 1 (entries 2 and 3), and so do exponent and
  // void_half. pivot_product holds half 0 in stage 19 and half 1 in 20,
  // determinant half 0 in stage 27 and half 1 in 29.

  localparam int W = 20;
  localparam int SUM = 2 * W + 2;

  typedef logic [W - 1:0] entry_t;

  // ==========================================================================
  // Selects
  // ==========================================================================

  // Each select is registered from the stage before, so the stage flops
  // keep a low fan-out
  logic first_diagonal;
  logic first_half0;
  logic first_half1;
  logic [3:0] second_phase;
  logic [1:0] pivot_phase;
  logic [1:0] determinant_phase;

  always_ff @(posedge clk) begin
    first_diagonal <= stage[9];
    first_half0 <= stage[11];
    first_half1 <= stage[12];
    second_phase <= stage[18:15];
    pivot_phase <= stage[16:15];
    determinant_phase <= {stage[25], stage[23]};
  end

  function automatic entry_t pick3(input logic [2:0] select, input entry_t first, input entry_t second,
                                   input entry_t third);
    return ({W{select[0]}} & first) | ({W{select[1]}} & second) | ({W{select[2]}} & third);
  endfunction

  function automatic entry_t pick4(input logic [3:0] select, input entry_t first, input entry_t second,
                                   input entry_t third, input entry_t fourth);
    return ({W{select[0]}} & first) | ({W{select[1]}} & second) | ({W{select[2]}} & third)
         | ({W{select[3]}} & fourth);
  endfunction

  function automatic logic positive(input entry_t value);
    return !value[W - 1] && (value != '0);
  endfunction

  // ==========================================================================
  // Scaling to 20 bits
  // ==========================================================================

  // n_f(value) = sat_20(value 2^(18 - f)), exact for f <= 18 and rounded to
  // nearest, ties to even, for f > 18
  function automatic entry_t scale(input logic [SUM - 1:0] value, input logic [5:0] top);
    logic signed [SUM + 17:0] widened;
    logic signed [SUM + 17:0] shifted;
    logic [SUM + 17:0]        below;
    logic                     guard;
    logic                     sticky;
    logic signed [SUM + 17:0] rounded;
    widened = $signed({value, 18'd0});
    shifted = widened >>> top;
    below = widened & (((SUM + 18)'(1) << top) - (SUM + 18)'(1));
    guard = (top != 6'd0) && widened[top - 6'd1];
    sticky = (top > 6'd1) && ((below & ~((SUM + 18)'(1) << (top - 6'd1))) != '0);
    rounded = shifted + (SUM + 18)'(guard && (sticky || shifted[0]));
    if (rounded > $signed((SUM + 18)'((1 << (W - 1)) - 1))) begin
      return entry_t'((1 << (W - 1)) - 1);
    end
    if (rounded < -$signed((SUM + 18)'(1 << (W - 1)))) begin
      return entry_t'(1 << (W - 1));
    end
    return entry_t'(rounded);
  endfunction

  // The leading one of the largest positive value of a set is that of the
  // OR of its positive values, so they are merged instead of compared
  function automatic logic [SUM - 2:0] merge(input logic [SUM - 1:0] value);
    return value[SUM - 1] ? '0 : value[SUM - 2:0];
  endfunction

  function automatic logic [5:0] leading_one(input logic [SUM - 2:0] value);
    logic [5:0] top;
    top = '0;
    for (int i = 0; i < SUM - 1; i++) begin
      if (value[i]) begin
        top = 6'(i);
      end
    end
    return top;
  endfunction

  // ==========================================================================
  // Step 1 operands
  // ==========================================================================

  // Half 0 pivots on 3 with u_i = X[i][3]; half 1 on 0 with v_i = X[0][i]:
  //   Y[i][i] = p X[i][i] - Re(u_i)^2 - Im(u_i)^2
  //   Re Y[i][j] = p Re X[i][j] - Re u_i Re u_j - Im u_i Im u_j
  //   Im Y[i][j] = p Im X[i][j] + Re u_i Im u_j - Im u_i Re u_j      (half 0)
  //   Im Y[i][j] = p Im X[i][j] - Re v_i Im v_j + Im v_i Re v_j      (half 1)
  localparam int FIRST = 6;

  // u_0..2 = b[2], b[4], b[5]; v_1..3 = b[0], b[1], b[2]. The pairs of
  // step 1 are (0,1) (0,2) (1,2) in half 0, b[0], b[1], b[3], and (1,2)
  // (1,3) (2,3) in half 1, b[3], b[4], b[5]. pair_first and pair_second
  // give each pair's positions in u or v.
  function automatic int u_index(input int i);
    return (i == 0) ? 2 : ((i == 1) ? 4 : 5);
  endfunction

  function automatic int pair_index(input int half, input int m);
    return (half != 0) ? 3 + m : ((m == 2) ? 3 : m);
  endfunction

  function automatic int pair_first(input int m);
    return (m == 2) ? 1 : 0;
  endfunction

  function automatic int pair_second(input int m);
    return (m == 0) ? 1 : 2;
  endfunction

  logic [FIRST - 1:0][2:0][W - 1:0] first_x;
  logic [FIRST - 1:0][2:0][W - 1:0] first_y;
  logic [FIRST - 1:0][2:0]          first_negate;
  logic [FIRST - 1:0][SUM - 1:0]    first_sum;

  logic [2:0] first_select;

  assign first_select = {first_half1, first_half0, first_diagonal};

  // Slice n takes the diagonal n of half 0 (n < 3) or n - 2 of half 1, and
  // the real (n even) or imaginary part of pair n / 2 of either half
  for (genvar n = 0; n < FIRST; n++) begin : g_first_operand
    localparam int M = n / 2;
    localparam bit IM = (n % 2) == 1;
    localparam int DIAGONAL = (n < 3) ? n : n - 2;
    localparam int DIAGONAL_B = (n < 3) ? u_index(n) : n - 3;
    localparam int HALF0_B = pair_index(0, M);
    localparam int HALF1_B = pair_index(1, M);
    localparam int U_FIRST = u_index(pair_first(M));
    localparam int U_SECOND = u_index(pair_second(M));
    localparam int V_FIRST = pair_first(M);
    localparam int V_SECOND = pair_second(M);

    assign first_x[n][0] = pick3(first_select, (n < 3) ? a[3] : a[0], a[3], a[0]);
    assign first_y[n][0] = pick3(first_select, a[DIAGONAL],
                                 IM ? b_im[HALF0_B] : b_re[HALF0_B],
                                 IM ? b_im[HALF1_B] : b_re[HALF1_B]);
    assign first_x[n][1] = pick3(first_select, b_re[DIAGONAL_B], b_re[U_FIRST], b_re[V_FIRST]);
    assign first_y[n][1] = pick3(first_select, b_re[DIAGONAL_B],
                                 IM ? b_im[U_SECOND] : b_re[U_SECOND],
                                 IM ? b_im[V_SECOND] : b_re[V_SECOND]);
    assign first_x[n][2] = pick3(first_select, b_im[DIAGONAL_B], b_im[U_FIRST], b_im[V_FIRST]);
    assign first_y[n][2] = pick3(first_select, b_im[DIAGONAL_B],
                                 IM ? b_re[U_SECOND] : b_im[U_SECOND],
                                 IM ? b_re[V_SECOND] : b_im[V_SECOND]);
    assign first_negate[n] = {!(IM && first_half1), !(IM && first_half0), 1'b0};
  end

  for (genvar n = 0; n < FIRST; n++) begin : g_first
    lane_product #(
      .TERMS (3),
      .WIDTH (W)
    ) product (
      .clk    (clk),
      .x      (first_x[n]),
      .y      (first_y[n]),
      .negate (first_negate[n]),
      .sum    (first_sum[n])
    );
  end

  // ==========================================================================
  // Step 1 exponents and scaling
  // ==========================================================================

  // The diagonals are in the sum registers in stage 13, the entries of
  // half 0 in stage 15 and those of half 1 in stage 16
  logic [1:0][5:0]         first_top;
  logic [1:0]              first_void;
  logic [FIRST - 1:0][SUM - 1:0] first_diagonal_held;
  logic [1:0][W - 1:0]     pivot_held;

  always_ff @(posedge clk) begin
    if (stage[13]) begin
      first_top[0] <= leading_one(merge(first_sum[0]) | merge(first_sum[1]) | merge(first_sum[2]));
      first_top[1] <= leading_one(merge(first_sum[3]) | merge(first_sum[4]) | merge(first_sum[5]));
      first_void[0] <= !positive(a[3])
                     || ((merge(first_sum[0]) | merge(first_sum[1]) | merge(first_sum[2])) == '0);
      first_void[1] <= !positive(a[0])
                     || ((merge(first_sum[3]) | merge(first_sum[4]) | merge(first_sum[5])) == '0);
      first_diagonal_held <= first_sum;
      pivot_held <= {a[0], a[3]};
    end
  end

  // X' of half 0: diagonals 0, 1, 2 and entries 01, 02, 12. X' of half 1:
  // diagonals 1, 2, 3 and entries 12, 13, 23. Half 0 is written in stage
  // 15 and holds 16 to 19, half 1 in stage 16 and holds 17 to 20.
  logic [1:0][2:0][W - 1:0] scaled_diagonal;
  logic [1:0][2:0][W - 1:0] scaled_re;
  logic [1:0][2:0][W - 1:0] scaled_im;

  always_ff @(posedge clk) begin
    if (stage[15]) begin
      for (int i = 0; i < 3; i++) begin
        scaled_diagonal[0][i] <= scale(first_diagonal_held[i], first_top[0]);
        scaled_re[0][i] <= scale(first_sum[2 * i], first_top[0]);
        scaled_im[0][i] <= scale(first_sum[2 * i + 1], first_top[0]);
      end
    end
    if (stage[16]) begin
      for (int i = 0; i < 3; i++) begin
        scaled_diagonal[1][i] <= scale(first_diagonal_held[3 + i], first_top[1]);
        scaled_re[1][i] <= scale(first_sum[2 * i], first_top[1]);
        scaled_im[1][i] <= scale(first_sum[2 * i + 1], first_top[1]);
      end
    end
  end

  // The pivot of step 2 is X'[2][2] in half 0 and X'[1][1] in half 1, both
  // held in the first position of its pair. A void step 1 or a pivot of 0
  // or less makes the half void. Taken in stage 17, held 18 to 21.
  logic [1:0][5:0] first_top_late;
  logic [1:0]      pivot_void;

  always_ff @(posedge clk) begin
    if (stage[17]) begin
      first_top_late <= first_top;
      pivot_void[0] <= first_void[0] || !positive(scaled_diagonal[0][2]);
      pivot_void[1] <= first_void[1] || !positive(scaled_diagonal[1][0]);
    end
  end

  // ==========================================================================
  // Step 2
  // ==========================================================================

  // Half 0: q = 2, pair 0, 1, w_0 = X'[0][2], w_1 = X'[1][2] (entries 1, 2)
  // and X'[0][1] (entry 0), the u form above. Half 1: q = 1, pair 2, 3,
  // v_2 = X'[1][2], v_3 = X'[1][3] (entries 0, 1) and X'[2][3] (entry 2),
  // the v form. Phases 0 to 3 (stages 16 to 19): half 0 diagonals, half 0
  // entry, half 1 diagonals, half 1 entry. Slice 6 takes the first
  // diagonal and the real part, slice 7 the second and the imaginary part.
  logic [1:0][2:0][W - 1:0] second_x;
  logic [1:0][2:0][W - 1:0] second_y;
  logic [1:0][2:0]          second_negate;
  logic [1:0][SUM - 1:0]    second_sum;

  for (genvar n = 0; n < 2; n++) begin : g_second_operand
    entry_t pivot0;
    entry_t pivot1;
    entry_t own0;
    entry_t own1;
    entry_t entry0;
    entry_t entry1;

    assign pivot0 = scaled_diagonal[0][2];
    assign pivot1 = scaled_diagonal[1][0];
    assign own0 = scaled_diagonal[0][n];
    assign own1 = scaled_diagonal[1][1 + n];
    assign entry0 = n ? scaled_im[0][0] : scaled_re[0][0];
    assign entry1 = n ? scaled_im[1][2] : scaled_re[1][2];

    // s: w_0 = X'[0][2] or v_2 = X'[1][2]; t: w_1 = X'[1][2] or v_3 = X'[1][3]
    assign second_x[n][0] = pick4(second_phase, pivot0, pivot0, pivot1, pivot1);
    assign second_y[n][0] = pick4(second_phase, own0, entry0, own1, entry1);
    assign second_x[n][1] = pick4(second_phase, scaled_re[0][1 + n], scaled_re[0][1],
                                  scaled_re[1][n], scaled_re[1][0]);
    assign second_y[n][1] = pick4(second_phase, scaled_re[0][1 + n], n ? scaled_im[0][2] : scaled_re[0][2],
                                  scaled_re[1][n], n ? scaled_im[1][1] : scaled_re[1][1]);
    assign second_x[n][2] = pick4(second_phase, scaled_im[0][1 + n], scaled_im[0][1],
                                  scaled_im[1][n], scaled_im[1][0]);
    assign second_y[n][2] = pick4(second_phase, scaled_im[0][1 + n], n ? scaled_re[0][2] : scaled_im[0][2],
                                  scaled_im[1][n], n ? scaled_re[1][1] : scaled_im[1][1]);
    assign second_negate[n] = {!(n == 1 && second_phase[3]), !(n == 1 && second_phase[1]), 1'b0};
  end

  for (genvar n = 0; n < 2; n++) begin : g_second
    lane_product #(
      .TERMS (3),
      .WIDTH (W)
    ) product (
      .clk    (clk),
      .x      (second_x[n]),
      .y      (second_y[n]),
      .negate (second_negate[n]),
      .sum    (second_sum[n])
    );
  end

  // Diagonals are in the sum registers in stage 19 (half 0) and 21 (half
  // 1), entries in stage 20 and 22
  logic [5:0]              second_top;
  logic [1:0][6:0]         exponent_sum;
  logic [1:0]              half_void;
  logic [1:0][SUM - 1:0]   second_diagonal_held;

  always_ff @(posedge clk) begin
    if (stage[19] || stage[21]) begin
      second_top <= leading_one(merge(second_sum[0]) | merge(second_sum[1]));
      second_diagonal_held <= second_sum;
    end
    if (stage[19]) begin
      exponent_sum[0] <= 7'(first_top_late[0]) + 7'(leading_one(merge(second_sum[0]) | merge(second_sum[1])));
      half_void[0] <= pivot_void[0] || ((merge(second_sum[0]) | merge(second_sum[1])) == '0);
    end
    if (stage[21]) begin
      exponent_sum[1] <= 7'(first_top_late[1]) + 7'(leading_one(merge(second_sum[0]) | merge(second_sum[1])));
      half_void[1] <= pivot_void[1] || ((merge(second_sum[0]) | merge(second_sum[1])) == '0);
    end
  end

  // X'' of half 0 is written in stage 20 and holds 21 to 24, X'' of half 1
  // in stage 22 and holds 23 to 26
  logic [1:0][1:0][W - 1:0] pair_diagonal_q;
  logic [1:0][W - 1:0]      pair_re;
  logic [1:0][W - 1:0]      pair_im;

  for (genvar h = 0; h < 2; h++) begin : g_pair
    always_ff @(posedge clk) begin
      if (stage[20 + 2 * h]) begin
        pair_diagonal_q[h][0] <= scale(second_diagonal_held[0], second_top);
        pair_diagonal_q[h][1] <= scale(second_diagonal_held[1], second_top);
        pair_re[h] <= scale(second_sum[0], second_top);
        pair_im[h] <= scale(second_sum[1], second_top);
        exponent[h] <= exponent_sum[h];
        void_half[h] <= half_void[h];
      end
    end
  end

  assign pair_diagonal = {pair_diagonal_q[1][1], pair_diagonal_q[1][0], pair_diagonal_q[0][1],
                          pair_diagonal_q[0][0]};

  // ==========================================================================
  // Pivot product and determinant
  // ==========================================================================

  // Pi = X[p][p] X'[q][q], issued in stage 16 (half 0) and 17 (half 1)
  logic [0:0][W - 1:0] pivot_x;
  logic [0:0][W - 1:0] pivot_y;

  assign pivot_x[0] = ({W{pivot_phase[0]}} & pivot_held[0]) | ({W{pivot_phase[1]}} & pivot_held[1]);
  assign pivot_y[0] = ({W{pivot_phase[0]}} & scaled_diagonal[0][2])
                    | ({W{pivot_phase[1]}} & scaled_diagonal[1][0]);

  lane_product #(
    .TERMS (1),
    .WIDTH (W)
  ) pivot (
    .clk    (clk),
    .x      (pivot_x),
    .y      (pivot_y),
    .negate (1'b0),
    .sum    (pivot_product)
  );

  // det = X''[s][s] X''[t][t] - |X''[s][t]|^2, issued in stage 24 (half 0)
  // and 26 (half 1)
  logic [2:0][W - 1:0] determinant_x;
  logic [2:0][W - 1:0] determinant_y;

  assign determinant_x[0] = determinant_phase[1] ? pair_diagonal_q[1][0] : pair_diagonal_q[0][0];
  assign determinant_y[0] = determinant_phase[1] ? pair_diagonal_q[1][1] : pair_diagonal_q[0][1];
  assign determinant_x[1] = determinant_phase[1] ? pair_re[1] : pair_re[0];
  assign determinant_y[1] = determinant_x[1];
  assign determinant_x[2] = determinant_phase[1] ? pair_im[1] : pair_im[0];
  assign determinant_y[2] = determinant_x[2];

  lane_product #(
    .TERMS (3),
    .WIDTH (W)
  ) determinant_unit (
    .clk    (clk),
    .x      (determinant_x),
    .y      (determinant_y),
    .negate (3'b110),
    .sum    (determinant)
  );

endmodule
