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
  logic              loading_floored;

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
  // A loading under 2 LSB after scaling is taken as exactly 2 LSB, which
  // the normalizer has put on the diagonals: mantissa 32768, offset 13.
  assign loading_floored = loading_zero || (6'(loading_top[0]) + 6'd14 <= 6'(loading_exponent));

  always_ff @(posedge clk) begin
    if (offset_load) begin
      logic [16:0] rounded;
      rounded = mantissa(31'(loading_value), loading_top[0], loading_top[1]);
      if (loading_floored) begin
        loading_mantissa[0] <= 16'h8000;
        loading_offset[0] <= 8'sd13;
      end else begin
        loading_mantissa[0] <= rounded[16] ? 16'h8000 : rounded[15:0];
        loading_offset[0] <= 8'(loading_exponent) - 8'(loading_top[0]) - 8'(rounded[16]);
      end
    end
    if (held_load) begin
      loading_mantissa[1] <= loading_mantissa[0];
      loading_offset[1] <= loading_offset[0];
    end
    if (stage[17]) begin
      loading_mantissa[2] <= loading_mantissa[1];
    end
  end

  // ==========================================================================
  // Mantissa and exponent of D
  // ==========================================================================

  logic [30:0]       determinant_value;
  logic [4:0]        determinant_top [2];
  logic              determinant_small;
  logic [15:0]       determinant_mantissa [2];
  logic [5:0]        determinant_exponent [2];
  logic              determinant_clear [2];

  always_ff @(posedge clk) begin
    if (determinant_load[0]) begin
      determinant_value <= determinant;
    end
    // Under 64, D is mostly the rounding of its own terms, so the layers
    // of such a hypothesis get MI 0 rather than a ratio of rounding errors
    if (determinant_load[1]) begin
      determinant_small <= (determinant[30:6] == '0);
    end
    if (stage[26]) begin
      logic [16:0] rounded;
      rounded = mantissa(determinant_value, determinant_top[0], determinant_top[1]);
      determinant_mantissa[0] <= rounded[16] ? 16'h8000 : rounded[15:0];
      determinant_exponent[0] <= 6'(determinant_top[0]) + 6'(rounded[16]);
      determinant_clear[0] <= determinant_small;
    end
    if (stage[27]) begin
      determinant_mantissa[1] <= determinant_mantissa[0];
      determinant_exponent[1] <= determinant_exponent[0];
      determinant_clear[1] <= determinant_clear[0];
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

  for (genvar n = 0; n < 2; n++) begin : g_determinant_top
    logic [4:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (determinant_load[1]) begin
        copy <= leading_one(determinant);
      end
    end

    assign determinant_top[n] = copy;
  end

  assign minor_rounded = mantissa(minor_value, minor_top[0], minor_top[1]);

  always_ff @(posedge clk) begin
    minor_mantissa <= minor_rounded[16] ? 16'h8000 : minor_rounded[15:0];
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
      p_part[i] <= r1 * determinant_mantissa[1][4 * i +: 4];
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
    exponent_step[13] = 8'(determinant_exponent[1]);
    exponent_step[15] = 8'sd29 + 8'(p_top);
  end

  always_ff @(posedge clk) begin
    layer_exponent[1] <= loading_offset[1];
    layer_saturate[1] <= (minor == 31'd0);
    layer_hypothesis[1] <= held_hypothesis;
    for (int i = 2; i <= DEPTH; i++) begin
      layer_exponent[i] <= layer_exponent[i - 1] + exponent_step[i];
      layer_saturate[i] <= layer_saturate[i - 1];
      layer_hypothesis[i] <= layer_hypothesis[i - 1];
    end
    layer_clear[13] <= determinant_clear[1];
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
