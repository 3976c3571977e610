// ============================================================================
// lane_scale_control.sv  Leading one and masks for a step's scaling
// ============================================================================

module lane_scale_control (
  input  logic [40:0]           merged,
  output logic [5:0]            top,
  output logic [5:0]            window,
  output logic [40:0]           above,
  output logic [21:0]           guard,
  output logic [20:0]           sticky,
  output logic                  zero
);

  // merged is the OR of the positive values of a set, so its leading one is
  // that of the largest. top = msb(merged), window one-hot of top / 8,
  // above[j] = (j > top), guard[j] = (j == top - 19) and sticky[j] =
  // (j <= top - 20), each over the bits of the value to be scaled.

  // ==========================================================================
  // Suffix OR
  // ==========================================================================

  // seen[k][j] is the OR of merged[j] up to merged[j + 2^k - 1], built in
  // six levels instead of a chain
  localparam int LEVELS = 6;

  logic [LEVELS:0][41:0] seen;

  assign seen[0] = {1'b0, merged};

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    for (genvar j = 0; j < 42; j++) begin : g_bit
      if (j + (1 << k) < 42) begin : g_join
        assign seen[k + 1][j] = seen[k][j] | seen[k][j + (1 << k)];
      end else begin : g_pass
        assign seen[k + 1][j] = seen[k][j];
      end
    end
  end

  // ==========================================================================
  // One-hot leading bit and masks
  // ==========================================================================

  logic [40:0] leading;

  for (genvar j = 0; j < 41; j++) begin : g_leading
    assign leading[j] = merged[j] && !seen[LEVELS][j + 1];
    assign above[j] = !seen[LEVELS][j];
  end

  for (genvar b = 0; b < 6; b++) begin : g_top
    logic [40:0] select;

    for (genvar j = 0; j < 41; j++) begin : g_select
      assign select[j] = ((j >> b) & 1) != 0;
    end

    assign top[b] = |(leading & select);
  end

  for (genvar m = 0; m < 6; m++) begin : g_window
    localparam int LOW = 8 * m;
    localparam int SIZE = (41 - LOW < 8) ? 41 - LOW : 8;

    assign window[m] = |leading[LOW +: SIZE];
  end

  for (genvar j = 0; j < 22; j++) begin : g_guard
    assign guard[j] = leading[j + 19];
  end

  for (genvar j = 0; j < 21; j++) begin : g_sticky
    assign sticky[j] = seen[LEVELS][j + 20];
  end

  assign zero = !seen[LEVELS][0];

endmodule
