# ============================================================================
# global_route.tcl       Global routing and timing on routed estimates
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl

read_db $::env(STAGE_IN)
read_libs {SS FF}
set ::flow_test_pins_free 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set_parasitics
set_dont_use $flow_dont_use

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# M2 carries the cell pins and rails, so it keeps most of its tracks in
# reserve. Clocks stay on M4 and above.
set_routing_layers -signal M2-$flow_top_routing_layer -clock M4-$flow_top_routing_layer
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$flow_top_routing_layer 0.15

pin_access
global_route \
    -congestion_iterations 100 \
    -congestion_report_file $::env(STAGE_DIR)/5_1_congestion.rpt \
    -allow_congestion \
    -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded

write_db $::env(STAGE_OUT)
