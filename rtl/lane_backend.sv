// ============================================================================
// lane_backend.sv        Reciprocal, SINR and mutual information per layer
// ============================================================================

module lane_backend (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [34:8]           stage,
  input  logic [6:0]            hypothesis,
  input  logic [1:0]            rank,
  input  logic [27:0]           loading,
  input  logic [4:0]            exponent,
  input  logic [3:0][19:0]      pair_diagonal,
  input  logic [41:0]           pivot_product,
  input  logic [41:0]           determinant,
  input  logic [1:0][6:0]       half_exponent,
  input  logic [1:0]            void_half,
  output logic                  busy,
  output logic                  mi_valid,
  output logic [6:0]            mi_hyp,
  output logic [7:0]            mi_value,
  output logic                  mi_last
);

  localparam int DEPTH = 16;

  // Layer k enters in stage 23 + k and takes C_k from the pair diagonals:
  // layer 0 X''[1][1], layer 1 X''[0][0], layer 2 X''[3][3] and layer 3
  // X''[2][2]. Layers 0 and 1 take the values of half 0, layers 2 and 3
  // those of half 1.

  // ==========================================================================
  // Enable copies
  // ==========================================================================

  // The wide enables are registered here from the stage before, so the
  // lane's stage flops keep their fan-out low. Each copy is kept, because
  // synthesis would otherwise merge it with the other copies of its stage.
  logic capture_load [2];
  logic offset_load;
  logic held_load;

  for (genvar n = 0; n < 2; n++) begin : g_capture_load
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= stage[8];
    end

    assign capture_load[n] = copy;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    offset_load <= stage[10];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    held_load <= stage[14];
  end

  function automatic logic [5:0] leading_one(input logic [40:0] value);
    logic [5:0] top;
    top = '0;
    for (int i = 0; i < 41; i++) begin
      if (value[i]) begin
        top = 6'(i);
      end
    end
    return top;
  endfunction

  // Mantissa in 32768 .. 65536; 65536 means a carry into the exponent
  // top_high and top_low are equal copies, one for each half of the shift
  function automatic logic [16:0] mantissa(input logic [40:0] value, input logic [5:0] top_high,
                                           input logic [5:0] top_low);
    logic [40:0] aligned_high;
    logic [40:0] aligned_low;
    logic        guard;
    logic        sticky;
    aligned_high = value << (6'd40 - top_high);
    aligned_low = value << (6'd40 - top_low);
    guard = aligned_low[24];
    sticky = |aligned_low[23:0];
    return 17'(aligned_high[40:25]) + 17'(guard && (sticky || aligned_high[25]));
  endfunction

  // ==========================================================================
  // Mantissa and exponent of L
  // ==========================================================================

  logic [27:0]       loading_value;
  logic [5:0]        loading_top [2];
  logic [4:0]        loading_exponent;
  logic              loading_zero;
  logic [15:0]       loading_mantissa [3];
  logic signed [7:0] loading_offset [4];
  logic              loading_saturate [4];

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
    logic [5:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (capture_load[1]) begin
        copy <= leading_one(41'(loading));
      end
    end

    assign loading_top[n] = copy;
  end

  // offset = e - eL - 25. Hypothesis values are copied forward every four
  // stages because the next issue overwrites the earlier register.
  always_ff @(posedge clk) begin
    if (offset_load) begin
      logic [16:0] rounded;
      rounded = mantissa(41'(loading_value), loading_top[0], loading_top[1]);
      loading_mantissa[0] <= rounded[16] ? 16'h8000 : rounded[15:0];
      loading_offset[0] <= 8'(loading_exponent) - 8'(loading_top[0]) - 8'(rounded[16]) - 8'sd25;
      loading_saturate[0] <= loading_zero;
    end
    if (held_load) begin
      loading_mantissa[1] <= loading_mantissa[0];
      loading_offset[1] <= loading_offset[0];
      loading_saturate[1] <= loading_saturate[0];
    end
    if (stage[19]) begin
      loading_mantissa[2] <= loading_mantissa[1];
      loading_offset[2] <= loading_offset[1];
      loading_saturate[2] <= loading_saturate[1];
    end
    if (stage[22]) begin
      loading_offset[3] <= loading_offset[2];
      loading_saturate[3] <= loading_saturate[2];
    end
  end

  // ==========================================================================
  // z = mL mPi of each half
  // ==========================================================================

  // Pi is on its input in stage 19 for half 0 and 20 for half 1. Each
  // step below takes one cycle, half 1 one cycle behind half 0, so mz of
  // half 0 is written in stage 23 and that of half 1 in stage 24.
  logic [40:0]       pivot_value;
  logic [5:0]        pivot_top [2];
  logic [15:0]       pivot_mantissa;
  logic [6:0]        pivot_exponent;
  logic [19:0]       z_part [4];
  logic [6:0]        z_exponent [2];
  logic [31:0]       z;
  logic [6:0]        z_pivot_exponent;
  logic [31:0]       z_aligned;
  logic [16:0]       z_rounded;
  logic [1:0][15:0]  z_mantissa;
  logic [1:0][7:0]   half_step;

  always_ff @(posedge clk) begin
    pivot_value <= pivot_product[40:0];
    for (int n = 0; n < 2; n++) begin
      pivot_top[n] <= leading_one(pivot_product[40:0]);
    end
  end

  always_ff @(posedge clk) begin
    logic [16:0] rounded;
    rounded = mantissa(pivot_value, pivot_top[0], pivot_top[1]);
    pivot_mantissa <= rounded[16] ? 16'h8000 : rounded[15:0];
    pivot_exponent <= 7'(pivot_top[0]) + 7'(rounded[16]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      z_part[i] <= loading_mantissa[2] * pivot_mantissa[4 * i +: 4];
    end
    z_exponent[0] <= pivot_exponent;
    z <= 32'(z_part[0]) + (32'(z_part[1]) << 4) + (32'(z_part[2]) << 8) + (32'(z_part[3]) << 12);
    z_pivot_exponent <= z_exponent[0];
  end

  // z lies in 2^30 .. 2^32 - 1
  assign z_aligned = z[31] ? z : {z[30:0], 1'b0};
  assign z_rounded = 17'(z_aligned[31:16]) + 17'(z_aligned[15] && ((|z_aligned[14:0]) || z_aligned[16]));

  // step = -(ez + ePi), added to the layer's exponent two stages after it
  // enters
  for (genvar h = 0; h < 2; h++) begin : g_half_z
    always_ff @(posedge clk) begin
      if (stage[23 + h]) begin
        z_mantissa[h] <= z_rounded[16] ? 16'h8000 : z_rounded[15:0];
        half_step[h] <= -8'sd30 - 8'(z[31]) - 8'(z_rounded[16]) - 8'(z_pivot_exponent);
      end
    end
  end

  // ==========================================================================
  // det of each half, its mantissa and exponent
  // ==========================================================================

  // det is on its input in stage 27 (half 0) and 29 (half 1), rounded in
  // the next stage and copied forward for the layers, half 0 at stages 35
  // and 36, half 1 at 37 and 38
  logic [41:0]      determinant_value;
  logic [5:0]       determinant_top [2];
  logic [1:0][15:0] determinant_mantissa [2];
  logic [1:0][6:0]  determinant_exponent [2];
  logic [1:0]       determinant_clear [2];

  always_ff @(posedge clk) begin
    determinant_value <= determinant;
    for (int n = 0; n < 2; n++) begin
      determinant_top[n] <= leading_one(determinant[40:0]);
    end
  end

  logic [16:0] determinant_rounded;

  assign determinant_rounded = mantissa(determinant_value[40:0], determinant_top[0], determinant_top[1]);

  // Each half's registers are written with constant indices, so that every
  // register keeps one name from the RTL to the netlist
  for (genvar h = 0; h < 2; h++) begin : g_half_determinant
    always_ff @(posedge clk) begin
      if (stage[28 + 2 * h]) begin
        determinant_mantissa[0][h] <= determinant_rounded[16] ? 16'h8000 : determinant_rounded[15:0];
        determinant_exponent[0][h] <= 7'(determinant_top[0]) + 7'(determinant_rounded[16]);
        determinant_clear[0][h] <= determinant_value[41] || (determinant_value == '0);
      end
      if (stage[32 + 2 * h]) begin
        determinant_mantissa[1][h] <= determinant_mantissa[0][h];
        determinant_exponent[1][h] <= determinant_exponent[0][h];
        determinant_clear[1][h] <= determinant_clear[0][h];
      end
    end
  end

  // ==========================================================================
  // Layer pipeline control
  // ==========================================================================

  // Stages 23 to 26 enter layers 0 to 3; a layer at or above the rank runs
  // through without being emitted
  logic           enter;
  logic [1:0]     enter_layer;
  logic [6:0]     held_hypothesis;
  logic [1:0]     held_rank;
  logic [DEPTH:1] valid;
  logic [DEPTH:1] emit;
  logic [DEPTH:1] last;
  logic [DEPTH:1] layer_half;

  assign enter = |stage[26:23];

  always_comb begin
    enter_layer = 2'd0;
    if (stage[24]) begin
      enter_layer = 2'd1;
    end else if (stage[25]) begin
      enter_layer = 2'd2;
    end else if (stage[26]) begin
      enter_layer = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[22]) begin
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

  always_ff @(posedge clk) begin
    layer_half <= {layer_half[DEPTH - 1:1], enter_layer[1]};
  end

  // ==========================================================================
  // Mantissa of C_k
  // ==========================================================================

  logic [19:0] partner;
  logic [18:0] minor_value;
  logic [4:0]  minor_top [2];
  logic [16:0] minor_rounded;
  logic [15:0] minor_mantissa;
  logic        minor_clear;

  always_comb begin
    partner = pair_diagonal[1];
    if (stage[24]) begin
      partner = pair_diagonal[0];
    end else if (stage[25]) begin
      partner = pair_diagonal[3];
    end else if (stage[26]) begin
      partner = pair_diagonal[2];
    end
  end

  function automatic logic [4:0] leading_one_19(input logic [18:0] value);
    logic [4:0] top;
    top = '0;
    for (int i = 0; i < 19; i++) begin
      if (value[i]) begin
        top = 5'(i);
      end
    end
    return top;
  endfunction

  always_ff @(posedge clk) begin
    minor_value <= partner[18:0];
    minor_clear <= void_half[enter_layer[1]];
  end

  for (genvar n = 0; n < 2; n++) begin : g_top
    logic [4:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= leading_one_19(partner[18:0]);
    end

    assign minor_top[n] = copy;
  end

  // C_k lies below 2^19, so its mantissa is a left shift with at most three
  // bits rounded off
  logic [18:0] minor_aligned_high;
  logic [18:0] minor_aligned_low;

  assign minor_aligned_high = minor_value << (5'd18 - minor_top[0]);
  assign minor_aligned_low = minor_value << (5'd18 - minor_top[1]);
  assign minor_rounded = 17'(minor_aligned_high[18:3])
                       + 17'(minor_aligned_low[2] && ((|minor_aligned_low[1:0]) || minor_aligned_high[3]));

  always_ff @(posedge clk) begin
    minor_mantissa <= minor_rounded[16] ? 16'h8000 : minor_rounded[15:0];
  end

  // The half's values for the layer, selected a cycle ahead of their use
  logic [15:0]       layer_z;
  logic signed [7:0] layer_step;

  always_ff @(posedge clk) begin
    layer_z <= layer_half[1] ? z_mantissa[1] : z_mantissa[0];
    layer_step <= layer_half[1] ? half_step[1] : half_step[0];
  end

  // ==========================================================================
  // q = mz mC and its mantissa
  // ==========================================================================

  logic [19:0] q_part [4];
  logic [31:0] q;
  logic [31:0] q_aligned;
  logic [16:0] q_rounded;
  logic [15:0] q_mantissa;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      q_part[i] <= layer_z * minor_mantissa[4 * i +: 4];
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
  logic [15:0] layer_determinant;
  logic [6:0]  layer_determinant_exponent;
  logic        layer_determinant_clear;

  always_ff @(posedge clk) begin
    layer_determinant <= layer_half[11] ? determinant_mantissa[1][1] : determinant_mantissa[1][0];
    layer_determinant_exponent <= layer_half[11] ? determinant_exponent[1][1] : determinant_exponent[1][0];
    layer_determinant_clear <= layer_half[11] ? determinant_clear[1][1] : determinant_clear[1][0];
  end
  logic [33:0] p;
  logic [2:0]  p_top;
  logic [33:0] p_aligned;
  logic [7:0]  fraction;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      p_part[i] <= r1 * layer_determinant[4 * i +: 4];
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
  logic signed [9:0] exponent_step [DEPTH:2];
  logic signed [9:0] layer_exponent [DEPTH:1];
  logic              layer_saturate [DEPTH:1];
  logic              layer_clear [DEPTH:2];
  logic [6:0]        layer_hypothesis [DEPTH:1];

  always_comb begin
    for (int i = 2; i <= DEPTH; i++) begin
      exponent_step[i] = 10'sd0;
    end
    exponent_step[2] = -10'(minor_top[0]) - 10'(minor_rounded[16]);
    exponent_step[3] = 10'(layer_step);
    exponent_step[5] = -10'sd30 - 10'(q[31]) - 10'(q_rounded[16]);
    exponent_step[13] = 10'(layer_determinant_exponent);
    exponent_step[15] = 10'sd29 + 10'(p_top);
  end

  always_ff @(posedge clk) begin
    layer_exponent[1] <= 10'(loading_offset[3]) + 10'(half_exponent[enter_layer[1]]);
    layer_saturate[1] <= loading_saturate[3];
    layer_hypothesis[1] <= held_hypothesis;
    for (int i = 2; i <= DEPTH; i++) begin
      layer_exponent[i] <= layer_exponent[i - 1] + exponent_step[i];
      layer_saturate[i] <= layer_saturate[i - 1];
      layer_hypothesis[i] <= layer_hypothesis[i - 1];
    end
    layer_clear[2] <= minor_clear;
    for (int i = 3; i <= DEPTH; i++) begin
      layer_clear[i] <= layer_clear[i - 1];
    end
    layer_clear[13] <= layer_clear[12] || layer_determinant_clear;
  end

  // ==========================================================================
  // Mutual information
  // ==========================================================================

  logic [9:0]         log_value;
  logic signed [19:0] layer_total;

  log2_table log_rom (
    .address (fraction),
    .value   (log_value)
  );

  always_ff @(posedge clk) begin
    layer_total <= (20'(layer_exponent[15]) <<< 10) + 20'(log_value);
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
      logic signed [19:0] rounded;
      rounded = (layer_total + 20'sd15 + $signed({19'd0, layer_total[5]})) >>> 5;
      if (layer_clear[DEPTH]) begin
        mi_value <= 8'd0;
      end else if (layer_saturate[DEPTH]) begin
        mi_value <= 8'd255;
      end else if (rounded < 20'sd0) begin
        mi_value <= 8'd0;
      end else if (rounded > 20'sd255) begin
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
