// ============================================================================
// tb.sv                  Random check of cordic_pair against real math
// ============================================================================

`timescale 1ns / 1ps

module tb;

  parameter int  WIDTH     = 16;
  parameter int  ITER      = WIDTH;
  parameter int  PER_STAGE = 4;
  parameter int  VECTORS   = 10000;
  parameter real BOUND     = 5.0;

  localparam int  STAGES  = (ITER + PER_STAGE - 1) / PER_STAGE;
  localparam int  LATENCY = 2 * STAGES + 3;
  localparam int  HALF    = 1 << (WIDTH - 2);
  localparam real MAXIMUM = (1 << (WIDTH - 1)) - 1;
  localparam real MINIMUM = -(1 << (WIDTH - 1));

  logic clk = 1'b0;
  logic [ITER-1:0] sigma_phi, sigma_theta;
  logic signed [WIDTH-1:0] top_re, top_im, bottom_re, bottom_im;
  logic signed [WIDTH-1:0] top_out_re, top_out_im, bottom_out_re, bottom_out_im;

  cordic_pair #(.WIDTH(WIDTH), .ITER(ITER), .PER_STAGE(PER_STAGE)) dut (.*);

  always #0.5 clk = ~clk;

  // Reference model
  function automatic real angle(input logic [ITER-1:0] bits);
    real sum;
    sum = 0.0;
    for (int i = 0; i < ITER; i++)
      sum = sum + (bits[i] ? -1.0 : 1.0) * $atan(2.0 ** (-i));
    return sum;
  endfunction

  function automatic real clamp(input real value);
    if (value > MAXIMUM) return MAXIMUM;
    if (value < MINIMUM) return MINIMUM;
    return value;
  endfunction

  real expected [0:VECTORS-1][0:3];

  task automatic model(input int index);
    real phi, theta, cosine, sine, middle_re, middle_im;
    phi   = angle(sigma_phi);
    theta = angle(sigma_theta);

    // bottom * e^(-j phi)
    middle_re = bottom_re * $cos(phi) + bottom_im * $sin(phi);
    middle_im = bottom_im * $cos(phi) - bottom_re * $sin(phi);

    cosine = $cos(theta);
    sine   = $sin(theta);
    expected[index][0] = clamp(cosine * top_re + sine * middle_re);
    expected[index][1] = clamp(cosine * top_im + sine * middle_im);
    expected[index][2] = clamp(cosine * middle_re - sine * top_re);
    expected[index][3] = clamp(cosine * middle_im - sine * top_im);
  endtask

  // Every fourth vector is full scale and may saturate
  function automatic logic signed [WIDTH-1:0] random_word(input bit full);
    if (full)
      return WIDTH'($urandom);
    return WIDTH'(int'($urandom_range(2 * HALF, 0)) - HALF);
  endfunction

  task automatic drive(input int index);
    bit full = (index % 4 == 3);
    sigma_phi   = ITER'({$urandom, $urandom});
    sigma_theta = ITER'({$urandom, $urandom});
    top_re      = random_word(full);
    top_im      = random_word(full);
    bottom_re   = random_word(full);
    bottom_im   = random_word(full);
  endtask

  int  errors    = 0;
  int  saturated = 0;
  real worst     = 0.0;
  real total     = 0.0;

  task automatic check(input int index);
    real got [0:3];
    real error;
    got[0] = top_out_re;
    got[1] = top_out_im;
    got[2] = bottom_out_re;
    got[3] = bottom_out_im;
    for (int k = 0; k < 4; k++) begin
      if (got[k] == MAXIMUM || got[k] == MINIMUM)
        saturated++;
      error = got[k] - expected[index][k];
      if (error < 0.0)
        error = -error;
      total = total + error;
      if (error > worst)
        worst = error;
      if (error > BOUND) begin
        errors++;
        if (errors <= 10)
          $display("MISMATCH vector %0d output %0d: got %0d expected %0.2f", index, k, got[k], expected[index][k]);
      end
    end
  endtask

  initial begin
    for (int i = 0; i < VECTORS + LATENCY; i++) begin
      @(negedge clk);
      if (i >= LATENCY) check(i - LATENCY);
      if (i < VECTORS) begin
        drive(i);
        model(i);
      end
    end

    $display("WIDTH %0d: %0d vectors, %0d saturated outputs, worst error %0.3f LSB, mean %0.3f LSB, bound %0.1f LSB, %0d errors",
             WIDTH, VECTORS, saturated, worst, total / (4 * VECTORS), BOUND, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
