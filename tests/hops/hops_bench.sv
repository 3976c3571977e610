// ============================================================================
// hops_bench.sv          Chain hop, ring hop and running-sum latency
// ============================================================================

// verilator lint_off ZERODLY

module hops_bench;

  import pmi_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime CORE_PERIOD = 941ps;
  localparam realtime RING_PERIOD = 5000ps;
  localparam realtime CORE_SKEW   = 100ps;
  localparam realtime RING_SKEW   = 500ps;

  localparam int CHAIN_LIMIT = 3;
  localparam int RING_HOP    = 3;
  localparam int MAX_FAILS   = 20;
  localparam int WATCHDOG    = 400_000;

  localparam logic [1:0] KIND_WRITE    = 2'd0;
  localparam logic [1:0] KIND_READ     = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;

  int chain_reports = 300;
  int ring_frames   = 400;
  int seed          = 1;

  // ==========================================================================
  // Ports and DUT
  // ==========================================================================

  logic         clk_core      = 1'b0;
  logic         clk_ring      = 1'b0;
  logic         rst_core_n    = 1'b0;
  logic         rst_ring_n    = 1'b0;
  logic         est_valid     = 1'b0;
  logic         est_ready;
  logic [127:0] est_data      = '0;
  logic [7:0]   est_tone      = '0;
  logic [1:0]   est_row       = '0;
  logic         est_last      = 1'b0;
  logic         rpt_in_valid  = 1'b0;
  logic [63:0]  rpt_in_data   = '0;
  logic         rpt_in_ready;
  logic         rpt_out_valid;
  logic [63:0]  rpt_out_data;
  logic         rpt_out_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data  = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [15:0]  scan_out;

  pmi dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .scan_enable    (1'b0),
    .test_mode      (1'b0),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .est_data       (est_data),
    .est_tone       (est_tone),
    .est_row        (est_row),
    .est_last       (est_last),
    .rpt_in_valid   (rpt_in_valid),
    .rpt_in_data    (rpt_in_data),
    .rpt_in_ready   (rpt_in_ready),
    .rpt_out_valid  (rpt_out_valid),
    .rpt_out_data   (rpt_out_data),
    .rpt_out_ready  (rpt_out_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Random numbers and failures
  // ==========================================================================

  int unsigned rng_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(int unsigned limit);
    return int'(random_word() % limit);
  endfunction

  longint core_edge = 0;
  longint ring_edge = 0;
  int     fail_count = 0;
  int     chain_fails = 0;
  int     ring_fails = 0;
  int     write_fails = 0;
  int     sum_fails = 0;

  function automatic void fail(string area, string message);
    fail_count++;
    if (area == "chain") chain_fails++;
    if (area == "ring")  ring_fails++;
    if (area == "write") write_fails++;
    if (area == "sums")  sum_fails++;
    if (fail_count <= MAX_FAILS)
      $display("HOPS %s FAIL: %s (core edge %0d, ring edge %0d)", area, message, core_edge, ring_edge);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial forever begin
    #(CORE_PERIOD / 2) clk_core = 1'b1;
    #(CORE_PERIOD / 2) clk_core = 1'b0;
  end

  // The ring starts at an odd offset so that its edges drift across the core
  // cycle.
  initial begin
    #(1733ps);
    forever begin
      clk_ring = 1'b1;
      #(RING_PERIOD / 2);
      clk_ring = 1'b0;
      #(RING_PERIOD / 2);
    end
  end

  task automatic core_step();
    @(posedge clk_core);
    #(CORE_SKEW);
  endtask

  task automatic ring_step();
    @(posedge clk_ring);
    #(RING_SKEW);
  endtask

  // ==========================================================================
  // Chain monitor
  // ==========================================================================

  // The latency is the number of clk_core edges from the one that takes a
  // report on rpt_in to the one that takes it from rpt_out.
  logic [63:0] chain_data [$];
  longint      chain_edge [$];
  longint      chain_taken    = 0;
  longint      chain_out      = 0;
  longint      own_reports    = 0;
  int          chain_min      = 1_000_000;
  int          chain_max      = 0;
  bit          chain_phase    = 1'b0;
  longint      est_taken      = 0;

  always @(posedge clk_core) begin : chain_monitor
    int latency;

    core_edge++;

    if (rpt_out_valid && rpt_out_ready) begin
      if (chain_data.size() > 0 && rpt_out_data == chain_data[0]) begin
        latency = int'(core_edge - chain_edge[0]);
        if (latency < chain_min) chain_min = latency;
        if (latency > chain_max) chain_max = latency;
        if (latency > CHAIN_LIMIT)
          fail("chain", $sformatf("report %0d took %0d cycles", chain_out, latency));
        void'(chain_data.pop_front());
        void'(chain_edge.pop_front());
        chain_out++;
      end else if (chain_phase) begin
        fail("chain", $sformatf("report %0d: expected %h, got %h", chain_out,
                                chain_data.size() > 0 ? chain_data[0] : 64'd0, rpt_out_data));
        if (chain_data.size() > 0) begin
          void'(chain_data.pop_front());
          void'(chain_edge.pop_front());
        end
      end else begin
        own_reports++;
      end
    end

    if (rpt_in_valid && rpt_in_ready) begin
      chain_data.push_back(rpt_in_data);
      chain_edge.push_back(core_edge);
      chain_taken++;
    end

    if (est_valid && est_ready) est_taken++;

    if (core_edge > WATCHDOG) begin
      fail("bench", "watchdog expired");
      finish_run();
    end
  end

  // ==========================================================================
  // Ring monitor and register model
  // ==========================================================================

  logic [31:0] registers [256];
  logic [47:0] ring_expected [$];
  longint      ring_sampled  [$];
  bit          ring_is_read  [$];
  longint      ring_out_count   = 0;
  longint      ring_forwards    = 0;
  longint      ring_responses   = 0;
  longint      ring_writes      = 0;
  longint      write_readbacks  = 0;
  longint      last_write_edge  = -10;
  logic [7:0]  last_write_addr  = '0;
  int          ring_min         = 1_000_000;
  int          ring_max         = 0;

  function automatic logic [31:0] writable_bits(logic [7:0] address);
    case (address)
      ADDR_CONTROL: return 32'h0000_0031;
      ADDR_SUBBAND: return 32'h0000_1F03;
      ADDR_NOISE:   return 32'h00FF_FFFF;
      ADDR_MASK0,
      ADDR_MASK1,
      ADDR_MASK2:   return 32'hFFFF_FFFF;
      default:      return 32'h0000_0000;
    endcase
  endfunction

  function automatic void reset_registers();
    foreach (registers[a]) registers[a] = '0;
    registers[ADDR_CONTROL] = 32'h0000_0001;
    registers[ADDR_SUBBAND] = 32'h0000_0802;
    registers[ADDR_NOISE]   = 32'h0000_1000;
    registers[ADDR_MASK0]   = 32'hFFFF_FFFF;
    registers[ADDR_MASK1]   = 32'hFFFF_FFFF;
    registers[ADDR_MASK2]   = 32'hFFFF_FFFF;
    registers[ADDR_ID]      = ID_VALUE;
  endfunction

  function automatic logic [47:0] frame(logic [1:0] kind, logic [2:0] hop, logic [2:0] spare,
                                        logic [7:0] address, logic [31:0] data);
    return {kind, hop, spare, address, data};
  endfunction

  always @(posedge clk_ring) begin : ring_monitor
    int          latency;
    logic [1:0]  kind;
    logic [2:0]  hop;
    logic [7:0]  address;
    logic [31:0] data;

    ring_edge++;

    // Frame out, sampled here as the next instance would sample it
    if (ring_out_valid) begin
      if (ring_expected.size() == 0) begin
        fail("ring", $sformatf("unexpected frame %h", ring_out_data));
      end else begin
        latency = int'(ring_edge - ring_sampled[0]);
        if (latency < ring_min) ring_min = latency;
        if (latency > ring_max) ring_max = latency;
        if (ring_out_data != ring_expected[0])
          fail(ring_is_read[0] ? "write" : "ring",
               $sformatf("frame %0d: expected %h, got %h", ring_out_count, ring_expected[0],
                         ring_out_data));
        if (latency != RING_HOP)
          fail("ring", $sformatf("frame %0d took %0d cycles", ring_out_count, latency));
        void'(ring_expected.pop_front());
        void'(ring_sampled.pop_front());
        void'(ring_is_read.pop_front());
        ring_out_count++;
      end
    end

    if (ring_expected.size() > 0 && ring_edge - ring_sampled[0] > 2 * RING_HOP + 2) begin
      fail("ring", $sformatf("frame %h lost", ring_expected[0]));
      void'(ring_expected.pop_front());
      void'(ring_sampled.pop_front());
      void'(ring_is_read.pop_front());
    end

    // Frame in, handled in arrival order
    if (ring_in_valid) begin
      {kind, hop} = ring_in_data[47:43];
      address     = ring_in_data[39:32];
      data        = ring_in_data[31:0];
      if (kind >= KIND_RESPONSE) begin
        ring_expected.push_back(ring_in_data);
        ring_sampled.push_back(ring_edge);
        ring_is_read.push_back(1'b0);
        ring_forwards++;
      end else if (hop != 3'd0) begin
        ring_expected.push_back({kind, hop - 3'd1, ring_in_data[42:0]});
        ring_sampled.push_back(ring_edge);
        ring_is_read.push_back(1'b0);
        ring_forwards++;
      end else if (kind == KIND_READ) begin
        ring_expected.push_back(frame(KIND_RESPONSE, 3'd0, 3'd0, address, registers[address]));
        ring_sampled.push_back(ring_edge);
        ring_is_read.push_back(1'b1);
        ring_responses++;
        if (last_write_edge == ring_edge - 1 && last_write_addr == address)
          write_readbacks++;
      end else begin
        registers[address] = (registers[address] & ~writable_bits(address))
                           | (data & writable_bits(address));
        ring_writes++;
        last_write_edge = ring_edge;
        last_write_addr = address;
      end
    end
  end

  // ==========================================================================
  // Running-sum monitor
  // ==========================================================================

  // Every lane result seen on the lane outputs is added to a model sum. At a
  // flush, each word written to SRAM 8 and SRAM 9 must hold the model's
  // subband and wideband sums (specification, sections 4.4 and 8).
  longint      running   [HYPOTHESES];
  bit          added     [HYPOTHESES];
  logic [15:0] band      [HYPOTHESES];
  bit          band_used [HYPOTHESES];
  logic [31:0] wide      [HYPOTHESES];
  bit          wide_used [HYPOTHESES];
  bit          band_seen [HYPOTHESES];
  logic [31:0] wide_word [24][4];
  bit          wide_seen [24];
  bit          in_flush        = 1'b0;
  int          flush_subband   = -1;
  longint      sum_adds        = 0;
  longint      back_to_back    = 0;
  longint      flushes         = 0;
  longint      sum_reports     = 0;
  longint      sums_checked    = 0;
  int          report_hyps [$];
  bit          last_valid  [LANES];
  logic [6:0]  last_hyp    [LANES];

  function automatic logic [15:0] usat16(longint value);
    return value > 64'sd65535 ? 16'hFFFF : value[15:0];
  endfunction

  function automatic logic [31:0] usat32(longint value);
    return value > 64'sd4294967295 ? 32'hFFFF_FFFF : value[31:0];
  endfunction

  function automatic void open_flush();
    foreach (running[h]) begin
      band[h]      = usat16(running[h]);
      band_used[h] = added[h];
      band_seen[h] = 1'b0;
      running[h]   = 0;
      added[h]     = 1'b0;
    end
    foreach (wide_seen[w]) wide_seen[w] = 1'b0;
    flush_subband = -1;
    in_flush      = 1'b1;
  endfunction

  function automatic void close_flush();
    int used;
    in_flush = 1'b0;
    flushes++;
    if (flush_subband < 0) begin
      fail("sums", $sformatf("flush %0d wrote no subband sum", flushes - 1));
      return;
    end

    used = 0;
    foreach (band_used[h]) used += band_used[h];
    if (flush_subband == 0) begin
      sum_reports++;
      if (report_hyps.size() == 0)
        fail("sums", "subband 0 flushed with no report sent");
      else if (used != report_hyps.pop_front())
        fail("sums", $sformatf("report %0d: %0d hypotheses added", sum_reports - 1, used));
      foreach (wide_used[h]) wide_used[h] = band_used[h];
    end

    foreach (band_used[h]) begin
      if (!band_used[h]) continue;
      if (!band_seen[h])
        fail("sums", $sformatf("subband %0d sum of hypothesis %0d not written", flush_subband, h));
      if (!wide_used[h]) begin
        fail("sums", $sformatf("hypothesis %0d added in subband %0d only", h, flush_subband));
        continue;
      end
      if (flush_subband == 0)
        wide[h] = {16'd0, band[h]};
      else
        wide[h] = usat32(longint'(wide[h]) + longint'(band[h]));
      if (!wide_seen[h / 4]) begin
        fail("sums", $sformatf("wideband sum of hypothesis %0d not written", h));
        continue;
      end
      sums_checked++;
      if (wide_word[h / 4][h % 4] != wide[h])
        fail("sums", $sformatf("subband %0d: wideband sum of hypothesis %0d is %0d, expected %0d",
                               flush_subband, h, wide_word[h / 4][h % 4], wide[h]));
    end
  endfunction

  always @(posedge clk_core) begin : sum_monitor
    int group;
    int subband;
    int h;

    // Flush writes, ahead of the adds of this edge
    if (dut.u_sum_sram.ce && dut.u_sum_sram.we) begin
      if (!in_flush) open_flush();
      subband = int'(dut.u_sum_sram.addr) / 12;
      group   = int'(dut.u_sum_sram.addr) % 12;
      if (flush_subband >= 0 && subband != flush_subband)
        fail("sums", $sformatf("SRAM 8 write to word %0d during the flush of subband %0d",
                               dut.u_sum_sram.addr, flush_subband));
      flush_subband = subband;
      for (int i = 0; i < 8; i++) begin
        h = 8 * group + i;
        if (!band_used[h]) continue;
        band_seen[h] = 1'b1;
        sums_checked++;
        if (dut.u_sum_sram.wdata[16 * i +: 16] != band[h])
          fail("sums", $sformatf("subband %0d: sum of hypothesis %0d is %0d, expected %0d",
                                 subband, h, dut.u_sum_sram.wdata[16 * i +: 16], band[h]));
      end
    end

    if (dut.u_wide_sram.ce && dut.u_wide_sram.we) begin
      if (!in_flush) open_flush();
      if (dut.u_wide_sram.addr >= 8'd24) begin
        fail("sums", $sformatf("SRAM 9 write to word %0d", dut.u_wide_sram.addr));
      end else begin
        wide_seen[dut.u_wide_sram.addr] = 1'b1;
        for (int i = 0; i < 4; i++)
          wide_word[dut.u_wide_sram.addr][i] = dut.u_wide_sram.wdata[32 * i +: 32];
      end
    end

    // Lane results
    for (int l = 0; l < LANES; l++) begin
      if (dut.mi_valid[l]) begin
        if (in_flush) close_flush();
        h = int'(dut.mi_hyp[l]);
        if (h >= HYPOTHESES) begin
          fail("sums", $sformatf("lane %0d result for hypothesis %0d", l, h));
        end else begin
          running[h] += longint'(dut.mi_value[l]);
          added[h]    = 1'b1;
          sum_adds++;
          if (last_valid[l] && last_hyp[l] == dut.mi_hyp[l]) back_to_back++;
        end
      end
      last_valid[l] = dut.mi_valid[l];
      last_hyp[l]   = dut.mi_hyp[l];
    end
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic send_report(logic [63:0] data);
    longint target;
    target       = chain_taken + 1;
    rpt_in_valid = 1'b1;
    rpt_in_data  = data;
    do core_step(); while (chain_taken < target);
    rpt_in_valid = 1'b0;
    rpt_in_data  = {random_word(), random_word()};
  endtask

  task automatic send_frame(logic [47:0] data);
    ring_in_valid = 1'b1;
    ring_in_data  = data;
    ring_step();
    ring_in_valid = 1'b0;
    ring_in_data  = {random_word(), random_word()};
  endtask

  task automatic send_word(logic [127:0] data, int tone, int row, bit last);
    longint target;
    target    = est_taken + 1;
    est_valid = 1'b1;
    est_data  = data;
    est_tone  = 8'(tone);
    est_row   = 2'(row);
    est_last  = last;
    do core_step(); while (est_taken < target);
    est_valid = 1'b0;
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  task automatic run_chain();
    chain_phase = 1'b1;
    for (int i = 0; i < chain_reports; i++) begin
      if (random_below(2) == 1)
        repeat (1 + random_below(4)) core_step();
      send_report({random_word(), random_word()});
    end
    repeat (20) core_step();
    chain_phase = 1'b0;
  endtask

  // Reads and writes avoid CONTROL, COMMIT and the status registers, so the
  // active configuration and the core stay as they are.
  task automatic run_ring();
    logic [7:0] read_addresses  [10] = '{ADDR_CONTROL, ADDR_SUBBAND, ADDR_NOISE, ADDR_COMMIT,
                                         ADDR_MASK0, ADDR_MASK1, ADDR_MASK2, ADDR_ID,
                                         8'h07, 8'hA5};
    logic [7:0] write_addresses [8]  = '{ADDR_SUBBAND, ADDR_NOISE, ADDR_MASK0, ADDR_MASK1,
                                         ADDR_MASK2, ADDR_ID, 8'h0B, 8'hF0};
    logic [7:0] address;
    int         choice;
    int         sent;

    sent = 0;
    while (sent < ring_frames) begin
      if (random_below(2) == 1)
        repeat (1 + random_below(3)) ring_step();
      choice = random_below(100);
      if (choice < 35) begin
        send_frame(frame(2'(random_below(2)), 3'(1 + random_below(7)), 3'(random_word()),
                         8'(random_word()), random_word()));
      end else if (choice < 50) begin
        send_frame(frame(2'(2 + random_below(2)), 3'(random_word()), 3'(random_word()),
                         8'(random_word()), random_word()));
      end else if (choice < 75) begin
        address = write_addresses[random_below(8)];
        send_frame(frame(KIND_WRITE, 3'd0, 3'(random_word()), address, random_word()));
        if (random_below(2) == 1) begin
          send_frame(frame(KIND_READ, 3'd0, 3'(random_word()), address, random_word()));
          sent++;
        end
      end else begin
        send_frame(frame(KIND_READ, 3'd0, 3'(random_word()), read_addresses[random_below(10)],
                         random_word()));
      end
      sent++;
    end
    repeat (10) ring_step();
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    send_frame(frame(KIND_WRITE, 3'd0, 3'd0, address, data));
  endtask

  // One estimate: four rows of random coefficients at a random scale, so
  // that the mutual information spreads over its range.
  task automatic send_estimates(int count);
    logic [127:0] data;
    int           shift;
    for (int tone = 0; tone < count; tone++) begin
      shift = 1 + random_below(6);
      for (int row = 0; row < 4; row++) begin
        for (int part = 0; part < 8; part++)
          data[16 * part +: 16] = 16'($signed(16'(random_word())) >>> shift);
        send_word(data, tone, row, tone == count - 1 && row == 3);
      end
    end
  endtask

  // Report A uses the reset configuration, all 96 hypotheses and subbands of
  // 8. Report B allows four hypotheses of each rank and subbands of 1 and 2.
  task automatic run_sums();
    longint own_before;
    own_before = own_reports;

    report_hyps.push_back(HYPOTHESES);
    send_estimates(20);

    // Past the snapshot window of report A before the COMMIT
    repeat (400) core_step();
    write_register(ADDR_SUBBAND, 32'h0000_0100);
    write_register(ADDR_NOISE,   32'h0000_1000);
    write_register(ADDR_MASK0,   32'h0000_000F);
    write_register(ADDR_MASK1,   32'h0000_00F0);
    write_register(ADDR_MASK2,   32'h00F0_0F00);
    write_register(ADDR_COMMIT,  32'h0000_0000);
    repeat (4) ring_step();

    report_hyps.push_back(16);
    send_estimates(9);

    for (int cycle = 0; own_reports < own_before + 2; cycle++) begin
      if (cycle == 100_000) begin
        fail("sums", $sformatf("%0d of 2 reports sent", own_reports - own_before));
        break;
      end
      core_step();
    end
    repeat (200) core_step();
    if (in_flush) close_flush();
  endtask

  // ==========================================================================
  // Summary
  // ==========================================================================

  function automatic string verdict(int failures);
    return failures == 0 ? "PASS" : "FAIL";
  endfunction

  function automatic void finish_run();
    if (chain_out != chain_reports)
      fail("chain", $sformatf("%0d of %0d reports left rpt_out", chain_out, chain_reports));
    if (own_reports != 2)
      fail("sums", $sformatf("%0d own reports, expected 2", own_reports));
    if (ring_expected.size() > 0)
      fail("ring", $sformatf("%0d frames still expected", ring_expected.size()));
    if (write_readbacks == 0)
      fail("write", "no read in the cycle after a write");
    if (back_to_back == 0)
      fail("sums", "no back-to-back adds into one sum");
    if (flushes != 8 || sum_reports != 2)
      fail("sums", $sformatf("%0d flushes in %0d reports, expected 8 in 2", flushes, sum_reports));

    $display("HOPS chain: %0d reports, latency %0d..%0d cycles, %s",
             chain_out, chain_min, chain_max, verdict(chain_fails));
    $display("HOPS ring: %0d frames (%0d forwarded, %0d responses), latency %0d..%0d cycles, %s",
             ring_out_count, ring_forwards, ring_responses, ring_min, ring_max, verdict(ring_fails));
    $display("HOPS ring write: %0d writes at hop 0, %0d read back in the next cycle, %s",
             ring_writes, write_readbacks, verdict(write_fails));
    $display("HOPS sums: %0d adds, %0d back-to-back into one sum, %0d flushes, %0d sums checked, %s",
             sum_adds, back_to_back, flushes, sums_checked, verdict(sum_fails));
    $display("HOPS top: %s", verdict(fail_count));
    $finish;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reports=%d", chain_reports));
    void'($value$plusargs("frames=%d", ring_frames));
    rng_state = rng_state ^ (32'(seed) * 32'h9E37_79B9);
    reset_registers();
    foreach (last_valid[l]) last_valid[l] = 1'b0;
    foreach (wide_used[h]) wide_used[h] = 1'b0;
    foreach (running[h]) begin
      running[h] = 0;
      added[h]   = 1'b0;
    end

    // Both resets held for 10 ring cycles, then released apart
    #(10 * RING_PERIOD + 300ps);
    rst_core_n = 1'b1;
    #(2 * RING_PERIOD + 1100ps);
    rst_ring_n = 1'b1;
    repeat (8) ring_step();
    repeat (8) core_step();

    fork
      run_chain();
      run_ring();
    join

    run_sums();
    finish_run();
  end

endmodule
