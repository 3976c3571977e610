// ============================================================================
// tb_periphery.sv        Periphery unit benches, run side by side
// ============================================================================

module tb_periphery;

  int   seed;
  logic link_finished;
  logic ring_finished;
  logic crossings_finished;
  logic cells_finished;
  logic ready_finished;
  int   link_failures;
  int   ring_failures;
  int   crossings_failures;
  int   cells_failures;
  int   ready_failures;

  tb_report_link    link      (.finished(link_finished),      .failures(link_failures));
  tb_ring           ring      (.finished(ring_finished),      .failures(ring_failures));
  tb_crossings      crossings (.finished(crossings_finished), .failures(crossings_failures));
  tb_cells          cells     (.finished(cells_finished),     .failures(cells_failures));
  tb_estimate_ready ready     (.finished(ready_finished),     .failures(ready_failures));

  initial begin
    int total;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("periphery    seed %0d", seed);

    fork
      wait (link_finished && ring_finished && crossings_finished && cells_finished && ready_finished);
      #20ms;
    join_any

    total = link_failures + ring_failures + crossings_failures + cells_failures + ready_failures;
    if (!(link_finished && ring_finished && crossings_finished && cells_finished && ready_finished)) begin
      $display("periphery    TIMEOUT link %b ring %b crossings %b cells %b est_ready %b",
               link_finished, ring_finished, crossings_finished, cells_finished, ready_finished);
      total++;
    end
    if (total == 0)
      $display("periphery    PASS");
    else
      $display("periphery    FAIL, %0d errors", total);
    $finish;
  end

endmodule
