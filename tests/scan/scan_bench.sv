// ============================================================================
// scan_bench.sv          Scan chain flush and pattern bench
// ============================================================================

`timescale 1ns / 1ps

module scan_bench;

  localparam int CHAINS     = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int PATTERN    = 2048;
  localparam int CYCLES     = 3 * MAX_LENGTH + PATTERN + 1;
  localparam int MAX_SHOWN  = 5;

  // ==========================================================================
  // Block under test
  // ==========================================================================

  logic              clk_core = 1'b0;
  logic              clk_ring = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               est_ready;
  wire               rpt_in_ready;
  wire               rpt_out_valid;
  wire  [63:0]       rpt_out_data;
  wire               ring_out_valid;
  wire  [47:0]       ring_out_data;

  pmi dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (1'b1),
    .rst_ring_n     (1'b1),
    .scan_enable    (1'b1),
    .test_mode      (1'b1),
    .est_valid      (1'b0),
    .est_ready      (est_ready),
    .est_data       (128'd0),
    .est_tone       (8'd0),
    .est_row        (2'd0),
    .est_last       (1'b0),
    .rpt_in_valid   (1'b0),
    .rpt_in_data    (64'd0),
    .rpt_in_ready   (rpt_in_ready),
    .rpt_out_valid  (rpt_out_valid),
    .rpt_out_data   (rpt_out_data),
    .rpt_out_ready  (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Shift history
  // ==========================================================================

  // Sample t is taken before shift t, so a chain of length L returns the bit
  // of shift t - L, inverted when L is odd.
  logic [CHAINS-1:0] shifted  [CYCLES];
  logic [CHAINS-1:0] sampled  [CYCLES];
  int                length   [CHAINS];
  logic [31:0]       state    [CHAINS];
  int                cycle;

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // One 10 ns shift, with the ring edge 2 ns after the core edge
  task automatic shift(input logic [CHAINS-1:0] bits);
    sampled[cycle] = scan_out;
    shifted[cycle] = bits;
    scan_in = bits;
    #2 clk_core = 1'b1;
    #2 clk_ring = 1'b1;
    #3 clk_core = 1'b0;
    #2 clk_ring = 1'b0;
    #1 cycle++;
  endtask

  // ==========================================================================
  // Flush, pattern and check
  // ==========================================================================

  int marker;
  int longest;
  int found;
  int total;
  int errors;
  int expected_flops;

  initial begin
    cycle  = 0;
    errors = 0;
    if (!$value$plusargs("flops=%d", expected_flops))
      expected_flops = -1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      state[chain]  = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
    end

    // Fill with zeros, then one marker bit
    repeat (MAX_LENGTH)
      shift('0);
    marker = cycle;
    shift('1);

    // Flush until every chain has returned the marker
    found   = 0;
    longest = 0;
    while (found < CHAINS && cycle <= marker + MAX_LENGTH) begin
      shift('0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && sampled[cycle - 1][chain] !== sampled[marker][chain]) begin
          length[chain] = cycle - 1 - marker;
          longest = length[chain] > longest ? length[chain] : longest;
          found++;
        end
      end
    end

    // Pseudo-random pattern, then zeros to bring all of it out
    repeat (PATTERN) begin
      logic [CHAINS-1:0] bits;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        bits[chain]  = state[chain][31];
      end
      shift(bits);
    end
    repeat (longest + 1)
      shift('0);

    // Every sample from the chain's length on must match
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int unknown;
      wrong   = 0;
      unknown = 0;
      if (length[chain] == 0) begin
        $display("SCAN FAIL chain %0d never returned the marker within %0d shifts", chain, MAX_LENGTH);
        errors++;
        continue;
      end
      total += length[chain];
      for (int t = length[chain]; t < cycle; t++) begin
        logic expected;
        expected = shifted[t - length[chain]][chain] ^ length[chain][0];
        if ($isunknown(sampled[t][chain]))
          unknown++;
        else if (sampled[t][chain] !== expected)
          wrong++;
        if (sampled[t][chain] !== expected && wrong + unknown <= MAX_SHOWN)
          $display("SCAN      chain %0d sample %0d: got %b, expected %b", chain, t, sampled[t][chain], expected);
      end
      $display("SCAN %s chain %0d length %0d, %0d samples, %0d wrong, %0d unknown",
               wrong + unknown == 0 ? "PASS" : "FAIL", chain, length[chain],
               cycle - length[chain], wrong, unknown);
      if (wrong + unknown != 0)
        errors++;
    end

    // Every scan flop of the netlist sits in exactly one chain
    if (expected_flops >= 0 && total != expected_flops) begin
      $display("SCAN FAIL chains hold %0d flops, netlist has %0d scan flops", total, expected_flops);
      errors++;
    end
    $display("SCAN %s %0d chains, %0d flops, %0d shifts, %0d failures",
             errors == 0 ? "PASS" : "FAIL", CHAINS, total, cycle, errors);
    $finish;
  end

endmodule
