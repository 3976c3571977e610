# ============================================================================
# sta.tcl                Setup check of cordic_pair at SS
# ============================================================================

set width  $::env(WIDTH)
set period $::env(PERIOD)
set build  $::env(BUILD)
set libdir /opt/orfs/flow/platforms/asap7/lib/NLDM

# Libraries
foreach vt {RVT LVT} {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    read_liberty $libdir/asap7sc7p5t_[format $group $vt].lib.gz
  }
  read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Design
read_verilog $build/netlist_$width.v
link_design cordic_pair

# Constraints, ideal clock and no wire load
create_clock -name clk -period $period [get_ports clk]
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]

# Reports
report_checks -path_delay max -format full_clock_expanded -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
