# ============================================================================
# final.tcl              Final database, DEF and netlist
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl

read_db $::env(STAGE_IN)

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
write_verilog -include_pwr_gnd [file rootname $::env(STAGE_OUT)]_pg.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so one SPEF serves every corner.
# It is written after the database, since extraction drops the router's
# patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $::env(STAGE_OUT)].spef
