// ============================================================================
// cordic_pair.sv         CORDIC complex Givens rotation of one entry pair
// ============================================================================

module cordic_rotator #(
  parameter int WIDTH     = 18,
  parameter int ITER      = 16,
  parameter int PER_STAGE = 4,
  parameter int LANES     = 1
) (
  input  logic                        clk,
  input  logic [ITER-1:0]             direction,
  input  logic [LANES-1:0][WIDTH-1:0] x,
  input  logic [LANES-1:0][WIDTH-1:0] y,
  output logic [LANES-1:0][WIDTH-1:0] x_out,
  output logic [LANES-1:0][WIDTH-1:0] y_out
);

  localparam int STAGES = (ITER + PER_STAGE - 1) / PER_STAGE;

  // The shifted operand is rounded through the carry-in, at no extra adder
  function automatic logic signed [WIDTH-1:0] step(
    input logic signed [WIDTH-1:0] base,
    input logic signed [WIDTH-1:0] other,
    input int                      shift,
    input logic                    negative
  );
    logic signed [WIDTH:0] shifted;
    shifted = $signed({other, 1'b0}) >>> shift;
    return base + ((shifted >>> 1) ^ {(WIDTH + 1){negative}}) + ((shifted & 1) ^ negative);
  endfunction

  // Stage chain
  wire [ITER-1:0]             direction_q [STAGES+1];
  wire [LANES-1:0][WIDTH-1:0] x_q [STAGES+1];
  wire [LANES-1:0][WIDTH-1:0] y_q [STAGES+1];

  assign direction_q[0] = direction;
  assign x_q[0]         = x;
  assign y_q[0]         = y;

  // Micro-rotations spread evenly over the stages. Bit i set stands for the
  // micro-angle -atan(2^-i), and the pair turns by minus the summed angle.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int FIRST = s * ITER / STAGES;
    localparam int LAST  = (s + 1) * ITER / STAGES;

    logic [LANES-1:0][WIDTH-1:0] x_next, y_next, x_reg, y_reg;
    logic [ITER-1:0]             direction_reg;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        logic signed [WIDTH-1:0] a, b;
        a = x_q[s][lane];
        b = y_q[s][lane];
        for (int i = FIRST; i < LAST; i++)
          {a, b} = {step(a, b, i, direction_q[s][i]), step(b, a, i, !direction_q[s][i])};
        x_next[lane] = a;
        y_next[lane] = b;
      end
    end

    always_ff @(posedge clk) begin
      direction_reg <= direction_q[s];
      x_reg         <= x_next;
      y_reg         <= y_next;
    end

    assign direction_q[s+1] = direction_reg;
    assign x_q[s+1]         = x_reg;
    assign y_q[s+1]         = y_reg;
  end

  assign x_out = x_q[STAGES];
  assign y_out = y_q[STAGES];

endmodule


module cordic_pair #(
  parameter int WIDTH     = 16,
  parameter int ITER      = WIDTH,
  parameter int PER_STAGE = 4
) (
  input  logic                    clk,
  input  logic [ITER-1:0]         sigma_phi,
  input  logic [ITER-1:0]         sigma_theta,
  input  logic signed [WIDTH-1:0] top_re,
  input  logic signed [WIDTH-1:0] top_im,
  input  logic signed [WIDTH-1:0] bottom_re,
  input  logic signed [WIDTH-1:0] bottom_im,
  output logic signed [WIDTH-1:0] top_out_re,
  output logic signed [WIDTH-1:0] top_out_im,
  output logic signed [WIDTH-1:0] bottom_out_re,
  output logic signed [WIDTH-1:0] bottom_out_im
);

  // Two integer guard bits
  localparam int INNER   = WIDTH + 2;
  localparam int STAGES  = (ITER + PER_STAGE - 1) / PER_STAGE;
  localparam int SCALE   = WIDTH + 2;
  localparam int PRODUCT = INNER + SCALE;

  localparam logic signed [INNER-1:0] MAXIMUM = INNER'((1 << (WIDTH - 1)) - 1);
  localparam logic signed [INNER-1:0] MINIMUM = -INNER'(1 << (WIDTH - 1));

  // Inverse gain as signed digits
  function automatic real inverse_gain(input int count);
    real gain = 1.0;
    for (int i = 0; i < count; i++)
      gain = gain * $sqrt(1.0 + 2.0 ** (-2 * i));
    return 1.0 / gain;
  endfunction

  function automatic longint digit_mask(input longint value, input int sign);
    longint rest = value;
    longint mask = 0;
    for (int k = 0; k < 64 && rest != 0; k++) begin
      int digit = rest[0] ? 2 - int'(rest[1:0]) : 0;
      if (digit == sign)
        mask[k] = 1'b1;
      rest = (rest - digit) >>> 1;
    end
    return mask;
  endfunction

  localparam longint GAIN  = longint'(inverse_gain(ITER) * 2.0 ** SCALE);
  localparam longint PLUS  = digit_mask(GAIN, 1);
  localparam longint MINUS = digit_mask(GAIN, -1);

  function automatic logic signed [INNER-1:0] compensate(input logic signed [INNER-1:0] value);
    logic signed [PRODUCT-1:0] sum = PRODUCT'(1) <<< (SCALE - 1);
    for (int k = 0; k <= SCALE; k++) begin
      if (PLUS[k])
        sum = sum + (PRODUCT'(value) <<< k);
      if (MINUS[k])
        sum = sum - (PRODUCT'(value) <<< k);
    end
    return sum[PRODUCT-1:SCALE];
  endfunction

  function automatic logic signed [WIDTH-1:0] saturate(input logic signed [INNER-1:0] value);
    if (value > MAXIMUM)
      return MAXIMUM[WIDTH-1:0];
    else if (value < MINIMUM)
      return MINIMUM[WIDTH-1:0];
    else
      return value[WIDTH-1:0];
  endfunction

  // Input registers
  logic [ITER-1:0]         sigma_phi_q, sigma_theta_q;
  logic signed [WIDTH-1:0] top_re_q, top_im_q, bottom_re_q, bottom_im_q;

  always_ff @(posedge clk) begin
    sigma_phi_q   <= sigma_phi;
    sigma_theta_q <= sigma_theta;
    top_re_q      <= top_re;
    top_im_q      <= top_im;
    bottom_re_q   <= bottom_re;
    bottom_im_q   <= bottom_im;
  end

  // Phase rotation by -phi
  logic [0:0][INNER-1:0] phase_re, phase_im;

  cordic_rotator #(
    .WIDTH(INNER), .ITER(ITER), .PER_STAGE(PER_STAGE), .LANES(1)
  ) u_phase (
    .clk      (clk),
    .direction(sigma_phi_q),
    .x        (INNER'(bottom_re_q)),
    .y        (INNER'(bottom_im_q)),
    .x_out    (phase_re),
    .y_out    (phase_im)
  );

  // Top and theta bits delayed
  wire signed [WIDTH-1:0] top_re_delay [STAGES+2];
  wire signed [WIDTH-1:0] top_im_delay [STAGES+2];
  wire [ITER-1:0]         sigma_theta_delay [STAGES+2];

  assign top_re_delay[0]      = top_re_q;
  assign top_im_delay[0]      = top_im_q;
  assign sigma_theta_delay[0] = sigma_theta_q;

  for (genvar s = 0; s <= STAGES; s++) begin : g_delay
    logic signed [WIDTH-1:0] top_re_reg, top_im_reg;
    logic [ITER-1:0]         sigma_theta_reg;

    always_ff @(posedge clk) begin
      top_re_reg      <= top_re_delay[s];
      top_im_reg      <= top_im_delay[s];
      sigma_theta_reg <= sigma_theta_delay[s];
    end

    assign top_re_delay[s+1]      = top_re_reg;
    assign top_im_delay[s+1]      = top_im_reg;
    assign sigma_theta_delay[s+1] = sigma_theta_reg;
  end

  // The phase gain comes off here rather than at the end: the theta rotation
  // mixes the bottom with the top, which never saw that gain
  logic signed [INNER-1:0] middle_re, middle_im;

  always_ff @(posedge clk) begin
    middle_re <= compensate(phase_re[0]);
    middle_im <= compensate(phase_im[0]);
  end

  // Real rotation by theta
  logic [1:0][INNER-1:0] rotated_top, rotated_bottom;

  cordic_rotator #(
    .WIDTH(INNER), .ITER(ITER), .PER_STAGE(PER_STAGE), .LANES(2)
  ) u_theta (
    .clk      (clk),
    .direction(sigma_theta_delay[STAGES+1]),
    .x        ({INNER'(top_im_delay[STAGES+1]), INNER'(top_re_delay[STAGES+1])}),
    .y        ({middle_im, middle_re}),
    .x_out    (rotated_top),
    .y_out    (rotated_bottom)
  );

  // Theta gain, rounding, saturation
  always_ff @(posedge clk) begin
    top_out_re    <= saturate(compensate(rotated_top[0]));
    top_out_im    <= saturate(compensate(rotated_top[1]));
    bottom_out_re <= saturate(compensate(rotated_bottom[0]));
    bottom_out_im <= saturate(compensate(rotated_bottom[1]));
  end

endmodule
