// ============================================================================
// tb_report_link.sv      Report link scoreboard under random back-pressure
// ============================================================================

module tb_report_link (
  output logic finished,
  output int   failures
);

  localparam int PERIOD = 940;

  logic        clk = 1'b0;
  logic        rst_raw_n = 1'b0;
  logic        link_test_mode = 1'b0;
  logic        early_n;
  logic        rst_n;
  logic        in_valid = 1'b0;
  logic [63:0] in_data = '0;
  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_ready = 1'b0;
  logic        own_valid = 1'b0;
  logic [63:0] own_data = '0;
  logic        own_ready;
  logic        own_sent;

  always #(PERIOD / 2) clk = !clk;

  reset_synchronizer reset_sync (
    .clk         (clk),
    .rst_in_n    (rst_raw_n),
    .test_mode   (link_test_mode),
    .rst_early_n (early_n),
    .rst_out_n   (rst_n)
  );

  report_link dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ready_rst_n (early_n),
    .in_valid    (in_valid),
    .in_data     (in_data),
    .in_ready    (in_ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .own_valid   (own_valid),
    .own_data    (own_data),
    .own_ready   (own_ready),
    .own_sent    (own_sent)
  );

  task automatic fail(input string message);
    failures++;
    if (failures <= 10)
      $display("report_link  FAIL at %0t ps: %s", $time, message);
  endtask

  // ==========================================================================
  // Sources and sink
  // ==========================================================================

  // Tag layout: [63] own, [62:32] sequence number, [31:0] random
  int          in_rate;
  int          out_rate;
  int          own_rate;
  bit          sources_on;
  int unsigned forward_sequence;
  int unsigned own_sequence;

  always @(posedge clk) begin
    if (in_valid && in_ready)
      in_valid <= 1'b0;
    if ((!in_valid || in_ready) && sources_on && $urandom_range(99) < in_rate) begin
      in_valid <= 1'b1;
      in_data  <= {1'b0, 31'(forward_sequence), $urandom};
      forward_sequence++;
    end

    // The selector queue empties in reset
    if (!rst_n) begin
      own_valid <= 1'b0;
    end else begin
      if (own_valid && own_ready)
        own_valid <= 1'b0;
      if ((!own_valid || own_ready) && sources_on && $urandom_range(99) < own_rate) begin
        own_valid <= 1'b1;
        own_data  <= {1'b1, 31'(own_sequence), $urandom};
        own_sequence++;
      end
    end

    out_ready <= $urandom_range(99) < out_rate;
  end

  // ==========================================================================
  // Reference model and scoreboard
  // ==========================================================================

  logic [63:0] forward_expected[$];
  logic [63:0] own_expected[$];
  int          accept_cycle[logic [63:0]];
  bit          ready_history[int];
  bit          own_history[int];
  bit          reset_history[int];

  int          cycle;
  bit          last_load_own;
  bit          previous_early_n;
  bit          previous_reset_n;
  bit          previous_hold;
  logic [63:0] previous_out_data;
  bit          expect_load;
  bit          expect_empty;
  logic [63:0] expected_load;
  bit          expect_own_sent;
  int          latency_count[4];
  int          bounded_latency_max;
  int          bounded_count;
  int          own_delivered;
  int          forward_delivered;
  int          full_checks;

  always @(posedge clk) begin
    int          held_total;
    int          buffered;
    bit          out_free;
    bit          model_own_ready;
    bit          take_own;
    logic [63:0] item;

    cycle++;
    ready_history[cycle] = out_ready;
    own_history[cycle]   = own_valid;
    reset_history[cycle] = !rst_n;

    // Output register contents from the previous edge
    if (previous_hold && !(out_valid && out_data == previous_out_data))
      fail("rpt_out changed while stalled");
    if (expect_load && !(out_valid && out_data == expected_load))
      fail($sformatf("expected %h on rpt_out, got valid %b data %h", expected_load, out_valid, out_data));
    if (expect_empty && out_valid)
      fail("rpt_out valid with nothing to send");
    if (own_sent != expect_own_sent)
      fail("own_sent does not match the own report that left");

    // Hop latency of a newly loaded forwarded report
    if (expect_load && !expected_load[63]) begin
      int accepted;
      int latency;
      accepted = accept_cycle[expected_load];
      latency  = cycle - 1 - accepted;
      latency_count[latency > 3 ? 3 : latency]++;
      if (ready_history[accepted + 1] && ready_history[accepted + 2] && !own_history[accepted + 1] &&
          !own_history[accepted + 2] && !reset_history[accepted + 1] && !reset_history[accepted + 2]) begin
        bounded_count++;
        if (latency > bounded_latency_max)
          bounded_latency_max = latency;
        if (latency > 2)
          fail($sformatf("hop took %0d cycles with rpt_out_ready high", latency + 1));
      end
    end

    // Ready rules
    held_total = forward_expected.size() + ((out_valid && out_data[63]) ? 1 : 0);
    buffered   = forward_expected.size() - ((out_valid && !out_data[63]) ? 1 : 0);
    out_free   = !out_valid || out_ready;
    if (!previous_early_n || !previous_reset_n) begin
      if (in_ready)
        fail("rpt_in_ready high after an edge with the early or domain reset asserted");
    end else begin
      if (in_ready != (held_total < 3))
        fail($sformatf("rpt_in_ready %b with %0d reports held", in_ready, held_total));
      if (!in_ready)
        full_checks++;
    end
    model_own_ready = rst_n && out_free && !(buffered > 0 && last_load_own);
    if (own_ready != model_own_ready)
      fail($sformatf("own_ready %b, round robin expects %b", own_ready, model_own_ready));
    take_own = own_valid && own_ready;

    // Next load
    expect_load     = 1'b0;
    expect_empty    = 1'b0;
    previous_hold   = rst_n && out_valid && !out_ready;
    expect_own_sent = rst_n && out_valid && out_ready && out_data[63];
    if (rst_n && out_free) begin
      if (take_own) begin
        expect_load   = 1'b1;
        expected_load = own_data;
        last_load_own = 1'b1;
      end else if (buffered > 0) begin
        expect_load   = 1'b1;
        expected_load = forward_expected[forward_expected.size() - buffered];
        last_load_own = 1'b0;
      end else begin
        expect_empty = 1'b1;
      end
    end
    if (!rst_n)
      expect_empty = 1'b1;
    previous_out_data = out_data;
    previous_early_n  = early_n;
    previous_reset_n  = rst_n;

    // Scoreboard: a report leaves only at the head of its own source queue
    if (out_valid && out_ready) begin
      item = out_data;
      if (item[63]) begin
        if (own_expected.size() == 0 || own_expected[0] != item)
          fail($sformatf("own report %h out of order, lost or duplicated", item));
        else
          void'(own_expected.pop_front());
        own_delivered++;
      end else begin
        if (forward_expected.size() == 0 || forward_expected[0] != item)
          fail($sformatf("forwarded report %h out of order, lost or duplicated", item));
        else
          void'(forward_expected.pop_front());
        forward_delivered++;
      end
    end
    if (in_valid && in_ready) begin
      forward_expected.push_back(in_data);
      accept_cycle[in_data] = cycle;
    end
    if (take_own)
      own_expected.push_back(own_data);

    // Everything held is lost in reset
    if (!rst_n) begin
      forward_expected.delete();
      own_expected.delete();
      last_load_own = 1'b0;
    end
  end

  // rpt_in_ready is a plain flop output, so it moves only at clock edges,
  // also when test mode passes the raw reset straight through.
  realtime last_edge_time;
  int      ready_moves;

  always @(posedge clk) last_edge_time = $realtime;

  always @(in_ready) begin
    ready_moves++;
    if ($realtime != last_edge_time)
      fail("rpt_in_ready moved between clock edges");
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int reset_timing_checks;

  // Raw reset at a random point of the cycle. Ready must fall at the third
  // edge, the output register clear at the fourth, and ready rise again at
  // the fourth edge after the release.
  task automatic pulse_reset(input int cycles, input bit test);
    @(posedge clk);
    link_test_mode = test;
    #($urandom_range(PERIOD - 100, 100));
    rst_raw_n = 1'b0;
    for (int edge_count = 1; edge_count <= 4 && !test; edge_count++) begin
      @(posedge clk);
      #1;
      if (edge_count == 3 && in_ready)
        fail("rpt_in_ready high after the third edge of a reset");
      if (edge_count == 4 && out_valid)
        fail("rpt_out_valid high after the fourth edge of a reset");
    end
    repeat (cycles) @(posedge clk);
    #($urandom_range(PERIOD - 100, 100));
    rst_raw_n = 1'b1;
    for (int edge_count = 1; edge_count <= 4 && !test; edge_count++) begin
      @(posedge clk);
      #1;
      if (in_ready != (edge_count == 4))
        fail($sformatf("rpt_in_ready %b %0d edges after the release", in_ready, edge_count));
    end
    if (!test)
      reset_timing_checks++;
    repeat (4) @(posedge clk);
    link_test_mode = 1'b0;
  endtask

  task automatic traffic(input int cycles, input int in_percent, input int out_percent, input int own_percent);
    in_rate  = in_percent;
    out_rate = out_percent;
    own_rate = own_percent;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    finished = 1'b0;
    failures = 0;
    sources_on = 1'b1;
    traffic(0, 0, 0, 0);
    repeat (5) @(posedge clk);
    #20;
    rst_raw_n = 1'b1;

    // Random traffic
    traffic(3000, 50, 50, 30);
    traffic(2000, 90, 30, 10);
    traffic(2000, 30, 90, 60);

    // Fill with the sink stopped, then drain
    for (int round = 0; round < 20; round++) begin
      traffic(40, 100, 0, $urandom_range(1) * 100);
      traffic(40, 100, 100, 0);
    end

    // Full rate, then both sources saturated
    traffic(500, 100, 100, 0);
    traffic(500, 100, 100, 100);

    // Reset pulses under traffic
    for (int pulse = 0; pulse < 40; pulse++) begin
      traffic($urandom_range(60, 5), $urandom_range(100), $urandom_range(100), $urandom_range(100));
      pulse_reset($urandom_range(8, 3), pulse % 4 == 3);
    end
    traffic(2000, 60, 70, 40);

    // Drain
    sources_on = 1'b0;
    traffic(40, 0, 100, 0);
    if (in_valid || own_valid || forward_expected.size() != 0 || own_expected.size() != 0)
      fail("reports left in the link after draining");

    $display("report_link  %0d forwarded and %0d own reports delivered, %0d full-buffer cycles",
             forward_delivered, own_delivered, full_checks);
    $display("report_link  hop latency (valid after edge k+d) d=0:%0d d=1:%0d d=2:%0d d>2:%0d",
             latency_count[0], latency_count[1], latency_count[2], latency_count[3]);
    $display("report_link  worst hop with rpt_out_ready high: valid after edge k+%0d over %0d reports",
             bounded_latency_max, bounded_count);
    $display("report_link  %0d resets timed, rpt_in_ready moved %0d times",
             reset_timing_checks, ready_moves);
    if (reset_timing_checks < 20)
      fail("too few resets timed");
    finished = 1'b1;
  end

endmodule
