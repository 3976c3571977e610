// ============================================================================
// tb_estimate_ready.sv   Estimate ready timing at resets and back-pressure
// ============================================================================

module tb_estimate_ready (
  output logic finished,
  output int   failures
);

  import pmi_pkg::*;

  localparam int PERIOD = 941;

  logic         clk = 1'b0;
  logic         rst_raw_n = 1'b0;
  logic         buffer_test_mode = 1'b0;
  logic         early_n;
  logic         rst_n;
  logic         est_valid = 1'b0;
  logic         est_ready;
  logic [127:0] est_data = '0;
  logic [7:0]   est_tone = '0;
  logic [1:0]   est_row = '0;
  logic         est_last = 1'b0;
  logic         search_release = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  reset_synchronizer reset_sync (
    .clk         (clk),
    .rst_in_n    (rst_raw_n),
    .test_mode   (buffer_test_mode),
    .rst_early_n (early_n),
    .rst_out_n   (rst_n)
  );

  // No snapshot and no search, so closed banks stay closed until released
  estimate_buffer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ready_rst_n    (early_n),
    .enable         (1'b1),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .est_data       (est_data),
    .est_tone       (est_tone),
    .est_row        (est_row),
    .est_last       (est_last),
    .snapshot_start (),
    .snapshot_idle  (1'b0),
    .snapshot_done  (1'b0),
    .snapshot       ('0),
    .search_valid   (),
    .search_length  (),
    .search_config  (),
    .search_accept  (1'b0),
    .search_release (search_release),
    .read_enable    (1'b0),
    .read_address   (8'd0),
    .read_valid     (),
    .read_rows      (),
    .drop           ()
  );

  task automatic fail(input string message);
    failures++;
    if (failures <= 10)
      $display("est_ready    FAIL at %0t ps: %s", $time, message);
  endtask

  // ==========================================================================
  // Word source
  // ==========================================================================

  // One-estimate reports, rows 0 to 3 with est_last on row 3. The inputs move
  // at a random point of each cycle to expose any path to est_ready.
  int  valid_rate = 70;
  bit  release_on;
  int  taken;
  int  full_waits;

  always @(posedge clk) begin
    bit took;
    took = est_valid && est_ready;
    if (took)
      taken++;
    if (!rst_n)
      est_row <= 2'd0;
    else if (took)
      est_row <= est_row + 2'd1;

    // A closed bank is released now and then
    search_release <= release_on && rst_n && dut.closed_q[dut.search_bank_q] && $urandom_range(7) == 0;

    #($urandom_range(PERIOD - 60, 30));
    est_valid = $urandom_range(99) < valid_rate;
    est_data  = {$urandom, $urandom, $urandom, $urandom};
    est_tone  = 8'd0;
    est_last  = est_row == 2'd3;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  realtime last_edge_time;
  int      ready_moves;

  always @(posedge clk) last_edge_time = $realtime;

  always @(est_ready) begin
    ready_moves++;
    if ($realtime != last_edge_time)
      fail("est_ready moved between clock edges");
  end

  int reset_timing_checks;

  task automatic pulse_reset(input int cycles, input bit test);
    @(posedge clk);
    buffer_test_mode = test;
    #($urandom_range(PERIOD - 100, 100));
    rst_raw_n = 1'b0;
    for (int edge_count = 1; edge_count <= 3 && !test; edge_count++) begin
      @(posedge clk);
      #1;
      if (edge_count == 3 && est_ready)
        fail("est_ready high after the third edge of a reset");
    end
    repeat (cycles) @(posedge clk);
    #($urandom_range(PERIOD - 100, 100));
    rst_raw_n = 1'b1;
    for (int edge_count = 1; edge_count <= 4 && !test; edge_count++) begin
      @(posedge clk);
      #1;
      if (est_ready != (edge_count == 4))
        fail($sformatf("est_ready %b %0d edges after the release", est_ready, edge_count));
    end
    if (!test)
      reset_timing_checks++;
    repeat (4) @(posedge clk);
    buffer_test_mode = 1'b0;
  endtask

  // With both banks closed est_ready must stay low, having taken at most the
  // word after the second close.
  task automatic fill_both_banks();
    int start;
    release_on = 1'b0;
    valid_rate = 100;
    start = taken;
    repeat (30) @(posedge clk);
    #1;
    if (est_ready || taken - start > 9)
      fail($sformatf("est_ready %b with both banks closed, %0d words taken", est_ready, taken - start));
    full_waits++;
    release_on = 1'b1;
    valid_rate = 70;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    finished = 1'b0;
    failures = 0;
    repeat (5) @(posedge clk);
    #20;
    rst_raw_n = 1'b1;
    repeat (6) @(posedge clk);
    release_on = 1'b1;

    for (int round = 0; round < 40; round++) begin
      repeat ($urandom_range(60, 5)) @(posedge clk);
      if (round % 5 == 2) begin
        release_on = 1'b0;
        pulse_reset($urandom_range(6, 3), 1'b0);
        fill_both_banks();
      end else begin
        pulse_reset($urandom_range(6, 3), round % 5 == 4);
      end
    end
    repeat (200) @(posedge clk);

    $display("est_ready    %0d words taken, %0d resets timed, %0d full waits, est_ready moved %0d times",
             taken, reset_timing_checks, full_waits, ready_moves);
    if (reset_timing_checks < 20 || full_waits < 5 || taken < 500)
      fail("too little traffic checked");
    finished = 1'b1;
  end

endmodule
