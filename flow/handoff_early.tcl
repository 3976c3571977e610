# ============================================================================
# handoff_early.tcl      Early clock-to-output of one mode and corner
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl

set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views  $::env(VIEWS_DIR)
set work   $views/work
set name   pmi_${mode}_${corner}

suppress_message STA 1212
suppress_message STA 1010

# ----------------------------------------------------------------------------
# Libraries, layout, parasitics
# ----------------------------------------------------------------------------
# write_timing_model gives each output one clock-to-output, taken on late
# paths. Here every late path is timed as an early one: early process,
# early parasitics, and pin capacitances at the low end of their ranges.
set copies [exec $::env(PYTHON) $::env(PROJECT_ROOT)/flow/handoff_libs.py \
                $work/lib_${mode}_${corner}_early {*}[corner_libs $corner] \
                --macro fakeram_256x128=0.10 --early-caps]
foreach lib $copies {
    read_liberty $lib
}

read_db $::env(VIEWS_DB)
read_spef $work/pmi.early.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The late view's SDC, whose port slews stand in for the driving cell
rename set_input_delay  handoff_set_input_delay
rename set_output_delay handoff_set_output_delay
rename set_driving_cell handoff_set_driving_cell
proc set_input_delay  {args} {}
proc set_output_delay {args} {}
proc set_driving_cell {args} {
    puts "HANDOFF FAIL: set_driving_cell in $::views/$::name.sdc"
    exit 1
}
source $views/$name.sdc
foreach command {set_input_delay set_output_delay set_driving_cell} {
    rename $command {}
    rename handoff_$command $command
}

foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Early model
# ----------------------------------------------------------------------------
unset_timing_derate
set_operating_conditions -analysis_type on_chip_variation -min views_early -max views_early
write_timing_model -library_name ${name}_early -cell_name pmi $work/$name.early.lib

exec $::env(PYTHON) $::env(PROJECT_ROOT)/flow/handoff_merge.py \
    $views/$name.lib $work/$name.early.lib $views/${name}_early.lib
puts "HANDOFF: ${name}_early written"
