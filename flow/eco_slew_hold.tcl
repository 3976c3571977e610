# ============================================================================
# eco_slew_hold.tcl      Hold at FF through the cells of the slew ECO
# ============================================================================
# A faster threshold shortens every path through the swapped cell, so the
# hold of those paths is read at FF alone, as sign-off reads it. The stage
# fails where a path through a swapped cell holds under 5 ps, the margin
# that a flat top needs (eco_hold_swaps.tcl).

source $::env(PROJECT_ROOT)/flow/views.tcl

read_db $::env(STAGE_IN)
read_libs FF
set ::clock_tree_built 1
set ::flow_test_pins_free 1
read_spef $::env(STAGE_DIR)/5_3_eco_clock.spef
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

set hold_floor 5.0
# The swap lists of the SS and FF sessions (ECO_SLEW_SWAPS)
set cells {}
foreach list $::env(ECO_SLEW_SWAPS) {
    if {![file exists $list]} {
        error "ECO slew hold: $list is missing; eco_slew.tcl must run first"
    }
    set handle [open $list]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] ne ""} {
            lappend cells [lindex $line 0]
        }
    }
    close $handle
}

set low 0
foreach name [lsort -unique $cells] {
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction==output"]
    set paths [find_timing_paths -path_delay min -through $outputs -group_path_count 1]
    if {[llength $paths] == 0} {
        puts "ECO slew hold $name: no timed path"
        continue
    }
    set slack [expr {[get_property [lindex $paths 0] slack] * 1.0}]
    puts [format "ECO slew hold %s: %.1f ps at FF" $name $slack]
    if {$slack < $hold_floor} {
        incr low
    }
}
puts [format "ECO slew hold: %d cells, %d under %.1f ps; hold %.1f ps at FF" \
    [llength [lsort -unique $cells]] $low $hold_floor [expr {[sta::worst_slack_cmd min] * 1e12}]]
report_worst_slack -min
if {$low > 0} {
    error "ECO slew hold: $low swapped cells hold under $hold_floor ps at FF"
}
