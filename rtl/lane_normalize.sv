// ============================================================================
// lane_normalize.sv      Rank mapping, common exponent and 20-bit scaling
// ============================================================================

module lane_normalize (
  input  logic                  clk,
  input  logic [8:8]            stage,
  input  logic [1:0]            rank,
  input  logic                  same_beam,
  input  logic [3:0][30:0]      diagonal,
  input  logic [5:0][30:0]      off_re,
  input  logic [5:0][30:0]      off_im,
  output logic [3:0][19:0]      a,
  output logic [5:0][19:0]      b_re,
  output logic [5:0][19:0]      b_im,
  output logic [4:0]            exponent
);

  // rank and same_beam hold one hypothesis from stage 5 to stage 8 and are
  // registered here for stages 6 to 9

  // ==========================================================================
  // Select copies
  // ==========================================================================

  // Every select below is held in several flops, each driving about 30
  // loads. Each copy is kept, because synthesis would otherwise merge the
  // copies into one flop and buffer its net as a long chain.
  localparam int GROUPS = 16;
  localparam int SHIFT_COPIES = 16;

  // Group g is a[g] for g < 4, b_re[g - 4] for g < 10, else b_im[g - 10]
  function automatic logic [1:0] group_column(input int g);
    int i;
    if (g < 4) begin
      return 2'(g);
    end
    i = (g < 10) ? g - 4 : g - 10;
    return (i < 3) ? 2'(i + 1) : ((i < 5) ? 2'(i - 1) : 2'd3);
  endfunction

  // column_source is {other beam, same beam, own column} for column 1
  logic [2:0] column_source [3];
  logic [3:1] diagonal_active;
  logic       group_active [GROUPS];
  logic       group_load [GROUPS];

  for (genvar n = 0; n < 3; n++) begin : g_column_source
    logic [2:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= {rank == 2'd1 && !same_beam, rank == 2'd1 && same_beam, rank != 2'd1};
    end

    assign column_source[n] = copy;
  end

  // Input diagonals that take part in the exponent
  always_ff @(posedge clk) begin
    diagonal_active[1] <= rank >= 2'd2;
    diagonal_active[2] <= rank >= 2'd2 || (rank == 2'd1 && same_beam);
    diagonal_active[3] <= rank == 2'd3 || (rank == 2'd1 && !same_beam);
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= (group_column(g) <= rank);
    end

    assign group_active[g] = copy;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_load
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= stage[8];
    end

    assign group_load[g] = copy;
  end

  // ==========================================================================
  // Column mapping
  // ==========================================================================

  // Rank 2 uses column (l, -) or (l + 4, -) of the rank 4 Gram as its second
  // column; all other ranks use the leading columns as they are
  function automatic logic signed [30:0] source(input logic [2:0] select,
                                               input logic [30:0] own,
                                               input logic [30:0] same,
                                               input logic [30:0] other);
    return $signed(({31{select[0]}} & own) | ({31{select[1]}} & same) | ({31{select[2]}} & other));
  endfunction

  logic signed [30:0] column_diagonal [4];
  logic signed [30:0] column_re [6];
  logic signed [30:0] column_im [6];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_diagonal[c] = $signed(diagonal[c]);
    end
    for (int i = 0; i < 6; i++) begin
      column_re[i] = $signed(off_re[i]);
      column_im[i] = $signed(off_im[i]);
    end
    column_diagonal[1] = source(column_source[0], diagonal[1], diagonal[2], diagonal[3]);
    column_re[0] = source(column_source[1], off_re[0], off_re[1], off_re[2]);
    column_im[0] = source(column_source[2], off_im[0], off_im[1], off_im[2]);
  end

  // ==========================================================================
  // Exponent
  // ==========================================================================

  // Each is read only in the stage after its write, so neither has an enable
  logic [29:0] merged;
  logic [6:0]  shift_copy [SHIFT_COPIES];

  // The leading one of the largest positive diagonal is also the leading one
  // of the OR of all positive diagonals, so the active ones are merged
  // instead of compared. Negative diagonals drop out, and all of them
  // non-positive gives exponent 0.
  logic [29:0] merged_next;

  assign merged_next = ({30{!diagonal[0][30]}} & diagonal[0][29:0])
                     | ({30{diagonal_active[1] && !diagonal[1][30]}} & diagonal[1][29:0])
                     | ({30{diagonal_active[2] && !diagonal[2][30]}} & diagonal[2][29:0])
                     | ({30{diagonal_active[3] && !diagonal[3][30]}} & diagonal[3][29:0]);

  always_ff @(posedge clk) begin
    merged <= merged_next;
  end

  logic [4:0] top;

  always_comb begin
    top = '0;
    for (int i = 0; i < 30; i++) begin
      if (merged[i]) begin
        top = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    exponent <= top;
  end

  // Rounding and range masks
  // The masks are the same for every value, so they are decoded once here
  // and each bit drives 16 values. Every bit is decoded on its own, because
  // a mask built as (1 << n) - 1 synthesizes as a borrow ripple.
  logic [29:0] above_mask;
  logic [10:0] guard_mask;
  logic [9:0]  sticky_mask;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 30; i++) begin
      above_mask[i] <= i > int'(top);
    end
    for (int i = 0; i < 11; i++) begin
      guard_mask[i] <= int'(top) == i + 19;
    end
    for (int i = 0; i < 10; i++) begin
      sticky_mask[i] <= int'(top) >= i + 20;
    end
  end

  // One shift copy for each scaled value, its two top bits held one-hot
  for (genvar n = 0; n < SHIFT_COPIES; n++) begin : g_shift
    logic [6:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= {4'b0001 << top[4:3], top[2:0]};
    end

    assign shift_copy[n] = copy;
  end

  // ==========================================================================
  // Scaling
  // ==========================================================================

  // sat_20(rne(x * 2^18, e)) covers both the exact left shift (e <= 18) and
  // the rounded right shift (e > 18)
  function automatic logic [19:0] scale(input logic signed [30:0] value,
                                        input logic [6:0] shift);
    logic [50:0] widened;
    logic [26:0] stage_8;
    logic [22:0] stage_4;
    logic [20:0] stage_2;
    logic [19:0] quotient;
    logic [19:0] incremented;
    logic        fits;
    logic        guard;
    logic        sticky;
    logic        round_up;

    // Shift from the top bits down
    // Exponent bits 4 and 3 come one-hot in shift[6:3] and pick one of four
    // windows at once. Each stage is then only as wide as the bits still
    // needed, and the low shift bits drive few loads.
    widened = 51'($signed({value, 18'd0}));
    stage_8 = '0;
    for (int m = 0; m < 4; m++) begin
      stage_8 |= {27{shift[3 + m]}} & widened[8 * m +: 27];
    end
    stage_4 = shift[2] ? stage_8[26:4] : stage_8[22:0];
    stage_2 = shift[1] ? stage_4[22:2] : stage_4[20:0];
    quotient = shift[0] ? stage_2[20:1] : stage_2[19:0];

    // Range check before rounding
    // The quotient fits 20 bits exactly when value bits 29 down to shift + 1
    // all equal the sign bit.
    fits = !(|((value[29:0] ^ {30{value[30]}}) & above_mask));

    // Round bits
    // The low 18 bits of the widened value are zero, so only value bits 10:0
    // count.
    guard = |(value[10:0] & guard_mask);
    sticky = |(value[9:0] & sticky_mask);
    round_up = guard && (sticky || quotient[0]);

    // Increment and saturation
    // Rounding up can reach 2^19 only from 2^19 - 1, and never passes -2^19.
    incremented = quotient + 20'd1;
    if (!fits) begin
      return value[30] ? 20'h80000 : 20'h7FFFF;
    end
    if (!round_up) begin
      return quotient;
    end
    return (quotient == 20'h7FFFF) ? 20'h7FFFF : incremented;
  endfunction

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (group_load[c]) begin
        a[c] <= group_active[c] ? scale(column_diagonal[c], shift_copy[c]) : 20'd262144;
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (group_load[4 + i]) begin
        b_re[i] <= group_active[4 + i] ? scale(column_re[i], shift_copy[4 + i]) : 20'd0;
      end
      if (group_load[10 + i]) begin
        b_im[i] <= group_active[10 + i] ? scale(column_im[i], shift_copy[10 + i]) : 20'd0;
      end
    end
  end

endmodule
