// ============================================================================
// accumulator_bench.sv   Running sums under adds one to four cycles apart
// ============================================================================

// verilator lint_off ZERODLY

module accumulator_bench;

  import pmi_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime PERIOD    = 941ps;
  localparam realtime SKEW      = 100ps;
  localparam int      WORDS     = HYPOTHESES / 8;
  localparam int      REPORTS   = 3;
  localparam int      SUBBANDS  = 4;
  localparam int      SLOTS     = 80;
  localparam int      MASK_SIZE = 12;
  localparam int      MAX_FAILS = 20;

  int seed = 1;

  // ==========================================================================
  // DUT and sum SRAMs
  // ==========================================================================

  logic                  clk           = 1'b0;
  logic                  rst_n         = 1'b0;
  logic [LANES-1:0]      mi_valid      = '0;
  logic [LANES-1:0][6:0] mi_hyp        = '0;
  logic [LANES-1:0][7:0] mi_value      = '0;
  logic [LANES-1:0]      mi_last       = '0;
  logic [LANES-1:0]      retire;
  logic                  flush_request = 1'b0;
  logic [4:0]            flush_subband = '0;
  logic                  flush_last    = 1'b0;
  logic                  flush_done;
  logic                  select_start;
  logic                  select_done   = 1'b0;
  logic                  sum_ce;
  logic                  sum_we;
  logic [7:0]            sum_addr;
  logic [127:0]          sum_wdata;
  logic                  wide_ce;
  logic                  wide_we;
  logic [7:0]            wide_addr;
  logic [127:0]          wide_wdata;
  logic [127:0]          wide_rdata;
  logic [127:0]          sum_rdata;

  accumulator dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .mi_valid      (mi_valid),
    .mi_hyp        (mi_hyp),
    .mi_value      (mi_value),
    .mi_last       (mi_last),
    .retire        (retire),
    .flush_request (flush_request),
    .flush_subband (flush_subband),
    .flush_last    (flush_last),
    .flush_done    (flush_done),
    .select_start  (select_start),
    .select_done   (select_done),
    .sum_ce        (sum_ce),
    .sum_we        (sum_we),
    .sum_addr      (sum_addr),
    .sum_wdata     (sum_wdata),
    .wide_ce       (wide_ce),
    .wide_we       (wide_we),
    .wide_addr     (wide_addr),
    .wide_wdata    (wide_wdata),
    .wide_rdata    (wide_rdata)
  );

  sram_256x128 sum_sram (
    .clk   (clk),
    .ce    (sum_ce),
    .we    (sum_we),
    .addr  (sum_addr),
    .wdata (sum_wdata),
    .rdata (sum_rdata)
  );

  sram_256x128 wide_sram (
    .clk   (clk),
    .ce    (wide_ce),
    .we    (wide_we),
    .addr  (wide_addr),
    .wdata (wide_wdata),
    .rdata (wide_rdata)
  );

  initial forever begin
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
  end

  task automatic step();
    @(posedge clk);
    #(SKEW);
  endtask

  // ==========================================================================
  // Random numbers and failures
  // ==========================================================================

  int unsigned rng_state = 32'h1b87_3593;

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(int unsigned limit);
    return int'(random_word() % limit);
  endfunction

  int     fail_count = 0;
  longint edge_count = 0;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= MAX_FAILS)
      $display("HOPS accumulator FAIL: %s (edge %0d)", message, edge_count);
  endfunction

  // ==========================================================================
  // Model and monitor
  // ==========================================================================

  longint      running   [HYPOTHESES];
  longint      last_add  [HYPOTHESES];
  logic [15:0] band      [HYPOTHESES];
  logic [31:0] wide      [HYPOTHESES];
  bit          in_mask   [HYPOTHESES];
  bit          band_seen [HYPOTHESES];
  bit          wide_seen [HYPOTHESES];
  longint      spacing   [5];
  longint      adds         = 0;
  longint      retired      = 0;
  longint      flushes      = 0;
  longint      sums_checked = 0;
  longint      saturated    = 0;
  int          subband      = 0;

  function automatic logic [15:0] usat16(longint value);
    return value > 64'sd65535 ? 16'hFFFF : value[15:0];
  endfunction

  function automatic logic [31:0] usat32(longint value);
    return value > 64'sd4294967295 ? 32'hFFFF_FFFF : value[31:0];
  endfunction

  // Sums of one subband, frozen when the bench requests its flush
  function automatic void freeze_sums(int index);
    subband = index;
    foreach (running[h]) begin
      band[h]      = usat16(running[h]);
      wide[h]      = index == 0 ? {16'd0, band[h]} : usat32(longint'(wide[h]) + longint'(band[h]));
      saturated   += in_mask[h] && running[h] > 65535;
      running[h]   = 0;
      last_add[h]  = -10;
      band_seen[h] = 1'b0;
      wide_seen[h] = 1'b0;
    end
  endfunction

  function automatic void check_flush();
    flushes++;
    foreach (in_mask[h]) begin
      if (!in_mask[h]) continue;
      if (!band_seen[h]) fail($sformatf("subband %0d sum of hypothesis %0d not written", subband, h));
      if (!wide_seen[h]) fail($sformatf("wideband sum of hypothesis %0d not written", h));
    end
  endfunction

  always @(posedge clk) begin : monitor
    int h;
    int gap;

    edge_count++;

    if (rst_n && sum_ce && sum_we) begin
      if (int'(sum_addr) / WORDS != subband)
        fail($sformatf("SRAM 8 word %0d written in the flush of subband %0d", sum_addr, subband));
      for (int i = 0; i < 8; i++) begin
        h = 8 * (int'(sum_addr) % WORDS) + i;
        if (!in_mask[h]) continue;
        band_seen[h] = 1'b1;
        sums_checked++;
        if (sum_wdata[16 * i +: 16] != band[h])
          fail($sformatf("subband %0d: sum of hypothesis %0d is %0d, expected %0d",
                         subband, h, sum_wdata[16 * i +: 16], band[h]));
      end
    end

    if (rst_n && wide_ce && wide_we) begin
      for (int i = 0; i < 4; i++) begin
        h = 4 * int'(wide_addr) + i;
        if (h >= HYPOTHESES || !in_mask[h]) continue;
        wide_seen[h] = 1'b1;
        sums_checked++;
        if (wide_wdata[32 * i +: 32] != wide[h])
          fail($sformatf("subband %0d: wideband sum of hypothesis %0d is %0d, expected %0d",
                         subband, h, wide_wdata[32 * i +: 32], wide[h]));
      end
    end

    for (int l = 0; l < LANES; l++) begin
      retired += longint'(rst_n && retire[l]);
      if (rst_n && mi_valid[l]) begin
        h   = int'(mi_hyp[l]);
        gap = int'(edge_count - last_add[h]);
        if (gap >= 1 && gap <= 4) spacing[gap]++;
        last_add[h] = edge_count;
        running[h] += longint'(mi_value[l]);
        adds++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // One add a cycle at most. Most adds go to three hot hypotheses, so that a
  // sum is added to again after one, two, three or more cycles.
  longint runs_sent = 0;

  task automatic send_add(int h, logic [7:0] value, bit last);
    int lane;
    lane           = h % LANES;
    mi_valid       = '0;
    mi_last        = '0;
    mi_valid[lane] = 1'b1;
    mi_hyp[lane]   = 7'(h);
    mi_value[lane] = value;
    mi_last[lane]  = last;
    runs_sent     += longint'(last);
    step();
    mi_valid       = '0;
    mi_last        = '0;
  endtask

  task automatic run_subband(int members[MASK_SIZE], bit saturate);
    int          slot_hyp [$];
    int          hot [3];
    int          choice;
    logic [7:0]  value;

    // Emptied by hand, because Verilator 5.032 keeps it from the last call
    slot_hyp.delete();
    foreach (hot[i]) hot[i] = members[random_below(MASK_SIZE)];
    for (int slot = 0; slot < (saturate ? 4 * SLOTS : SLOTS); slot++) begin
      choice = random_below(100);
      if (saturate)         slot_hyp.push_back(hot[0]);
      else if (choice < 70) slot_hyp.push_back(hot[random_below(3)]);
      else if (choice < 85) slot_hyp.push_back(members[random_below(MASK_SIZE)]);
      else                  slot_hyp.push_back(-1);
    end
    foreach (members[i]) slot_hyp.push_back(members[i]);

    foreach (slot_hyp[s]) begin
      if (slot_hyp[s] < 0) begin
        step();
        continue;
      end
      value = saturate ? 8'(255 - random_below(4)) : 8'(random_word());
      send_add(slot_hyp[s], value, s == slot_hyp.size() - 1 || slot_hyp[s + 1] != slot_hyp[s]);
    end
  endtask

  // The flush is requested once every run has retired, and held until done
  task automatic flush(int index, bit last);
    int wait_cycles;
    wait_cycles = 0;
    while (retired < runs_sent) begin
      step();
      if (++wait_cycles > 100) begin
        fail($sformatf("%0d of %0d results retired", retired, runs_sent));
        break;
      end
    end
    freeze_sums(index);
    flush_request = 1'b1;
    flush_subband = 5'(index);
    flush_last    = last;
    wait_cycles   = 0;
    do begin
      step();
      if (++wait_cycles > 200) begin
        fail($sformatf("flush of subband %0d not done", index));
        break;
      end
    end while (!flush_done);
    flush_request = 1'b0;
    flush_last    = 1'b0;
    repeat (2) step();
    check_flush();
    if (last) begin
      repeat (5) step();
      select_done = 1'b1;
      step();
      select_done = 1'b0;
    end
  endtask

  initial begin
    int members [MASK_SIZE];
    int h;

    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ (32'(seed) * 32'h9E37_79B9);
    foreach (running[i]) begin
      running[i]  = 0;
      last_add[i] = -10;
      in_mask[i]  = 1'b0;
    end
    foreach (spacing[i]) spacing[i] = 0;

    repeat (5) step();
    rst_n = 1'b1;
    repeat (3) step();

    for (int report = 0; report < REPORTS; report++) begin
      foreach (in_mask[i]) in_mask[i] = 1'b0;
      foreach (members[i]) begin
        do h = random_below(HYPOTHESES); while (in_mask[h]);
        in_mask[h] = 1'b1;
        members[i] = h;
      end
      for (int j = 0; j < SUBBANDS; j++) begin
        run_subband(members, report == REPORTS - 1 && j == 1);
        flush(j, j == SUBBANDS - 1);
      end
    end

    if (spacing[1] == 0 || spacing[2] == 0 || spacing[3] == 0)
      fail("adds one, two and three cycles apart not all seen");
    if (saturated == 0)
      fail("no subband sum saturated");
    $display("HOPS accumulator: %0d adds, %0d / %0d / %0d / %0d one to four cycles after the last into that sum, %0d flushes, %0d sums checked, %s",
             adds, spacing[1], spacing[2], spacing[3], spacing[4], flushes, sums_checked,
             fail_count == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
