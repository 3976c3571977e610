// ============================================================================
// status_crossing.sv     Status counter transfer, core to ring
// ============================================================================

module status_crossing (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  pmi_pkg::status_t  counters,
  input  logic              clk_ring,
  input  logic              rst_ring_n,
  output pmi_pkg::status_t  status
);

  // Same settling rule as config_crossing. The held counters change only
  // once the ring side can no longer be sampling them.
  localparam int SETTLE_CYCLES = 48;

  logic             request;
  logic             request_ring;
  logic             acknowledge;
  logic             acknowledge_core;
  logic [5:0]       quiet_count;
  logic             launch;
  pmi_pkg::status_t held;

  // ==========================================================================
  // Core side
  // ==========================================================================

  synchronizer acknowledge_sync (
    .clk (clk_core),
    .d   (acknowledge),
    .q   (acknowledge_core)
  );

  assign launch = !request && !acknowledge_core && quiet_count == 6'(SETTLE_CYCLES);

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      request     <= 1'b0;
      quiet_count <= '0;
    end else begin
      if (launch)
        request <= 1'b1;
      else if (request && acknowledge_core)
        request <= 1'b0;
      if (request)
        quiet_count <= '0;
      else if (quiet_count != 6'(SETTLE_CYCLES))
        quiet_count <= quiet_count + 6'd1;
    end
  end

  // Held counters keep their value through a core reset on purpose, because
  // the ring side may still be copying them.
  always_ff @(posedge clk_core) begin
    if (rst_core_n && launch)
      held <= counters;
  end

  // ==========================================================================
  // Ring side
  // ==========================================================================

  synchronizer request_sync (
    .clk (clk_ring),
    .d   (request),
    .q   (request_ring)
  );

  // The first request after a ring reset may carry counts held from before
  // or during the reset, so it is acknowledged without a copy and the core
  // launches a fresh transfer.
  logic primed;

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      acknowledge <= 1'b0;
      primed      <= 1'b0;
      status      <= '0;
    end else begin
      acknowledge <= request_ring;
      if (request_ring && !acknowledge) begin
        primed <= 1'b1;
        if (primed)
          status <= held;
      end
    end
  end

endmodule
