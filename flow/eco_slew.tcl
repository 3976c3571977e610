# ============================================================================
# eco_slew.tcl           Slew ECO by threshold swaps on the routed database
# ============================================================================
# The ECO's reroute (eco_route.tcl) gives some nets longer wires than the
# estimates that its slew repair saw. On K11 two nets left the ECO with
# slews of 325.8 and 322.8 ps at SS against the library's 320 ps, a long
# net from an INVx4 (38.6 fF of wire) and one from an INVx1 (22.7 fF). The
# driver of every net whose slew lies above the aim takes the next faster
# threshold. A swap keeps the footprint and the wires, so nothing is routed
# again. The session reads one corner (ECO_SLEW_CORNER, SS or FF), as
# sign-off does, and the stage runs it at SS and then at FF: a wire's slew
# can be worse at FF, where the pins load it more (K11's distant tie-low
# loads read 331.8 ps at FF and 301.6 ps at SS). eco_slew_hold.tcl then
# checks hold at FF through each swapped cell.

source $::env(PROJECT_ROOT)/flow/views.tcl

read_db $::env(STAGE_IN)
set corner $::env(ECO_SLEW_CORNER)
read_libs $corner
set ::clock_tree_built 1
set ::flow_test_pins_free 1
# The wires are those of the extraction after the reroute: the clock swaps
# in between keep every footprint and wire.
read_spef $::env(STAGE_DIR)/5_3_eco_clock.spef
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# The library's limit and the aim, in ps. The aim leaves 10 ps for the
# difference between the flow's extraction and sign-off's.
set slew_limit 320.0
set slew_aim   310.0
set faster {_75t_R _75t_L _75t_L _75t_SL}

# The next faster master of a cell, or empty where there is none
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

# Pins whose slew lies above a bound, as {pin slew} pairs in ps, from the
# slew check with the design's limit set to that bound
proc slew_misses {bound} {
    set_max_transition $bound [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set misses {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            lappend misses [list $pin $slew]
        } elseif {[string match *VIOLATED* $line]} {
            error "ECO slew: unparsed line: $line"
        }
    }
    return $misses
}

puts [format "ECO slew at %s before: setup %.1f ps" $corner [expr {[sta::worst_slack_cmd max] * 1e12}]]

set swaps 0
set swapped {}
set done [dict create]
for {set round 0} {$round < 3} {incr round} {
    set misses [slew_misses $slew_aim]
    puts "ECO slew at $corner round $round: [llength $misses] pins above $slew_aim ps"
    set changed 0
    foreach miss $misses {
        lassign $miss name slew
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "ECO slew: $name is a port, not swapped"
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set cell [get_cells -of_objects $driver]
            set cell_name [get_full_name $cell]
            if {[dict exists $done $cell_name]} continue
            dict set done $cell_name 1
            set master [get_property [get_lib_cells -of_objects $cell] name]
            set replacement [faster_master $cell]
            if {$replacement eq ""} {
                puts "ECO slew: $name at $slew ps, driver $cell_name $master has no faster threshold"
                continue
            }
            replace_cell $cell [lindex [get_lib_cells */$replacement] 0]
            lappend swapped [list $cell_name $master $replacement]
            puts "ECO slew swap $cell_name $master $replacement for $name at $slew ps"
            incr swaps
            incr changed
            # A swapped driver may take the next threshold in the next round
            dict unset done $cell_name
        }
    }
    if {$changed == 0} break
}

set above_aim [slew_misses $slew_aim]
set above_limit {}
foreach miss $above_aim {
    if {[lindex $miss 1] > $slew_limit} {
        lappend above_limit $miss
    }
}
puts [format "ECO slew at %s after %d swaps: %d pins above %.0f ps, %d above the limit of %.0f ps; setup %.1f ps" \
    $corner $swaps [llength $above_aim] $slew_aim [llength $above_limit] $slew_limit \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]
foreach miss $above_aim {
    puts "ECO slew left: [lindex $miss 0] [lindex $miss 1] ps"
}
if {[llength $above_limit] > 0} {
    error "ECO slew: [llength $above_limit] pins remain above the limit of $slew_limit ps at $corner"
}

report_worst_slack -max

# The swaps, one line each (cell, old master, new master), for the hold
# check at FF
set handle [open [file rootname $::env(STAGE_OUT)]_swaps.txt w]
foreach swap $swapped {
    puts $handle [join $swap " "]
}
close $handle

write_db $::env(STAGE_OUT)
