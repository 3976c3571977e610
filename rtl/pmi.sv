// ============================================================================
// pmi.sv                 Oldcastle-PMI precoder search engine top
// ============================================================================

module pmi
  import pmi_pkg::*;
(
  input  logic          clk_core,
  input  logic          clk_ring,
  input  logic          rst_core_n,
  input  logic          rst_ring_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          test_mode,

  // Estimates, west
  input  logic          est_valid,
  output logic          est_ready,
  input  logic [127:0]  est_data,
  input  logic [7:0]    est_tone,
  input  logic [1:0]    est_row,
  input  logic          est_last,

  // Report chain
  input  logic          rpt_in_valid,
  input  logic [63:0]   rpt_in_data,
  output logic          rpt_in_ready,
  output logic          rpt_out_valid,
  output logic [63:0]   rpt_out_data,
  input  logic          rpt_out_ready,

  // Register ring
  input  logic          ring_in_valid,
  input  logic [47:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [47:0]   ring_out_data,

  // Scan, stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out
);

  assign scan_out = 16'd0;

  // ==========================================================================
  // Resets and enable
  // ==========================================================================
  logic core_early_rst_n;
  logic core_rst_n;
  logic ring_rst_n;
  logic ring_enable;
  logic core_enable;

  // The instance names end in _sync, which keeps these flops out of the scan
  // swap like those of the two-flop synchronizers.
  reset_synchronizer u_core_reset_sync (
    .clk          (clk_core),
    .rst_in_n     (rst_core_n),
    .test_mode    (test_mode),
    .rst_early_n  (core_early_rst_n),
    .rst_out_n    (core_rst_n)
  );

  // The ring domain has no ready output, so its early reset is not used
  reset_synchronizer u_ring_reset_sync (
    .clk          (clk_ring),
    .rst_in_n     (rst_ring_n),
    .test_mode    (test_mode),
    .rst_early_n  (),
    .rst_out_n    (ring_rst_n)
  );

  synchronizer #(.WIDTH(1)) u_enable_sync (
    .clk  (clk_core),
    .d    (ring_enable),
    .q    (core_enable)
  );

  // ==========================================================================
  // Estimate buffer and snapshot
  // ==========================================================================
  logic              snapshot_start;
  logic              snapshot_idle;
  logic              snapshot_done;
  config_t           snapshot;
  config_t           config_live;
  logic              search_valid;
  logic [7:0]        search_length;
  config_t           search_config;
  logic              search_accept;
  logic              search_release;
  logic              read_enable;
  logic [7:0]        read_address;
  logic              read_valid;
  logic [3:0][127:0] read_rows;
  logic              drop;

  estimate_buffer u_estimate_buffer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .ready_rst_n     (core_early_rst_n),
    .enable          (core_enable),
    .est_valid       (est_valid),
    .est_ready       (est_ready),
    .est_data        (est_data),
    .est_tone        (est_tone),
    .est_row         (est_row),
    .est_last        (est_last),
    .snapshot_start  (snapshot_start),
    .snapshot_idle   (snapshot_idle),
    .snapshot_done   (snapshot_done),
    .snapshot        (snapshot),
    .search_valid    (search_valid),
    .search_length   (search_length),
    .search_config   (search_config),
    .search_accept   (search_accept),
    .search_release  (search_release),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_valid      (read_valid),
    .read_rows       (read_rows),
    .drop            (drop)
  );

  config_crossing u_config_crossing (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .start       (snapshot_start),
    .idle        (snapshot_idle),
    .done        (snapshot_done),
    .snapshot    (snapshot),
    .clk_ring    (clk_ring),
    .rst_ring_n  (ring_rst_n),
    .live        (config_live)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic                   cov_start;
  logic                   cov_load;
  logic                   cov_ready;
  logic                   cov_busy;
  cov_t                   cov;
  logic [LANES-1:0]       issue_valid;
  logic [LANES-1:0][6:0]  issue_hyp;
  logic [23:0]            issue_noise;
  logic [LANES-1:0]       lane_active;
  logic [LANES-1:0]       retire;
  logic                   flush_request;
  logic [4:0]             flush_subband;
  logic                   flush_last;
  record_t                flush_record;
  logic                   flush_done;
  logic                   truncate;

  sequencer u_sequencer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .search_valid    (search_valid),
    .search_length   (search_length),
    .search_config   (search_config),
    .search_accept   (search_accept),
    .search_release  (search_release),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_valid      (read_valid),
    .cov_start       (cov_start),
    .cov_load        (cov_load),
    .cov_ready       (cov_ready),
    .cov_busy        (cov_busy),
    .issue_valid     (issue_valid),
    .issue_hyp       (issue_hyp),
    .issue_noise     (issue_noise),
    .lane_active     (lane_active),
    .retire          (retire),
    .flush_request   (flush_request),
    .flush_subband   (flush_subband),
    .flush_last      (flush_last),
    .flush_record    (flush_record),
    .flush_done      (flush_done),
    .truncate        (truncate)
  );

  // ==========================================================================
  // Covariance unit
  // ==========================================================================
  logic cov_clk;

  clock_gate u_cov_gate (
    .clk        (clk_core),
    .enable     (!core_rst_n || cov_start || cov_load || cov_busy),
    .test_mode  (test_mode),
    .gated_clk  (cov_clk)
  );

  covariance_unit u_covariance_unit (
    .clk    (cov_clk),
    .rst_n  (core_rst_n),
    .start  (cov_start),
    .rows   (read_rows),
    .load   (cov_load),
    .ready  (cov_ready),
    .busy   (cov_busy),
    .cov    (cov)
  );

  // ==========================================================================
  // Hypothesis lanes
  // ==========================================================================
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       mi_valid;
  logic [LANES-1:0][6:0]  mi_hyp;
  logic [LANES-1:0][7:0]  mi_value;
  logic [LANES-1:0]       mi_last;

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    logic lane_clk;

    // The gate stays open while results are still owed to the accumulator
    clock_gate u_lane_gate (
      .clk        (clk_core),
      .enable     (!core_rst_n || issue_valid[l] || lane_busy[l] || mi_valid[l] || lane_active[l]),
      .test_mode  (test_mode),
      .gated_clk  (lane_clk)
    );

    hypothesis_lane u_lane (
      .clk          (lane_clk),
      .rst_n        (core_rst_n),
      .issue_valid  (issue_valid[l]),
      .issue_hyp    (issue_hyp[l]),
      .issue_noise  (issue_noise),
      .issue_cov    (cov),
      .busy         (lane_busy[l]),
      .mi_valid     (mi_valid[l]),
      .mi_hyp       (mi_hyp[l]),
      .mi_value     (mi_value[l]),
      .mi_last      (mi_last[l])
    );

  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================
  logic          select_start;
  logic          select_done;
  logic          acc_sum_ce;
  logic          acc_sum_we;
  logic [7:0]    acc_sum_addr;
  logic [127:0]  acc_sum_wdata;
  logic          acc_wide_ce;
  logic          acc_wide_we;
  logic [7:0]    acc_wide_addr;
  logic [127:0]  acc_wide_wdata;
  logic [127:0]  sum_rdata;
  logic [127:0]  wide_rdata;

  accumulator u_accumulator (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .mi_valid            (mi_valid),
    .mi_hyp              (mi_hyp),
    .mi_value            (mi_value),
    .mi_last             (mi_last),
    .retire              (retire),
    .flush_request       (flush_request),
    .flush_subband       (flush_subband),
    .flush_last          (flush_last),
    .flush_done          (flush_done),
    .select_start        (select_start),
    .select_done         (select_done),
    .sum_ce              (acc_sum_ce),
    .sum_we              (acc_sum_we),
    .sum_addr            (acc_sum_addr),
    .sum_wdata           (acc_sum_wdata),
    .wide_ce             (acc_wide_ce),
    .wide_we             (acc_wide_we),
    .wide_addr           (acc_wide_addr),
    .wide_wdata          (acc_wide_wdata),
    .wide_rdata          (wide_rdata)
  );

  // ==========================================================================
  // Selector
  // ==========================================================================
  logic          select_clk;
  logic          select_clock_enable;
  logic          sel_sum_ce;
  logic [7:0]    sel_sum_addr;
  logic          sel_wide_ce;
  logic [7:0]    sel_wide_addr;
  logic          own_valid;
  logic [63:0]   own_data;
  logic          own_ready;
  logic          own_sent;

  clock_gate u_select_gate (
    .clk        (clk_core),
    .enable     (select_clock_enable),
    .test_mode  (test_mode),
    .gated_clk  (select_clk)
  );

  selector u_selector (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
    .select_clk           (select_clk),
    .select_clock_enable  (select_clock_enable),
    .start                (select_start),
    .record               (flush_record),
    .done                 (select_done),
    .sum_ce               (sel_sum_ce),
    .sum_addr             (sel_sum_addr),
    .sum_rdata            (sum_rdata),
    .wide_ce              (sel_wide_ce),
    .wide_addr            (sel_wide_addr),
    .wide_rdata           (wide_rdata),
    .own_valid            (own_valid),
    .own_data             (own_data),
    .own_ready            (own_ready)
  );

  // ==========================================================================
  // Sum SRAMs
  // ==========================================================================
  // The selector and the accumulator take turns, so the ports are simply merged.
  sram_256x128 u_sum_sram (
    .clk    (clk_core),
    .ce     (acc_sum_ce || sel_sum_ce),
    .we     (acc_sum_we),
    .addr   (sel_sum_ce ? sel_sum_addr : acc_sum_addr),
    .wdata  (acc_sum_wdata),
    .rdata  (sum_rdata)
  );

  sram_256x128 u_wide_sram (
    .clk    (clk_core),
    .ce     (acc_wide_ce || sel_wide_ce),
    .we     (acc_wide_we),
    .addr   (sel_wide_ce ? sel_wide_addr : acc_wide_addr),
    .wdata  (acc_wide_wdata),
    .rdata  (wide_rdata)
  );

  sum_ports_exclusive : assert property (@(posedge clk_core) disable iff (!core_rst_n)
    !(acc_sum_ce && sel_sum_ce) && !(acc_wide_ce && sel_wide_ce));

  // ==========================================================================
  // Report chain
  // ==========================================================================
  report_link u_report_link (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .ready_rst_n  (core_early_rst_n),
    .in_valid     (rpt_in_valid),
    .in_data      (rpt_in_data),
    .in_ready     (rpt_in_ready),
    .out_valid    (rpt_out_valid),
    .out_data     (rpt_out_data),
    .out_ready    (rpt_out_ready),
    .own_valid    (own_valid),
    .own_data     (own_data),
    .own_ready    (own_ready),
    .own_sent     (own_sent)
  );

  // ==========================================================================
  // Status
  // ==========================================================================
  status_t counters;
  status_t status;

  status_counters u_status_counters (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .drop         (drop),
    .report_sent  (own_sent),
    .truncate     (truncate),
    .counters     (counters)
  );

  status_crossing u_status_crossing (
    .clk_core    (clk_core),
    .rst_core_n  (core_rst_n),
    .counters    (counters),
    .clk_ring    (clk_ring),
    .rst_ring_n  (ring_rst_n),
    .status      (status)
  );

  // ==========================================================================
  // Ring domain
  // ==========================================================================
  logic         reg_write;
  logic [7:0]   reg_address;
  logic [31:0]  reg_write_data;
  logic [7:0]   reg_read_address;
  logic [31:0]  reg_read_data;

  ring_stop u_ring_stop (
    .clk               (clk_ring),
    .rst_n             (ring_rst_n),
    .in_valid          (ring_in_valid),
    .in_data           (ring_in_data),
    .out_valid         (ring_out_valid),
    .out_data          (ring_out_data),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_address  (reg_read_address),
    .reg_read_data     (reg_read_data)
  );

  register_file u_register_file (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .write          (reg_write),
    .address        (reg_address),
    .write_data     (reg_write_data),
    .read_address   (reg_read_address),
    .read_data      (reg_read_data),
    .status         (status),
    .config_live    (config_live),
    .enable         (ring_enable)
  );

endmodule
