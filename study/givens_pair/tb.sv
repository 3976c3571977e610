// ============================================================================
// tb.sv                  Random self-check of givens_pair
// ============================================================================

`timescale 1ns / 1ps

module tb;

  parameter int WIDTH   = 16;
  parameter int VECTORS = 10000;

  localparam int LATENCY = 4;
  localparam int ONE     = 1 << (WIDTH - 2);
  localparam int SHIFT   = WIDTH - 2;

  logic clk = 1'b0;
  logic signed [WIDTH-1:0] c, s_re, s_im, top_re, top_im, bottom_re, bottom_im;
  logic signed [WIDTH-1:0] top_out_re, top_out_im, bottom_out_re, bottom_out_im;

  givens_pair #(.WIDTH(WIDTH)) dut (.*);

  always #0.5 clk = ~clk;

  // Reference model
  function automatic longint round_saturate(input longint sum);
    longint scaled = (sum + (longint'(1) <<< (SHIFT - 1))) >>> SHIFT;
    longint maximum = (longint'(1) <<< (WIDTH - 1)) - 1;
    longint minimum = -(longint'(1) <<< (WIDTH - 1));
    if (scaled > maximum) return maximum;
    if (scaled < minimum) return minimum;
    return scaled;
  endfunction

  longint expected [0:VECTORS-1][0:3];

  task automatic model(input int index);
    longint cc = c, sr = s_re, si = s_im;
    longint tr = top_re, ti = top_im, br = bottom_re, bi = bottom_im;

    // top' = c*top + conj(s)*bottom
    expected[index][0] = round_saturate(cc * tr + (sr * br + si * bi));
    expected[index][1] = round_saturate(cc * ti + (sr * bi - si * br));

    // bottom' = -s*top + c*bottom
    expected[index][2] = round_saturate(cc * br - (sr * tr - si * ti));
    expected[index][3] = round_saturate(cc * bi - (sr * ti + si * tr));
  endtask

  function automatic logic signed [WIDTH-1:0] random_word();
    return WIDTH'($urandom);
  endfunction

  // Odd vectors keep |s| within one so most results avoid saturation
  task automatic drive(input int index);
    c         = WIDTH'($urandom_range(ONE, 0));
    top_re    = random_word();
    top_im    = random_word();
    bottom_re = random_word();
    bottom_im = random_word();
    if (index % 2) begin
      s_re = WIDTH'(int'($urandom_range(2 * ONE, 0)) - ONE);
      s_im = WIDTH'(int'($urandom_range(2 * ONE, 0)) - ONE);
    end else begin
      s_re = random_word();
      s_im = random_word();
    end
  endtask

  int errors    = 0;
  int saturated = 0;

  task automatic check(input int index);
    longint got [0:3];
    got[0] = top_out_re;
    got[1] = top_out_im;
    got[2] = bottom_out_re;
    got[3] = bottom_out_im;
    for (int k = 0; k < 4; k++) begin
      if (got[k] == (longint'(1) <<< (WIDTH - 1)) - 1 || got[k] == -(longint'(1) <<< (WIDTH - 1)))
        saturated++;
      if (got[k] !== expected[index][k]) begin
        errors++;
        if (errors <= 10)
          $display("MISMATCH vector %0d output %0d: got %0d expected %0d", index, k, got[k], expected[index][k]);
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

    $display("WIDTH %0d: %0d vectors, %0d saturated outputs, %0d errors", WIDTH, VECTORS, saturated, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
