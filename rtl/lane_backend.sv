// ============================================================================
// lane_backend.sv        Reciprocal, SINR and mutual information per layer
// ============================================================================

module lane_backend (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [27:8]           stage,
  input  logic [6:0]            hypothesis,
  input  logic [1:0]            rank,
  input  logic [27:0]           loading,
  input  logic [4:0]            exponent,
  input  logic [30:0]           minor,
  input  logic [30:0]           determinant,
  input  logic [15:0]           corner,
  input  logic [2:0][15:0]      column_re,
  input  logic [2:0][15:0]      column_im,
  output logic                  busy,
  output logic                  mi_valid,
  output logic [6:0]            mi_hyp,
  output logic [7:0]            mi_value,
  output logic                  mi_last
);

  localparam int DEPTH = 16;

  // ==========================================================================
  // Enable copies
  // ==========================================================================

  // The wide enables are registered here from the stage before, so the
  // lane's stage flops keep their fan-out low. Each copy is kept, because
  // synthesis would otherwise merge it with the other copies of its stage.
  logic capture_load [2];
  logic offset_load;
  logic held_load;
  logic determinant_load [2];

  for (genvar n = 0; n < 2; n++) begin : g_capture_load
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= stage[8];
    end

    assign capture_load[n] = copy;
  end

  for (genvar n = 0; n < 2; n++) begin : g_determinant_load
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= stage[24];
    end

    assign determinant_load[n] = copy;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    offset_load <= stage[10];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    held_load <= stage[14];
  end

  function automatic logic [4:0] leading_one(input logic [30:0] value);
    logic [4:0] top;
    top = '0;
    for (int i = 0; i < 31; i++) begin
      if (value[i]) begin
        top = 5'(i);
      end
    end
    return top;
  endfunction

  // Mantissa in 32768 .. 65536; 65536 means a carry into the exponent
  // top_high and top_low are equal copies, one for each half of the shift
  function automatic logic [16:0] mantissa(input logic [30:0] value, input logic [4:0] top_high,
                                           input logic [4:0] top_low);
    logic [30:0] aligned_high;
    logic [30:0] aligned_low;
    logic        guard;
    logic        sticky;
    aligned_high = value << (5'd30 - top_high);
    aligned_low = value << (5'd30 - top_low);
    guard = aligned_low[14];
    sticky = |aligned_low[13:0];
    return 17'(aligned_high[30:15]) + 17'(guard && (sticky || aligned_high[15]));
  endfunction

  // ==========================================================================
  // Mantissa and exponent of L
  // ==========================================================================

  logic [27:0]       loading_value;
  logic [4:0]        loading_top [2];
  logic [4:0]        loading_exponent;
  logic              loading_zero;
  logic [15:0]       loading_mantissa [3];
  logic signed [7:0] loading_offset [2];
  logic              loading_saturate [2];

  always_ff @(posedge clk) begin
    if (capture_load[0]) begin
      loading_value <= loading;
    end
    if (capture_load[1]) begin
      loading_exponent <= exponent;
      loading_zero <= (loading == 28'd0);
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_loading_top
    logic [4:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (capture_load[1]) begin
        copy <= leading_one(31'(loading));
      end
    end

    assign loading_top[n] = copy;
  end

  // offset = e - eL. Hypothesis values are copied forward every four stages
  // because the next issue overwrites the earlier register.
  always_ff @(posedge clk) begin
    if (offset_load) begin
      logic [16:0] rounded;
      rounded = mantissa(31'(loading_value), loading_top[0], loading_top[1]);
      loading_mantissa[0] <= rounded[16] ? 16'h8000 : rounded[15:0];
      loading_offset[0] <= 8'(loading_exponent) - 8'(loading_top[0]) - 8'(rounded[16]);
      loading_saturate[0] <= loading_zero;
    end
    if (held_load) begin
      loading_mantissa[1] <= loading_mantissa[0];
      loading_offset[1] <= loading_offset[0];
      loading_saturate[1] <= loading_saturate[0];
    end
    if (stage[17]) begin
      loading_mantissa[2] <= loading_mantissa[1];
    end
  end

  // ==========================================================================
  // Layer pipeline control
  // ==========================================================================

  // Stages 16 to 19 enter layers 0 to 3; a layer at or above the rank runs
  // through without being emitted
  logic           enter;
  logic [1:0]     enter_layer;
  logic [6:0]     held_hypothesis;
  logic [1:0]     held_rank;
  logic [DEPTH:1] valid;
  logic [DEPTH:1] emit;
  logic [DEPTH:1] last;

  assign enter = |stage[19:16];

  always_comb begin
    enter_layer = 2'd0;
    if (stage[17]) begin
      enter_layer = 2'd1;
    end else if (stage[18]) begin
      enter_layer = 2'd2;
    end else if (stage[19]) begin
      enter_layer = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (held_load) begin
      held_hypothesis <= hypothesis;
      held_rank <= rank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      emit <= '0;
      last <= '0;
    end else begin
      valid <= {valid[DEPTH - 1:1], enter};
      emit <= {emit[DEPTH - 1:1], enter && (enter_layer <= held_rank)};
      last <= {last[DEPTH - 1:1], enter && (enter_layer == held_rank)};
    end
  end

  // ==========================================================================
  // Mantissa of C_k
  // ==========================================================================

  logic [30:0] minor_value;
  logic [4:0]  minor_top [2];
  logic [16:0] minor_rounded;
  logic [15:0] minor_mantissa;

  always_ff @(posedge clk) begin
    minor_value <= minor;
  end

  for (genvar n = 0; n < 2; n++) begin : g_top
    logic [4:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= leading_one(minor);
    end

    assign minor_top[n] = copy;
  end


  assign minor_rounded = mantissa(minor_value, minor_top[0], minor_top[1]);

  always_ff @(posedge clk) begin
    minor_mantissa <= minor_rounded[16] ? 16'h8000 : minor_rounded[15:0];
  end

  // ==========================================================================
  // Rounding estimate W of D
  // ==========================================================================

  // W = S + 3 (sum of C_k over the used layers), where S = a[3] plus the
  // magnitudes of the parts of b[0][3], b[1][3] and b[2][3] (section 3.8).
  // The normalized matrix holds from stage 10 to 13; S is copied forward at
  // stage 15 for the sum over the minors in stages 17 to 20.
  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-$signed(value)) : value;
  endfunction

  logic [17:0] corner_part [3];
  logic [18:0] corner_sum [2];
  logic [35:0] estimate_total;
  logic [35:0] estimate;
  logic        minor_zero_total;
  logic        minor_zero;
  logic [35:0] minor_triple;

  assign minor_triple = {4'd0, minor_value, 1'b0} + 36'(minor_value);

  always_ff @(posedge clk) begin
    if (stage[10]) begin
      corner_part[0] <= 18'(corner) + 18'(magnitude(column_re[0])) + 18'(magnitude(column_im[0]));
      corner_part[1] <= 18'(magnitude(column_re[1])) + 18'(magnitude(column_im[1]));
      corner_part[2] <= 18'(magnitude(column_re[2])) + 18'(magnitude(column_im[2]));
    end
    if (stage[11]) begin
      corner_sum[0] <= 19'(corner_part[0]) + 19'(corner_part[1]) + 19'(corner_part[2]);
    end
    if (stage[15]) begin
      corner_sum[1] <= corner_sum[0];
    end
  end

  // Layer k's minor is in minor_value at stage 17 + k; emit[1] marks the used
  // layers. A used minor of 0 was clamped from a negative value, so the
  // rounded matrix is not positive definite and the hypothesis gets MI 0.
  // The totals hold at stage 21 only, and are copied there.
  always_ff @(posedge clk) begin
    if (stage[17]) begin
      estimate_total <= 36'(corner_sum[1]) + (emit[1] ? minor_triple : 36'd0);
      minor_zero_total <= emit[1] && (minor_value == 31'd0);
    end else if (|stage[20:18]) begin
      estimate_total <= estimate_total + (emit[1] ? minor_triple : 36'd0);
      minor_zero_total <= minor_zero_total || (emit[1] && (minor_value == 31'd0));
    end
    if (stage[21]) begin
      estimate <= estimate_total;
      minor_zero <= minor_zero_total;
    end
  end

  // ==========================================================================
  // D as used, its mantissa and exponent
  // ==========================================================================

  // Where W > (D - 1) 2^15, D is replaced by D' = D - 1/2 - ceil(W / 2^14) / 4,
  // taken in quarter LSB: 4 D' = 4 D - 2 - ceil(W / 2^14). Otherwise 4 D is
  // used. A D' of 0 or less, or a used minor of 0, gives MI 0 on every layer
  // of the hypothesis.
  // D is on its input in stage 25, which forms both; stage 26 selects and
  // finds the leading one, and stage 27 rounds the mantissa, held for the
  // layers at stages 28 to 31.
  logic [30:0]        determinant_value;
  logic               determinant_replace;
  logic               determinant_void;
  logic signed [25:0] determinant_reduced;
  logic [32:0]        determinant_used;
  logic [5:0]         determinant_top [2];
  logic               determinant_zero;
  logic [15:0]        determinant_mantissa;
  logic [5:0]         determinant_exponent;
  logic               determinant_clear;

  // The leading one of a 33-bit value
  function automatic logic [5:0] leading_one_wide(input logic [32:0] value);
    logic [5:0] top;
    top = '0;
    for (int i = 0; i < 33; i++) begin
      if (value[i]) begin
        top = 6'(i);
      end
    end
    return top;
  endfunction

  always_ff @(posedge clk) begin
    if (determinant_load[0]) begin
      determinant_value <= determinant;
    end
    // D arrives in the stage after stage 24, when the load copies are high
    if (determinant_load[1]) begin
      logic [21:0] high_part;
      logic [21:0] quarter_part;
      high_part = 22'(estimate[35:15]) + 22'(|estimate[14:0]);
      quarter_part = 22'(estimate[35:14]) + 22'(|estimate[13:0]);
      // W > (D - 1) 2^15 exactly when floor(W / 2^15) + (W mod 2^15 != 0) >= D
      determinant_replace <= (determinant[30:22] == '0) && (22'(determinant[21:0]) <= high_part);
      determinant_void <= minor_zero;
      determinant_reduced <= $signed({2'b00, determinant[21:0], 2'b00}) - 26'sd2 - $signed({4'b0000, quarter_part});
    end
    if (stage[26]) begin
      logic [32:0] used;
      used = determinant_replace ? 33'(unsigned'(determinant_reduced)) : {determinant_value, 2'b00};
      determinant_zero <= determinant_void || (determinant_replace && (determinant_reduced <= 26'sd0));
      determinant_used <= used;
      determinant_top[0] <= leading_one_wide(used);
      determinant_top[1] <= leading_one_wide(used);
    end
    if (stage[27]) begin
      logic [32:0] aligned_high;
      logic [32:0] aligned_low;
      logic [16:0] rounded;
      aligned_high = determinant_used << (6'd32 - determinant_top[0]);
      aligned_low = determinant_used << (6'd32 - determinant_top[1]);
      rounded = 17'(aligned_high[32:17]) + 17'(aligned_low[16] && ((|aligned_low[15:0]) || aligned_high[17]));
      determinant_mantissa <= rounded[16] ? 16'h8000 : rounded[15:0];
      determinant_exponent <= determinant_top[0] + 6'(rounded[16]);
      determinant_clear <= determinant_zero;
    end
  end

  // ==========================================================================
  // q = mL mC and its mantissa
  // ==========================================================================

  logic [19:0] q_part [4];
  logic [31:0] q;
  logic [31:0] q_aligned;
  logic [16:0] q_rounded;
  logic [15:0] q_mantissa;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      q_part[i] <= loading_mantissa[2] * minor_mantissa[4 * i +: 4];
    end
    q <= 32'(q_part[0]) + (32'(q_part[1]) << 4) + (32'(q_part[2]) << 8) + (32'(q_part[3]) << 12);
  end

  // q lies in 2^30 .. 2^32 - 1
  assign q_aligned = q[31] ? q : {q[30:0], 1'b0};
  assign q_rounded = 17'(q_aligned[31:16])
                   + 17'(q_aligned[15] && ((|q_aligned[14:0]) || q_aligned[16]));

  always_ff @(posedge clk) begin
    q_mantissa <= q_rounded[16] ? 16'h8000 : q_rounded[15:0];
  end

  // ==========================================================================
  // Reciprocal: seed and one Newton step
  // ==========================================================================

  logic [15:0] seed_value;
  logic [15:0] r0 [6:9];
  logic [15:0] q_held;

  seed_table seed_rom (
    .address (q_mantissa[14:9]),
    .value   (seed_value)
  );

  always_ff @(posedge clk) begin
    r0[6] <= seed_value;
    q_held <= q_mantissa;
    for (int i = 7; i <= 9; i++) begin
      r0[i] <= r0[i - 1];
    end
  end

  logic [19:0] s_part [4];
  logic [31:0] s;
  logic [32:0] complement;
  logic [17:0] newton_factor;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      s_part[i] <= q_held * r0[6][4 * i +: 4];
    end
    s <= 32'(s_part[0]) + (32'(s_part[1]) << 4) + (32'(s_part[2]) << 8) + (32'(s_part[3]) << 12);
  end

  // 131072 - rne(s, 15) equals rne(2^32 - s, 15) because ties go to even both ways
  assign complement = 33'h1_0000_0000 - 33'(s);

  always_ff @(posedge clk) begin
    newton_factor <= 18'((complement + 33'd16383 + 33'(complement[15])) >> 15);
  end

  logic [21:0] r1_part [4];
  logic [33:0] r1_sum;
  logic [17:0] r1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      r1_part[i] <= newton_factor * r0[9][4 * i +: 4];
    end
    r1_sum <= 34'(r1_part[0]) + (34'(r1_part[1]) << 4) + (34'(r1_part[2]) << 8) + (34'(r1_part[3]) << 12);
    r1 <= 18'((r1_sum + 34'd32767 + 34'(r1_sum[16])) >> 16);
  end

  // ==========================================================================
  // P = mD r1, leading one and fraction
  // ==========================================================================

  logic [21:0] p_part [4];
  logic [33:0] p;
  logic [2:0]  p_top;
  logic [33:0] p_aligned;
  logic [7:0]  fraction;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      p_part[i] <= r1 * determinant_mantissa[4 * i +: 4];
    end
    p <= 34'(p_part[0]) + (34'(p_part[1]) << 4) + (34'(p_part[2]) << 8) + (34'(p_part[3]) << 12);
  end

  // P lies in 2^29 .. 2^33
  always_comb begin
    p_top = 3'd0;
    for (int i = 1; i < 5; i++) begin
      if (p[29 + i]) begin
        p_top = 3'(i);
      end
    end
  end

  assign p_aligned = p << (3'd4 - p_top);

  always_ff @(posedge clk) begin
    fraction <= p_aligned[32:25];
  end

  // ==========================================================================
  // Exponent sum and flags per layer
  // ==========================================================================

  // Layer data stages are not gated; valid, emit and last qualify them
  logic signed [7:0] exponent_step [DEPTH:2];
  logic signed [7:0] layer_exponent [DEPTH:1];
  logic              layer_saturate [DEPTH:1];
  logic              layer_clear [DEPTH:13];
  logic [6:0]        layer_hypothesis [DEPTH:1];

  always_comb begin
    for (int i = 2; i <= DEPTH; i++) begin
      exponent_step[i] = 8'sd0;
    end
    exponent_step[2] = -8'(minor_top[0]) - 8'(minor_rounded[16]);
    exponent_step[5] = -8'sd30 - 8'(q[31]) - 8'(q_rounded[16]);
    exponent_step[13] = 8'(determinant_exponent);
    // 4 D' carries two fraction bits, so 29 - 2
    exponent_step[15] = 8'sd27 + 8'(p_top);
  end

  always_ff @(posedge clk) begin
    layer_exponent[1] <= loading_offset[1];
    layer_saturate[1] <= loading_saturate[1];
    layer_hypothesis[1] <= held_hypothesis;
    for (int i = 2; i <= DEPTH; i++) begin
      layer_exponent[i] <= layer_exponent[i - 1] + exponent_step[i];
      layer_saturate[i] <= layer_saturate[i - 1];
      layer_hypothesis[i] <= layer_hypothesis[i - 1];
    end
    layer_clear[13] <= determinant_clear;
    for (int i = 14; i <= DEPTH; i++) begin
      layer_clear[i] <= layer_clear[i - 1];
    end
  end

  // ==========================================================================
  // Mutual information
  // ==========================================================================

  logic [9:0]         log_value;
  logic signed [17:0] layer_total;

  log2_table log_rom (
    .address (fraction),
    .value   (log_value)
  );

  always_ff @(posedge clk) begin
    layer_total <= (18'(layer_exponent[15]) <<< 10) + 18'(log_value);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mi_valid <= 1'b0;
    end else begin
      mi_valid <= valid[DEPTH] && emit[DEPTH];
    end
  end

  always_ff @(posedge clk) begin
    if (valid[DEPTH]) begin
      logic signed [17:0] rounded;
      rounded = (layer_total + 18'sd15 + $signed({17'd0, layer_total[5]})) >>> 5;
      if (layer_clear[DEPTH]) begin
        mi_value <= 8'd0;
      end else if (layer_saturate[DEPTH]) begin
        mi_value <= 8'd255;
      end else if (rounded < 18'sd0) begin
        mi_value <= 8'd0;
      end else if (rounded > 18'sd255) begin
        mi_value <= 8'd255;
      end else begin
        mi_value <= rounded[7:0];
      end
      mi_hyp <= layer_hypothesis[DEPTH];
      mi_last <= last[DEPTH];
    end
  end

  assign busy = |valid;

endmodule
