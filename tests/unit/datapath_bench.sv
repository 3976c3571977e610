// ============================================================================
// datapath_bench.sv      Covariance unit and lane against model vectors
// ============================================================================

module datapath_bench;

  localparam int MAX_COVARIANCES = 4096;
  localparam int MAX_HYPOTHESES  = 8192;
  localparam int COV_LATENCY     = 67;
  localparam int LANE_LATENCY    = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [511:0] cov_rows [MAX_COVARIANCES];
  logic [383:0] cov_expected [MAX_COVARIANCES];
  logic [415:0] lane_input [MAX_HYPOTHESES];
  logic [39:0]  lane_expected [MAX_HYPOTHESES];
  int           covariances;
  int           hypotheses;
  string        directory;
  int           errors = 0;

  // ==========================================================================
  // Devices
  // ==========================================================================

  logic               cov_start = 1'b0;
  logic [3:0][127:0]  cov_rows_in;
  logic               cov_load = 1'b0;
  logic               cov_ready;
  logic               cov_busy;
  pmi_pkg::cov_t      cov_out;

  covariance_unit covariance (
    .clk   (clk),
    .rst_n (rst_n),
    .start (cov_start),
    .rows  (cov_rows_in),
    .load  (cov_load),
    .ready (cov_ready),
    .busy  (cov_busy),
    .cov   (cov_out)
  );

  logic               issue_valid = 1'b0;
  logic [6:0]         issue_hyp;
  logic [23:0]        issue_noise;
  pmi_pkg::cov_t      issue_cov;
  logic               lane_busy;
  logic               mi_valid;
  logic [6:0]         mi_hyp;
  logic [7:0]         mi_value;
  logic               mi_last;

  hypothesis_lane lane (
    .clk         (clk),
    .rst_n       (rst_n),
    .issue_valid (issue_valid),
    .issue_hyp   (issue_hyp),
    .issue_noise (issue_noise),
    .issue_cov   (issue_cov),
    .busy        (lane_busy),
    .mi_valid    (mi_valid),
    .mi_hyp      (mi_hyp),
    .mi_value    (mi_value),
    .mi_last     (mi_last)
  );

  // ==========================================================================
  // Covariance unit
  // ==========================================================================

  task automatic run_covariance();
    for (int i = 0; i < covariances; i++) begin
      int started;
      @(negedge clk);
      cov_rows_in = cov_rows[i];
      cov_start = 1'b1;
      started = cycle;
      @(negedge clk);
      cov_start = 1'b0;
      cov_rows_in = 'x;
      while (!cov_ready) begin
        @(negedge clk);
      end
      if (cycle - started != COV_LATENCY + 1) begin
        $display("FAIL covariance %0d: ready after %0d cycles", i, cycle - started - 1);
        errors++;
      end
      cov_load = 1'b1;
      @(negedge clk);
      cov_load = 1'b0;
      if (cov_ready || cov_busy) begin
        $display("FAIL covariance %0d: ready or busy still high after load", i);
        errors++;
      end
      if (cov_out !== cov_expected[i]) begin
        $display("FAIL covariance %0d: got %h expected %h", i, cov_out, cov_expected[i]);
        errors++;
      end
    end
  endtask

  // ==========================================================================
  // Lane
  // ==========================================================================

  int issue_cycle [MAX_HYPOTHESES];
  int issued = 0;
  int checked_layers = 0;
  int next_hypothesis = 0;
  int next_layer = 0;

  task automatic run_issue();
    for (int i = 0; i < hypotheses; i++) begin
      int gap;
      gap = ($urandom_range(0, 7) == 0) ? $urandom_range(1, 5) : 0;
      repeat (gap) @(negedge clk);
      issue_hyp = lane_input[i][414:408];
      issue_noise = lane_input[i][407:384];
      issue_cov = lane_input[i][383:0];
      issue_valid = 1'b1;
      issue_cycle[i] = cycle;
      issued++;
      @(negedge clk);
      issue_valid = 1'b0;
      issue_cov = 'x;
      issue_hyp = 'x;
      issue_noise = 'x;
      repeat (3) @(negedge clk);
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && mi_valid) begin
      logic [39:0] expect_word;
      int          rank;
      int          due;
      if (next_hypothesis >= issued) begin
        $display("FAIL unexpected layer at cycle %0d", cycle);
        errors++;
      end else begin
        expect_word = lane_expected[next_hypothesis];
        rank = int'(expect_word[1:0]) + 1;
        due = issue_cycle[next_hypothesis] + LANE_LATENCY + next_layer;
        if (cycle != due || mi_hyp !== lane_input[next_hypothesis][414:408]
            || mi_value !== expect_word[8 + 8 * next_layer +: 8]
            || mi_last !== (next_layer == rank - 1)) begin
          $display("FAIL hypothesis %0d (h %0d) layer %0d: cycle %0d/%0d hyp %0d value %0d/%0d last %0b",
                   next_hypothesis, lane_input[next_hypothesis][414:408], next_layer, cycle, due,
                   mi_hyp, mi_value, expect_word[8 + 8 * next_layer +: 8], mi_last);
          errors++;
        end
        checked_layers++;
        if (next_layer == rank - 1) begin
          next_hypothesis++;
          next_layer = 0;
        end else begin
          next_layer++;
        end
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "FAIL no +vectors=<directory>");
    end
    if (!$value$plusargs("covariances=%d", covariances) || !$value$plusargs("hypotheses=%d", hypotheses)) begin
      $fatal(1, "FAIL no vector counts");
    end
    if (covariances > MAX_COVARIANCES || hypotheses > MAX_HYPOTHESES || covariances < 1 || hypotheses < 1) begin
      $fatal(1, "FAIL vector counts out of range");
    end
    $readmemh({directory, "/cov_rows.hex"}, cov_rows, 0, covariances - 1);
    $readmemh({directory, "/cov_expected.hex"}, cov_expected, 0, covariances - 1);
    $readmemh({directory, "/lane_input.hex"}, lane_input, 0, hypotheses - 1);
    $readmemh({directory, "/lane_expected.hex"}, lane_expected, 0, hypotheses - 1);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    fork
      run_covariance();
      run_issue();
    join

    repeat (LANE_LATENCY + 8) @(negedge clk);
    if (next_hypothesis != hypotheses) begin
      $display("FAIL %0d of %0d hypotheses completed", next_hypothesis, hypotheses);
      errors++;
    end
    if (lane_busy) begin
      $display("FAIL lane busy after the last hypothesis");
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d mismatches", errors);
    end
    $display("PASS %0d covariances, %0d hypotheses, %0d layers", covariances, hypotheses, checked_layers);
    $finish;
  end

endmodule
