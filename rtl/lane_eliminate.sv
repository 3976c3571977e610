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

  // Scale control: the leading one f of a step's largest diagonal, as its
  // binary value, the one-hot window f / 8 and the masks of section 3.6's
  // range check and rounding, decoded once when f is found
  typedef struct packed {
    logic [5:0]  top;
    logic [5:0]  window;
    logic [40:0] above;
    logic [21:0] guard;
    logic [20:0] sticky;
  } control_t;

  // n_f(value) = sat_20(value 2^(18 - f)), exact for f <= 18 and rounded to
  // nearest, ties to even, for f > 18
  function automatic entry_t scale(input logic [SUM - 1:0] value, input control_t control);
    logic [66:0] widened;
    logic [5:0]  window;
    logic [26:0] stage_8;
    logic [22:0] stage_4;
    logic [20:0] stage_2;
    entry_t      quotient;
    logic        fits;
    logic        round_up;

    // Shift from the top bits down, the window of f / 8 first
    widened = 67'($signed({value, 18'd0}));
    window = control.window;
    stage_8 = '0;
    for (int m = 0; m < 6; m++) begin
      if (window[m]) begin
        stage_8 |= widened[8 * m +: 27];
      end
    end
    stage_4 = control.top[2] ? stage_8[26:4] : stage_8[22:0];
    stage_2 = control.top[1] ? stage_4[22:2] : stage_4[20:0];
    quotient = control.top[0] ? stage_2[20:1] : stage_2[19:0];

    // Range and rounding
    // The quotient fits 20 bits exactly when the value's bits above f all
    // equal its sign. The low 18 bits of the widened value are zero, so
    // the round bits are value bits f - 19 and below.
    fits = !(|((value[SUM - 2:0] ^ {(SUM - 1){value[SUM - 1]}}) & control.above));
    round_up = (|(value[21:0] & control.guard)) && ((|(value[20:0] & control.sticky)) || quotient[0]);

    // Rounding up can reach 2^19 only from 2^19 - 1, and never passes -2^19
    if (!fits) begin
      return value[SUM - 1] ? entry_t'(1 << (W - 1)) : entry_t'((1 << (W - 1)) - 1);
    end
    if (!round_up) begin
      return quotient;
    end
    return (quotient == entry_t'((1 << (W - 1)) - 1)) ? quotient : quotient + entry_t'(1);
  endfunction

  // The leading one of the largest positive value of a set is that of the
  // OR of its positive values, so they are merged instead of compared
  function automatic logic [SUM - 2:0] merge(input logic [SUM - 1:0] value);
    return value[SUM - 1] ? '0 : value[SUM - 2:0];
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
  control_t [1:0]          first_control;
  logic [1:0][5:0]         first_top;
  logic [1:0]              first_void;
  logic [FIRST - 1:0][SUM - 1:0] first_diagonal_held;
  logic [1:0][W - 1:0]     pivot_held;

  for (genvar h = 0; h < 2; h++) begin : g_first_control
    control_t control;
    logic     zero;

    lane_scale_control find (
      .merged (merge(first_sum[3 * h]) | merge(first_sum[3 * h + 1]) | merge(first_sum[3 * h + 2])),
      .top    (control.top),
      .window (control.window),
      .above  (control.above),
      .guard  (control.guard),
      .sticky (control.sticky),
      .zero   (zero)
    );

    always_ff @(posedge clk) begin
      if (stage[13]) begin
        first_control[h] <= control;
        first_void[h] <= !positive(h ? a[0] : a[3]) || zero;
      end
    end

    assign first_top[h] = first_control[h].top;
  end

  always_ff @(posedge clk) begin
    if (stage[13]) begin
      first_diagonal_held <= first_sum;
      pivot_held <= {a[0], a[3]};
    end
  end

  // The control in use, half 0's from stage 15 and half 1's from stage 16,
  // held in three kept copies of three scaled values each
  control_t first_active [3];

  for (genvar c = 0; c < 3; c++) begin : g_first_active
    control_t copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (stage[14]) begin
        copy <= first_control[0];
      end else if (stage[15]) begin
        copy <= first_control[1];
      end
    end

    assign first_active[c] = copy;
  end

  // X' of half 0: diagonals 0, 1, 2 and entries 01, 02, 12. X' of half 1:
  // diagonals 1, 2, 3 and entries 12, 13, 23. Half 0 is written in stage
  // 15 and holds 16 to 19, half 1 in stage 16 and holds 17 to 20.
  logic [1:0][2:0][W - 1:0] scaled_diagonal;
  logic [1:0][2:0][W - 1:0] scaled_re;
  logic [1:0][2:0][W - 1:0] scaled_im;

  for (genvar i = 0; i < 3; i++) begin : g_first_scale
    always_ff @(posedge clk) begin
      if (stage[15]) begin
        scaled_diagonal[0][i] <= scale(first_diagonal_held[i], first_active[i]);
        scaled_re[0][i] <= scale(first_sum[2 * i], first_active[i]);
        scaled_im[0][i] <= scale(first_sum[2 * i + 1], first_active[i]);
      end
      if (stage[16]) begin
        scaled_diagonal[1][i] <= scale(first_diagonal_held[3 + i], first_active[i]);
        scaled_re[1][i] <= scale(first_sum[2 * i], first_active[i]);
        scaled_im[1][i] <= scale(first_sum[2 * i + 1], first_active[i]);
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
  // 1), entries in stage 20 and 22. The control is held in two kept copies,
  // one for the diagonals and one for the entries.
  control_t                second_control;
  logic                    second_zero;
  control_t                second_active [2];
  logic [1:0]              half_void;
  logic [1:0][SUM - 1:0]   second_diagonal_held;
  logic [5:0]              first_top_held;

  lane_scale_control second_find (
    .merged (merge(second_sum[0]) | merge(second_sum[1])),
    .top    (second_control.top),
    .window (second_control.window),
    .above  (second_control.above),
    .guard  (second_control.guard),
    .sticky (second_control.sticky),
    .zero   (second_zero)
  );

  for (genvar c = 0; c < 2; c++) begin : g_second_active
    control_t copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (stage[19] || stage[21]) begin
        copy <= second_control;
      end
    end

    assign second_active[c] = copy;
  end

  logic [5:0] second_top;

  always_ff @(posedge clk) begin
    if (stage[19] || stage[21]) begin
      second_diagonal_held <= second_sum;
      second_top <= second_control.top;
    end
    if (stage[19]) begin
      half_void[0] <= pivot_void[0] || second_zero;
    end
    if (stage[21]) begin
      half_void[1] <= pivot_void[1] || second_zero;
      first_top_held <= first_top_late[1];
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
        pair_diagonal_q[h][0] <= scale(second_diagonal_held[0], second_active[0]);
        pair_diagonal_q[h][1] <= scale(second_diagonal_held[1], second_active[0]);
        pair_re[h] <= scale(second_sum[0], second_active[1]);
        pair_im[h] <= scale(second_sum[1], second_active[1]);
        exponent[h] <= 7'(h ? first_top_held : first_top_late[0]) + 7'(second_top);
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
