# ============================================================================
# detail_route.tcl       Detailed routing and filler
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl

read_db $::env(STAGE_IN)
read_libs SS
set ::flow_test_pins_free 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# Guides are written by global routing in the same database
set_routing_layers -signal M2-$flow_top_routing_layer -clock M4-$flow_top_routing_layer
detailed_route \
    -output_drc $::env(STAGE_DIR)/5_2_route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------
# Decap cells are left out after routing, since they can break spacing to
# wires that are already drawn.
filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $::env(STAGE_OUT)
