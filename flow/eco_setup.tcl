# ============================================================================
# eco_setup.tcl          Setup misses left after the ECO, by threshold swaps
# ============================================================================
# The ECO repairs setup on the first extraction and routes the design again
# from its guides, and its second extraction can read worse than the first:
# layout K16 read +7.6 ps before the reroute and -23.2 ps after it. While
# the worst setup slack at SS lies below the aim, every cell that drives a
# point of a failing path takes the next faster threshold. A swap keeps the
# footprint and the wires, so nothing is routed again. The session reads SS
# alone, as sign-off does; eco_slew_hold.tcl checks hold at FF through each
# swapped cell.

source $::env(PROJECT_ROOT)/flow/views.tcl

read_db $::env(STAGE_IN)
read_libs SS
set ::clock_tree_built 1
set ::flow_test_pins_free 1
read_spef $::env(STAGE_DIR)/5_3_eco_clock.spef
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

set setup_aim 5.0
set path_limit 400
set faster {_75t_R _75t_L _75t_L _75t_SL}

proc faster_master {cell} {
    global faster
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match ICG* $master] || [string match fakeram* $master] || [string match *TIE* $master]} {
        return ""
    }
    foreach {from to} $faster {
        if {[string match *$from $master]} {
            return [string range $master 0 end-[string length $from]]$to
        }
    }
    return ""
}

# Cells that drive a point of each path below the aim, one path an
# endpoint. The points are read at once, before any other search frees
# the paths.
proc failing_cells {} {
    global setup_aim path_limit
    set paths [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
        -slack_max [sta::time_sta_ui [expr {$setup_aim * 1e-12}]]]
    set cells {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne ""} {
                lappend cells [get_full_name $cell]
            }
        }
    }
    return [list [llength $paths] [lsort -unique $cells]]
}

set swapped {}
for {set round 0} {$round < 8} {incr round} {
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    lassign [failing_cells] count cells
    puts [format "ECO setup round %d: setup %.1f ps, %d endpoints under %.1f ps" $round $worst $count $setup_aim]
    if {$worst >= $setup_aim} break
    set changed 0
    foreach name $cells {
        set cell [get_cells $name]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        set replacement [faster_master $cell]
        if {$replacement eq ""} continue
        replace_cell $cell [lindex [get_lib_cells */$replacement] 0]
        lappend swapped [list $name $master $replacement]
        incr changed
    }
    puts "ECO setup round $round: $changed swaps"
    if {$changed == 0} {
        puts "ECO setup: no cell on the failing paths has a faster threshold"
        break
    }
}

puts [format "ECO setup after %d swaps: setup %.1f ps" [llength $swapped] [expr {[sta::worst_slack_cmd max] * 1e12}]]
report_checks -path_delay max -format full_clock_expanded -digits 2

# The swaps, one line each (cell, old master, new master), for the hold
# check at FF
set handle [open [file rootname $::env(STAGE_OUT)]_swaps.txt w]
foreach swap $swapped {
    puts $handle [join $swap " "]
}
close $handle

write_db $::env(STAGE_OUT)
