// ============================================================================
// tb_crossings.sv        Snapshot and status handshakes under resets
// ============================================================================

module tb_crossings (
  output logic finished,
  output int   failures
);

  import pmi_pkg::*;

  localparam config_t RESET_CONFIG = '{carrier: 2'd0, subband_size: 2'd2, subband_first: 5'd8,
                                      noise: 24'h001000, mask: '1};

  int      core_half = 470;
  int      ring_half = 2500;
  logic    clk_core = 1'b0;
  logic    clk_ring = 1'b0;
  logic    rst_core_raw_n = 1'b0;
  logic    rst_ring_raw_n = 1'b0;
  logic    rst_core_n;
  logic    rst_ring_n;
  logic    start = 1'b0;
  logic    idle;
  logic    done;
  config_t snapshot;
  config_t live = RESET_CONFIG;
  status_t counters = '0;
  status_t status;

  always #(core_half) clk_core = !clk_core;
  always #(ring_half) clk_ring = !clk_ring;

  reset_synchronizer core_reset_sync (
    .clk         (clk_core),
    .rst_in_n    (rst_core_raw_n),
    .test_mode   (1'b0),
    .rst_early_n (),
    .rst_out_n   (rst_core_n)
  );

  reset_synchronizer ring_reset_sync (
    .clk         (clk_ring),
    .rst_in_n    (rst_ring_raw_n),
    .test_mode   (1'b0),
    .rst_early_n (),
    .rst_out_n   (rst_ring_n)
  );

  config_crossing snapshot_dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .start      (start),
    .idle       (idle),
    .done       (done),
    .snapshot   (snapshot),
    .clk_ring   (clk_ring),
    .rst_ring_n (rst_ring_n),
    .live       (live)
  );

  status_crossing status_dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .counters   (counters),
    .clk_ring   (clk_ring),
    .rst_ring_n (rst_ring_n),
    .status     (status)
  );

  task automatic fail(input string message);
    failures++;
    if (failures <= 10)
      $display("crossings    FAIL at %0t ps: %s", $time, message);
  endtask

  // Settling window for the bounds below, in ps
  function automatic longint window();
    return longint'(12 * ring_half + 120 * core_half);
  endfunction

  longint quiet_since;

  // ==========================================================================
  // Ring side: live configuration
  // ==========================================================================

  longint  live_time[$];
  config_t live_value[$];

  always @(posedge clk_ring) begin
    if (!rst_ring_n)
      live <= RESET_CONFIG;
    else if ($urandom_range(3) == 0)
      live <= config_t'({$urandom, $urandom, $urandom, $urandom, $urandom});
  end

  always @(live) begin
    live_time.push_back($time);
    live_value.push_back(live);
  end

  function automatic bit live_held(input config_t value, input longint earliest, input longint latest);
    for (int index = live_value.size() - 1; index >= 0; index--) begin
      longint begin_time;
      longint end_time;
      begin_time = live_time[index];
      end_time   = index + 1 < live_value.size() ? live_time[index + 1] : $time;
      if (end_time < earliest)
        return 1'b0;
      if (begin_time <= latest && live_value[index] == value)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Core side: snapshot requests and checks
  // ==========================================================================

  bit      pending;
  longint  start_time;
  longint  busy_since;
  int      snapshots;
  config_t last_snapshot;
  bit      have_snapshot;

  always @(posedge clk_core) begin
    if (done) begin
      if (!pending)
        fail("done without a snapshot request");
      else if (!live_held(snapshot, start_time, $time))
        fail("snapshot is not a configuration held during the request");
      pending       = 1'b0;
      snapshots++;
      last_snapshot = snapshot;
      have_snapshot = 1'b1;
    end else if (have_snapshot && snapshot != last_snapshot) begin
      fail("snapshot changed without done");
      last_snapshot = snapshot;
    end

    // An idle crossing has nothing left in flight
    if (idle && (snapshot_dut.request_sync.stage || snapshot_dut.request_ring || snapshot_dut.acknowledge ||
                 snapshot_dut.acknowledge_sync.stage || snapshot_dut.acknowledge_core))
      fail("idle while a handshake signal is still high");

    if (start && idle && rst_core_n) begin
      pending    = 1'b1;
      start_time = $time;
    end
    if (!rst_core_n)
      pending = 1'b0;

    // Liveness
    if (idle || !rst_core_n || !rst_ring_n)
      busy_since = $time;
    else if ($time - busy_since > 2 * window())
      fail("snapshot crossing stuck");
    if ($time - busy_since > 2 * window())
      busy_since = $time;

    start <= rst_core_n && idle && !start && $urandom_range(1) == 1;
  end

  // ==========================================================================
  // Status transfer
  // ==========================================================================

  status_t current_counters;
  longint  counters_end[status_t];
  longint  staleness_max;
  int      staleness_checks;
  bit      counters_directed;
  status_t directed_counters;

  always @(posedge clk_core) begin
    if (!rst_core_n)
      counters <= '0;
    else if (counters_directed)
      counters <= directed_counters;
    else if ($urandom_range(1) == 1)
      counters <= status_t'({$urandom, $urandom});
  end

  always @(counters) begin
    counters_end[current_counters] = $time;
    current_counters = counters;
  end

  always @(posedge clk_ring) begin
    longint age;
    if (status != '0 && status != current_counters && !counters_end.exists(status)) begin
      fail($sformatf("status %h was never a counter value", status));
    end else if (rst_core_n && rst_ring_n && $time - quiet_since > 2 * window()) begin
      age = status == current_counters ? 0 : $time - counters_end[status];
      if (age > window())
        fail($sformatf("status is %0d ps old", age));
      if (age > staleness_max)
        staleness_max = age;
      staleness_checks++;
    end
  end

  // ==========================================================================
  // Status after a long ring reset
  // ==========================================================================

  // The counters change while the ring domain is held in reset, so a copy
  // made before the reset must not reach STATUS after the release. Whether
  // the last copy before the change is still in flight depends on the
  // handshake phase at the fall, so the fall is swept over one period.
  int ring_reset_falls;

  task automatic status_after_ring_reset(input int settle_cycles);
    status_t earlier;
    status_t later;
    longint  release_time;
    longint  age;
    bit      stale;
    bit      arrived;

    earlier = '{dropped: 16'd5, default: '0};
    later   = '{dropped: 16'd25, default: '0};

    // Counters settle
    directed_counters = earlier;
    counters_directed = 1'b1;
    repeat (settle_cycles) @(posedge clk_core);

    // Ring reset, counters change inside it
    @(negedge clk_ring);
    quiet_since    = $time;
    rst_ring_raw_n = 1'b0;
    fork
      begin
        repeat (50) @(posedge clk_core);
        directed_counters = later;
      end
      begin
        repeat (100) @(negedge clk_ring);
        rst_ring_raw_n = 1'b1;
      end
    join
    release_time = $time;
    quiet_since  = $time;
    ring_reset_falls++;

    // Reads allowed from the fourth edge
    repeat (3) @(posedge clk_ring);
    for (int count = 4; count < 64; count++) begin
      @(posedge clk_ring);
      if (status != '0)
        arrived = 1'b1;
      if (status != '0 && status != later && !stale) begin
        stale = 1'b1;
        age   = counters_end.exists(status) ? $time - counters_end[status] : 0;
        fail($sformatf("status reads dropped %0d at ring edge %0d after the ring release, %0d core cycles old, expected 0 or dropped %0d (reset %0d core cycles after dropped %0d)",
                       status.dropped, count, age / (2 * core_half), later.dropped, settle_cycles,
                       earlier.dropped));
      end
    end
    if (!arrived)
      fail($sformatf("status still 0 %0d core cycles after the ring release",
                     ($time - release_time) / (2 * core_half)));

    counters_directed = 1'b0;
  endtask

  // ==========================================================================
  // Resets in every phase
  // ==========================================================================

  int coverage[2][2][4];

  function automatic int phase(input int crossing);
    if (crossing == 0)
      return {snapshot_dut.request, snapshot_dut.acknowledge};
    return {status_dut.request, status_dut.acknowledge};
  endfunction

  task automatic reset_in_phase(input int domain, input int crossing, input int target);
    longint give_up;
    give_up = $time + window();
    while (phase(crossing) != target && $time < give_up)
      #50;
    #($urandom_range(200));
    coverage[domain][0][phase(0)]++;
    coverage[domain][1][phase(1)]++;
    quiet_since = $time;
    if (domain == 0) begin
      rst_core_raw_n = 1'b0;
      repeat ($urandom_range(12, 3)) @(posedge clk_core);
      #($urandom_range(2 * core_half - 1));
      rst_core_raw_n = 1'b1;
    end else begin
      rst_ring_raw_n = 1'b0;
      repeat ($urandom_range(8, 3)) @(posedge clk_ring);
      #($urandom_range(2 * ring_half - 1));
      rst_ring_raw_n = 1'b1;
    end
    quiet_since = $time;
  endtask

  task automatic episode(input int core_period, input int ring_period, input int resets);
    core_half   = core_period / 2;
    ring_half   = ring_period / 2;
    quiet_since = $time;
    fork
      for (int count = 0; count < resets; count++) begin
        reset_in_phase(0, $urandom_range(1), $urandom_range(3));
        #($urandom_range(int'(window())));
      end
      for (int count = 0; count < resets; count++) begin
        reset_in_phase(1, $urandom_range(1), $urandom_range(3));
        #($urandom_range(int'(window())));
      end
    join
    #(4 * window());
  endtask

  initial begin
    longint spec_staleness;
    int     seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    finished = 1'b0;
    failures = 0;
    #10000;
    rst_core_raw_n = 1'b1;
    rst_ring_raw_n = 1'b1;

    // Clocks of the specification
    wait (rst_core_n && rst_ring_n);
    for (int offset = 0; offset < 64; offset += 8)
      status_after_ring_reset(300 + offset);
    episode(941, 5000, 40);
    spec_staleness = staleness_max;
    if (staleness_max > 128 * 941)
      fail($sformatf("status %0d core cycles old at the specified clocks", staleness_max / 941));

    // Random clock ratios
    for (int round = 0; round < 8; round++) begin
      int core_period;
      int ring_period;
      core_period = $urandom_range(1100, 800);
      ring_period = core_period * $urandom_range(80, 8) / 10;
      $display("crossings    clocks: core %0d ps, ring %0d ps", core_period, ring_period);
      episode(core_period, ring_period, 25);
    end

    for (int domain = 0; domain < 2; domain++)
      for (int crossing = 0; crossing < 2; crossing++)
        for (int target = 0; target < 4; target++)
          if (coverage[domain][crossing][target] == 0)
            fail($sformatf("%s reset never hit %s phase %0d", domain == 0 ? "core" : "ring",
                           crossing == 0 ? "snapshot" : "status", target));
    if (snapshots < 100 || staleness_checks < 100)
      fail("too few transfers checked");

    $display("crossings    %0d snapshots, %0d status checks, status at most %0d core cycles old at 941/5000 ps",
             snapshots, staleness_checks, spec_staleness / 941);
    $display("crossings    %0d long ring resets with the counters changed inside", ring_reset_falls);
    for (int domain = 0; domain < 2; domain++)
      $display("crossings    %s resets at req,ack 00/01/10/11: snapshot %0d/%0d/%0d/%0d, status %0d/%0d/%0d/%0d",
               domain == 0 ? "core" : "ring",
               coverage[domain][0][0], coverage[domain][0][1], coverage[domain][0][2], coverage[domain][0][3],
               coverage[domain][1][0], coverage[domain][1][1], coverage[domain][1][2], coverage[domain][1][3]);
    finished = 1'b1;
  end

endmodule
