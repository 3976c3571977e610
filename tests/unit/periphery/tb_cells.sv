// ============================================================================
// tb_cells.sv            SRAM wrapper, clock gate and synchronizers
// ============================================================================

module tb_cells (
  output logic finished,
  output int   failures
);

  localparam int PERIOD = 941;

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = !clk;

  task automatic fail(input string message);
    failures++;
    if (failures <= 10)
      $display("cells        FAIL at %0t ps: %s", $time, message);
  endtask

  // ==========================================================================
  // SRAM wrapper
  // ==========================================================================

  logic         ce = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [127:0] wdata = '0;
  logic [127:0] rdata;

  sram_256x128 sram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  logic [127:0] memory[256];
  bit           read_due[int];
  logic [127:0] read_value[int];
  logic [127:0] last_read;
  bit           have_read;
  bit           sram_running;
  int           cycle;
  int           reads_checked;

  always @(posedge clk) begin
    cycle++;

    // Read data after two edges, held until the next read completes
    if (read_due[cycle]) begin
      last_read = read_value[cycle];
      have_read = 1'b1;
      reads_checked++;
    end
    if (have_read && rdata !== last_read)
      fail($sformatf("SRAM rdata %h, expected %h", rdata, last_read));

    if (ce && !we) begin
      read_due[cycle + 2]   = 1'b1;
      read_value[cycle + 2] = memory[addr];
    end
    if (ce && we)
      memory[addr] = wdata;

    // Mostly a small address range, so reads hit recent writes
    if (sram_running) begin
      ce    <= $urandom_range(9) < 7;
      we    <= $urandom_range(1);
      addr  <= $urandom_range(3) == 0 ? 8'($urandom) : 8'($urandom_range(7));
      wdata <= {$urandom, $urandom, $urandom, $urandom};
    end
  end

  task automatic sram_test();
    // Known contents first
    @(negedge clk);
    for (int address = 0; address < 256; address++) begin
      ce    = 1'b1;
      we    = 1'b1;
      addr  = 8'(address);
      wdata = {$urandom, $urandom, $urandom, $urandom};
      @(negedge clk);
    end
    ce = 1'b0;
    @(posedge clk);
    sram_running = 1'b1;
    repeat (5000) @(posedge clk);
    sram_running = 1'b0;
    @(negedge clk);
    ce = 1'b0;
    repeat (4) @(posedge clk);
    if (reads_checked < 1000)
      fail("too few SRAM reads checked");
  endtask

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gate_enable = 1'b0;
  logic gate_test_mode = 1'b0;
  logic gated_clk;
  bit   gate_from_flop;
  int   pulses_expected;
  int   pulses_seen;

  clock_gate gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (gate_test_mode),
    .gated_clk (gated_clk)
  );

  always @(posedge clk) begin
    if (gate_enable || gate_test_mode)
      pulses_expected++;
    if (gate_from_flop)
      gate_enable <= $urandom_range(1);
  end

  // Edges of the gated clock only follow edges of the clock
  always @(gated_clk) begin
    if ($time % (PERIOD / 2) != 0 || clk != gated_clk)
      fail("gated clock edge away from a clock edge");
    if (gated_clk)
      pulses_seen++;
  end

  task automatic gate_test();
    // Enable moved at random points of the cycle, high phase included
    repeat (2000) begin
      @(posedge clk);
      #($urandom_range(PERIOD - 20, 10));
      gate_enable    = $urandom_range(1);
      gate_test_mode = $urandom_range(7) == 0;
    end

    // Enable from a flop, as in the core
    gate_test_mode = 1'b0;
    gate_from_flop = 1'b1;
    repeat (2000) @(posedge clk);
    gate_from_flop = 1'b0;
    @(posedge clk);
    #10;
    if (pulses_seen != pulses_expected)
      fail($sformatf("gated clock gave %0d pulses, expected %0d", pulses_seen, pulses_expected));
  endtask

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic       reset_in_n = 1'b1;
  logic       reset_test_mode = 1'b0;
  logic       reset_early_n;
  logic       reset_out_n;
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;
  logic [3:0] sync_history[int];
  int         sync_checks;
  int         reset_checks;

  reset_synchronizer reset_sync (
    .clk         (clk),
    .rst_in_n    (reset_in_n),
    .test_mode   (reset_test_mode),
    .rst_early_n (reset_early_n),
    .rst_out_n   (reset_out_n)
  );

  synchronizer #(.WIDTH(4)) sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  always @(posedge clk) begin
    sync_history[cycle] = sync_d;
    if (cycle > 4) begin
      if (sync_q != sync_history[cycle - 2])
        fail("synchronizer output is not its input from two edges back");
      sync_checks++;
    end
    sync_d <= 4'($urandom);
  end

  task automatic expect_resets(input logic early_n, input logic out_n, input string when);
    reset_checks++;
    if (reset_early_n !== early_n || reset_out_n !== out_n)
      fail($sformatf("early and domain reset %b%b %s, expected %b%b",
                     reset_early_n, reset_out_n, when, early_n, out_n));
  endtask

  task automatic reset_sync_test();
    // The stages have no reset, so they fill from the input first
    repeat (4) @(posedge clk);
    repeat (50) begin
      // Assertion is synchronized: early tap after two edges, domain after three
      @(posedge clk);
      #($urandom_range(PERIOD - 20, 10));
      reset_in_n = 1'b0;
      #1;
      expect_resets(1'b1, 1'b1, "right after the input fell");
      for (int edge_count = 1; edge_count <= 3; edge_count++) begin
        @(posedge clk);
        #1;
        expect_resets(edge_count < 2, edge_count < 3, $sformatf("%0d edges after the input fell", edge_count));
      end

      // Release in the same order
      repeat ($urandom_range(3)) @(posedge clk);
      #($urandom_range(PERIOD - 20, 10));
      reset_in_n = 1'b1;
      #1;
      expect_resets(1'b0, 1'b0, "right after the input rose");
      for (int edge_count = 1; edge_count <= 3; edge_count++) begin
        @(posedge clk);
        #1;
        expect_resets(edge_count >= 2, edge_count >= 3, $sformatf("%0d edges after the input rose", edge_count));
      end
    end

    // Bypass in test mode
    reset_test_mode = 1'b1;
    repeat (20) begin
      #($urandom_range(3 * PERIOD, 10));
      reset_in_n = !reset_in_n;
      #1;
      if (reset_out_n != reset_in_n || reset_early_n != reset_in_n)
        fail("reset synchronizer not bypassed in test mode");
    end
    reset_in_n = 1'b1;
    repeat (3) @(posedge clk);
    reset_test_mode = 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    finished = 1'b0;
    failures = 0;
    fork
      sram_test();
      gate_test();
      reset_sync_test();
    join
    $display("cells        %0d SRAM reads, %0d gated pulses, %0d synchronizer samples, %0d reset samples checked",
             reads_checked, pulses_seen, sync_checks, reset_checks);
    finished = 1'b1;
  end

endmodule
