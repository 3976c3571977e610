// ============================================================================
// givens_pair.sv         Complex Givens rotation of one entry pair
// ============================================================================

module givens_pair #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] c,
  input  logic signed [WIDTH-1:0] s_re,
  input  logic signed [WIDTH-1:0] s_im,
  input  logic signed [WIDTH-1:0] top_re,
  input  logic signed [WIDTH-1:0] top_im,
  input  logic signed [WIDTH-1:0] bottom_re,
  input  logic signed [WIDTH-1:0] bottom_im,
  output logic signed [WIDTH-1:0] top_out_re,
  output logic signed [WIDTH-1:0] top_out_im,
  output logic signed [WIDTH-1:0] bottom_out_re,
  output logic signed [WIDTH-1:0] bottom_out_im
);

  // Products carry 2*WIDTH-3 fraction bits; dropping WIDTH-2 of them returns
  // to the WIDTH-1 fraction bits of the data. Three products need two guard bits.
  localparam int SUM    = 2 * WIDTH + 2;
  localparam int SHIFT  = WIDTH - 2;
  localparam int SCALED = SUM - SHIFT;

  // A full product does not fit one stage at SS, so each coefficient is
  // multiplied by the two halves of its data word and the halves meet in the sum
  localparam int LOW  = WIDTH / 2;
  localparam int HIGH = WIDTH - LOW;
  localparam int PART = WIDTH + HIGH;

  localparam logic signed [SUM-1:0]    HALF    = SUM'(1) <<< (SHIFT - 1);
  localparam logic signed [SCALED-1:0] MAXIMUM = SCALED'((1 << (WIDTH - 1)) - 1);
  localparam logic signed [SCALED-1:0] MINIMUM = -SCALED'(1 << (WIDTH - 1));

  // Product terms
  localparam int TERMS          = 12;
  localparam int C_TOP_RE       = 0;
  localparam int C_TOP_IM       = 1;
  localparam int C_BOTTOM_RE    = 2;
  localparam int C_BOTTOM_IM    = 3;
  localparam int S_RE_TOP_RE    = 4;
  localparam int S_RE_TOP_IM    = 5;
  localparam int S_IM_TOP_RE    = 6;
  localparam int S_IM_TOP_IM    = 7;
  localparam int S_RE_BOTTOM_RE = 8;
  localparam int S_RE_BOTTOM_IM = 9;
  localparam int S_IM_BOTTOM_RE = 10;
  localparam int S_IM_BOTTOM_IM = 11;

  // Stage 1: input registers
  logic signed [WIDTH-1:0] c_q, s_re_q, s_im_q;
  logic signed [WIDTH-1:0] top_re_q, top_im_q, bottom_re_q, bottom_im_q;

  always_ff @(posedge clk) begin
    c_q         <= c;
    s_re_q      <= s_re;
    s_im_q      <= s_im;
    top_re_q    <= top_re;
    top_im_q    <= top_im;
    bottom_re_q <= bottom_re;
    bottom_im_q <= bottom_im;
  end

  // Stage 2: partial products
  logic signed [WIDTH-1:0] coefficient [TERMS];
  logic signed [WIDTH-1:0] data [TERMS];

  always_comb begin
    coefficient[C_TOP_RE]       = c_q;
    coefficient[C_TOP_IM]       = c_q;
    coefficient[C_BOTTOM_RE]    = c_q;
    coefficient[C_BOTTOM_IM]    = c_q;
    coefficient[S_RE_TOP_RE]    = s_re_q;
    coefficient[S_RE_TOP_IM]    = s_re_q;
    coefficient[S_IM_TOP_RE]    = s_im_q;
    coefficient[S_IM_TOP_IM]    = s_im_q;
    coefficient[S_RE_BOTTOM_RE] = s_re_q;
    coefficient[S_RE_BOTTOM_IM] = s_re_q;
    coefficient[S_IM_BOTTOM_RE] = s_im_q;
    coefficient[S_IM_BOTTOM_IM] = s_im_q;

    data[C_TOP_RE]       = top_re_q;
    data[C_TOP_IM]       = top_im_q;
    data[C_BOTTOM_RE]    = bottom_re_q;
    data[C_BOTTOM_IM]    = bottom_im_q;
    data[S_RE_TOP_RE]    = top_re_q;
    data[S_RE_TOP_IM]    = top_im_q;
    data[S_IM_TOP_RE]    = top_re_q;
    data[S_IM_TOP_IM]    = top_im_q;
    data[S_RE_BOTTOM_RE] = bottom_re_q;
    data[S_RE_BOTTOM_IM] = bottom_im_q;
    data[S_IM_BOTTOM_RE] = bottom_re_q;
    data[S_IM_BOTTOM_IM] = bottom_im_q;
  end

  logic signed [PART-1:0] high [TERMS];
  logic signed [PART-1:0] low [TERMS];
  logic signed [SUM-1:0]  product [TERMS];

  for (genvar k = 0; k < TERMS; k++) begin : g_term
    always_ff @(posedge clk) begin
      high[k] <= coefficient[k] * $signed(data[k][WIDTH-1:LOW]);
      low[k]  <= coefficient[k] * $signed({1'b0, data[k][LOW-1:0]});
    end

    assign product[k] = (SUM'(high[k]) <<< LOW) + SUM'(low[k]);
  end

  // Stage 3: sums with rounding, fraction bits dropped
  logic signed [SUM-1:0] top_sum_re, top_sum_im, bottom_sum_re, bottom_sum_im;
  logic signed [SCALED-1:0] top_scaled_re, top_scaled_im, bottom_scaled_re, bottom_scaled_im;

  always_comb begin
    top_sum_re    = HALF + product[C_TOP_RE]    + product[S_RE_BOTTOM_RE] + product[S_IM_BOTTOM_IM];
    top_sum_im    = HALF + product[C_TOP_IM]    + product[S_RE_BOTTOM_IM] - product[S_IM_BOTTOM_RE];
    bottom_sum_re = HALF + product[C_BOTTOM_RE] - product[S_RE_TOP_RE]    + product[S_IM_TOP_IM];
    bottom_sum_im = HALF + product[C_BOTTOM_IM] - product[S_RE_TOP_IM]    - product[S_IM_TOP_RE];
  end

  always_ff @(posedge clk) begin
    top_scaled_re    <= top_sum_re[SUM-1:SHIFT];
    top_scaled_im    <= top_sum_im[SUM-1:SHIFT];
    bottom_scaled_re <= bottom_sum_re[SUM-1:SHIFT];
    bottom_scaled_im <= bottom_sum_im[SUM-1:SHIFT];
  end

  // Stage 4: saturation
  function automatic logic signed [WIDTH-1:0] saturate(input logic signed [SCALED-1:0] value);
    if (value > MAXIMUM)
      return MAXIMUM[WIDTH-1:0];
    else if (value < MINIMUM)
      return MINIMUM[WIDTH-1:0];
    else
      return value[WIDTH-1:0];
  endfunction

  always_ff @(posedge clk) begin
    top_out_re    <= saturate(top_scaled_re);
    top_out_im    <= saturate(top_scaled_im);
    bottom_out_re <= saturate(bottom_scaled_re);
    bottom_out_im <= saturate(bottom_scaled_im);
  end

endmodule
