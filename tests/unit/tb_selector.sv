// ============================================================================
// tb_selector.sv         Selector on a report with an empty mask
// ============================================================================

module tb_selector;

  import pmi_pkg::*;

  localparam int PERIOD    = 941;
  localparam int SUM_WORDS = MAX_SUBBANDS * HYPOTHESES / 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         select_clk;
  logic         select_clock_enable;
  logic         start = 1'b0;
  record_t      record = '0;
  logic         done;
  logic         sum_ce;
  logic [7:0]   sum_addr;
  logic [127:0] sum_rdata;
  logic         wide_ce;
  logic [7:0]   wide_addr;
  logic [127:0] wide_rdata;
  logic         own_valid;
  logic [63:0]  own_data;
  logic         own_ready = 1'b1;

  always #(PERIOD / 2) clk = !clk;

  clock_gate select_gate (
    .clk       (clk),
    .enable    (select_clock_enable),
    .test_mode (1'b0),
    .gated_clk (select_clk)
  );

  selector dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .select_clk          (select_clk),
    .select_clock_enable (select_clock_enable),
    .start               (start),
    .record              (record),
    .done                (done),
    .sum_ce              (sum_ce),
    .sum_addr            (sum_addr),
    .sum_rdata           (sum_rdata),
    .wide_ce             (wide_ce),
    .wide_addr           (wide_addr),
    .wide_rdata          (wide_rdata),
    .own_valid           (own_valid),
    .own_data            (own_data),
    .own_ready           (own_ready)
  );

  // SRAMs 8 and 9, read only, contents left at their power-up values
  sram_256x128 sum_sram (
    .clk   (clk),
    .ce    (sum_ce),
    .we    (1'b0),
    .addr  (sum_addr),
    .wdata ('0),
    .rdata (sum_rdata)
  );

  sram_256x128 wide_sram (
    .clk   (clk),
    .ce    (wide_ce),
    .we    (1'b0),
    .addr  (wide_addr),
    .wdata ('0),
    .rdata (wide_rdata)
  );

  int failures = 0;
  int power_up;

  task automatic fail(input string message);
    failures++;
    if (failures <= 10)
      $display("selector     FAIL at %0t ps, best_index_q from %0d: %s", $time, power_up, message);
  endtask

  // SRAM 8 reads
  // Checked mid-cycle, so that a bad address is reported ahead of the
  // assertion in the selector, which ends the run at the next edge.
  int sum_reads = 0;
  int highest_address = 0;

  always @(negedge clk) begin
    if (rst_n && sum_ce) begin
      sum_reads++;
      if (sum_addr > highest_address)
        highest_address = sum_addr;
      if (sum_addr >= SUM_WORDS)
        fail($sformatf("SRAM 8 read at address %0d, beyond the %0d words in use", sum_addr, SUM_WORDS));
    end
  end

  // Reports
  int          reports = 0;
  logic [63:0] first_report = '0;

  always @(posedge clk) begin
    if (rst_n && own_valid && own_ready) begin
      reports++;
      if (reports == 1)
        first_report = own_data;
    end
  end

  initial begin
    if (!$value$plusargs("power_up=%d", power_up))
      power_up = 0;
    $display("selector     best_index_q from %0d at power-up", power_up);

    // Reset, best_index_q held at its power-up value
    // The force lasts through the reset, because a pick left over from
    // power-up may load best_index_q at the first reset edge.
    force dut.best_index_q = 7'(power_up);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    release dut.best_index_q;

    // One report that allows no hypothesis
    repeat (3) @(negedge clk);
    record = '{mask: '0, carrier: 2'd2, truncated: 1'b0, subbands: 5'(MAX_SUBBANDS)};
    start  = 1'b1;
    @(negedge clk);
    start  = 1'b0;

    fork
      wait (reports != 0);
      repeat (1000) @(negedge clk);
    join_any
    disable fork;
    repeat (20) @(negedge clk);

    // Report fields
    if (reports != 1) begin
      fail($sformatf("%0d reports pushed, expected 1", reports));
    end else begin
      if (!first_report[6])
        fail($sformatf("report %h without the empty bit", first_report));
      if (first_report[9:8] != record.carrier)
        fail($sformatf("report %h carries carrier %0d, expected %0d", first_report, first_report[9:8],
                       record.carrier));
      if (first_report[14:10] != record.subbands)
        fail($sformatf("report %h gives %0d subbands, expected %0d", first_report, first_report[14:10],
                       record.subbands));
    end

    $display("selector     %0d SRAM 8 reads, highest address %0d, report %h", sum_reads, highest_address,
             first_report);
    if (failures == 0)
      $display("selector     PASS");
    else
      $display("selector     FAIL, %0d errors", failures);
    $finish;
  end

endmodule
