# ============================================================================
# eco_ports.tcl          Report hop ECO by threshold swaps on the port paths
# ============================================================================
# Two abutted instances time the report hop from the upper instance's
# rpt_in_ready register to the lower instance's registers behind
# rpt_out_ready (Oldcastle-PMI Integration, section 8.3). Each half meets its
# own port budget in the block's SDC, but the hop needs both halves at
# once. On layouts K11b and K13 the views' hop setup at SS read the sum of
# the block's two port slacks at SS less 153 ps: K11b 195.0 + 49.4 ps gave
# +91.3 ps, and K13 111.3 + 13.0 ps gave -32.3 ps, where the long wire from
# the link to the south pin took more capacitance. While the sum lies below
# the aim, every cell on the worst path of each half takes the next faster
# threshold. A swap keeps the footprint and the wires, so nothing is routed
# again. The session reads SS alone, as sign-off does; eco_slew_hold.tcl
# checks hold at FF through each swapped cell.

source $::env(PROJECT_ROOT)/flow/views.tcl

read_db $::env(STAGE_IN)
read_libs SS
set ::clock_tree_built 1
set ::flow_test_pins_free 1
read_spef $::env(STAGE_DIR)/5_3_eco_clock.spef
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# The aim for the sum of the two slacks, in ps: about +57 ps on the views
set hop_aim 210.0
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

# The worst setup path of one half: its slack in ps and the names of the
# cells that drive its points. The points are read at once, before any
# other search, since a later search frees the path.
proc worst_half {half} {
    if {$half eq "out"} {
        set paths [find_timing_paths -to [get_ports rpt_in_ready] -path_delay max]
    } else {
        set paths [find_timing_paths -from [get_ports rpt_out_ready] -path_delay max]
    }
    if {[llength $paths] == 0} {
        error "ECO ports: no timed path for the $half half of the report hop"
    }
    set path [lindex $paths 0]
    set slack [expr {[get_property $path slack] * 1.0}]
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} {
            lappend cells [get_full_name $cell]
        }
    }
    return [list $slack $cells]
}

set swapped {}
for {set round 0} {$round < 8} {incr round} {
    lassign [worst_half out] out_slack out_cells
    lassign [worst_half in] in_slack in_cells
    puts [format "ECO ports round %d: rpt_in_ready %.1f ps, rpt_out_ready %.1f ps, sum %.1f ps against %.0f ps" \
        $round $out_slack $in_slack [expr {$out_slack + $in_slack}] $hop_aim]
    if {$out_slack + $in_slack >= $hop_aim} break
    set changed 0
    foreach name [lsort -unique [concat $out_cells $in_cells]] {
        set cell [get_cells $name]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        set replacement [faster_master $cell]
        if {$replacement eq ""} continue
        replace_cell $cell [lindex [get_lib_cells */$replacement] 0]
        lappend swapped [list $name $master $replacement]
        puts "ECO ports swap $name $master $replacement"
        incr changed
    }
    if {$changed == 0} {
        puts "ECO ports: no cell on the two worst paths has a faster threshold"
        break
    }
}

lassign [worst_half out] out_slack out_cells
lassign [worst_half in] in_slack in_cells
puts [format "ECO ports after %d swaps: rpt_in_ready %.1f ps, rpt_out_ready %.1f ps, sum %.1f ps%s; setup %.1f ps" \
    [llength $swapped] $out_slack $in_slack [expr {$out_slack + $in_slack}] \
    [expr {$out_slack + $in_slack >= $hop_aim ? "" : [format ", below the aim of %.0f ps" $hop_aim]}] \
    [expr {[sta::worst_slack_cmd max] * 1e12}]]

# The swaps, one line each (cell, old master, new master), for the hold
# check at FF
set handle [open [file rootname $::env(STAGE_OUT)]_swaps.txt w]
foreach swap $swapped {
    puts $handle [join $swap " "]
}
close $handle

write_db $::env(STAGE_OUT)
