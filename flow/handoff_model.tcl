# ============================================================================
# handoff_model.tcl      Liberty view of one mode and corner
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl
source $::env(PROJECT_ROOT)/flow/handoff_measure.tcl

set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views  $::env(VIEWS_DIR)
set work   $views/work
set name   pmi_${mode}_${corner}
file mkdir $work

# Liberty groups with a timing arc on an output port, and periods of the two
# asynchronous clocks, are expected here.
suppress_message STA 1212
suppress_message STA 1010

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Run-time copies that can carry the SDC's cell derates as process scaling
# (5% on cells, 10% on the SRAM's typical-only view). The block timing
# below runs at the nominal process with the SDC's own derates.
set copies [exec $::env(PYTHON) $::env(PROJECT_ROOT)/flow/handoff_libs.py \
                $work/lib_${mode}_$corner {*}[corner_libs $corner] --macro fakeram_256x128=0.10]
foreach lib $copies {
    read_liberty $lib
}

read_db $::env(VIEWS_DB)
read_spef $views/pmi.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The view SDC of handoff_sdc.tcl, whose port slews stand in for the driving
# cell. Port delays are left out while it is read, because the views time
# every port from zero, as write_timing_model does. The clocks are still
# ideal then, so the SDC's port budgets need no timing update.
set model_sdc $views/$name.sdc
if {![file readable $model_sdc]} {
    puts "HANDOFF FAIL: missing $model_sdc"
    exit 1
}
set ::port_clocks {}
rename set_input_delay  handoff_set_input_delay
rename set_output_delay handoff_set_output_delay
rename set_driving_cell handoff_set_driving_cell
proc set_input_delay {args} {
    set at [lsearch -exact $args -clock]
    if {$at < 0} return
    foreach port [lindex $args end] {
        dict lappend ::port_clocks [get_full_name $port] [lindex $args $at+1]
    }
}
proc set_output_delay {args} {}
proc set_driving_cell {args} {
    puts "HANDOFF FAIL: set_driving_cell in $::model_sdc"
    exit 1
}
source $model_sdc
foreach command {set_input_delay set_output_delay set_driving_cell} {
    rename $command {}
    rename handoff_$command $command
}

foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ----------------------------------------------------------------------------
# Block timing at the ports
# ----------------------------------------------------------------------------
measure_port_arcs $work/$name.block.arcs $::port_clocks

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# write_timing_model drops set_timing_derate, so the derates move into the
# early and late process conditions (cells) and into early and late
# parasitics with scaled resistance (nets).
read_spef -min $work/pmi.early.spef
read_spef -max $work/pmi.late.spef
unset_timing_derate
set_operating_conditions -analysis_type on_chip_variation -min views_early -max views_late
write_timing_model -library_name $name -cell_name pmi $views/$name.lib.new

# The writer leaves the semicolon off the cell's area attribute.
set in [open $views/$name.lib.new]
set text [read $in]
close $in
regsub -line {^(\s*area\s*:\s*[-0-9.eE+]+)\s*$} $text {\1 ;} text
set out [open $views/$name.lib.new w]
puts -nonewline $out $text
close $out
file rename -force $views/$name.lib.new $views/$name.lib

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# Early and late come from the view's clock tree arcs.
set tree {}
set pin ""
set type ""
set edge ""
foreach line [split $text \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} continue
    if {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} continue
    if {[regexp {^\s*cell_(rise|fall)} $line -> edge]} continue
    if {$type in {min_clock_tree_path max_clock_tree_path} && $edge eq "rise"
        && [regexp {values\("([-0-9.eE+]+)"\)} $line -> value]} {
        dict set tree $pin $type $value
    }
}

set out [open $work/$name.insertion w]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    if {![dict exists $tree $clock min_clock_tree_path] || ![dict exists $tree $clock max_clock_tree_path]} {
        puts "HANDOFF FAIL: $name has no clock tree arcs on $clock"
        exit 1
    }
    set early [format %.1f [dict get $tree $clock min_clock_tree_path]]
    set late  [format %.1f [dict get $tree $clock max_clock_tree_path]]
    puts $out [join [list $mode $corner $clock $early $late] \t]
}
close $out
puts "HANDOFF: $name written"
