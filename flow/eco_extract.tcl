# ============================================================================
# eco_extract.tcl        Parasitics of the routed database for the ECO
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl

read_db $::env(STAGE_IN)

# The kit has one set of extraction rules, so one SPEF serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "5_3_eco_before.spef"}]
write_spef $::env(STAGE_DIR)/$spef
