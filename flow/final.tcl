# ============================================================================
# final.tcl              Final database, DEF and netlist
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl

read_db $::env(STAGE_IN)

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
write_verilog -include_pwr_gnd [file rootname $::env(STAGE_OUT)]_pg.v
