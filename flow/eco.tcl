# ============================================================================
# eco.tcl                Hold ECO on the routed database
# ============================================================================
# Setup misses that routing leaves are mended first by threshold swaps,
# which keep every footprint and wire. Only if slew or hold misses remain
# are the fillers taken out, buffers inserted, the new cells legalized with
# every other cell locked, and the touched nets routed again
# (eco_route.tcl). The result goes to the final stage in place of the
# routed database.

source $::env(PROJECT_ROOT)/flow/views.tcl

read_db $::env(STAGE_IN)
read_libs {SS FF}
set ::flow_test_pins_free 1
set ::clock_tree_built 1
# The wire estimates serve the repairs' new nets; the routed nets take the
# extracted SPEF below. Without them repair_design stops (RSZ-0089, run E2).
set_parasitics
# The extracted wires are read ahead of the constraints, as sign-off reads
# them: the port delays count from the register nearest the mean clock
# arrival, and that register is chosen when the constraints are read. Read
# before the wires, it was chosen on unloaded nets, and on K6 the ports'
# hold at FF read 22 ps better than in a session of FF alone.
foreach corner {SS FF} {
    read_spef -corner $corner $::env(STAGE_DIR)/5_3_eco_before.spef
}
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $flow_dont_use
unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Extracted wires of the routed design
# ----------------------------------------------------------------------------
# The wires are extracted in a session of their own (eco_extract.tcl):
# extraction in this session reordered every wire and dropped the router's
# patches, so the database written below would fail the routing rules.
# The kit has one set of extraction rules, so one SPEF serves both corners.
# It is read above, ahead of the constraints.

proc eco_report {label} {
    puts "ECO $label"
    report_worst_slack -max
    report_tns
    report_worst_slack -min
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 10 -format end
}

eco_report before

# ----------------------------------------------------------------------------
# Setup by threshold swaps
# ----------------------------------------------------------------------------
# A swap keeps the cell's footprint and pins, so it needs no placement and
# no new wires. The incremental global route must be open, since a swap
# reports its nets to the router (a swap without it stopped the session
# with signal 11 in run K1), but it is only closed, which takes the swapped
# cells' wires, when buffers follow.
# The layers of the global route stage. In run K8c, with the clocks routed
# on M6 and M7, the incremental route without them ended in congestion and
# stopped the ECO (GRT-0116); what overflow remains is left to the router.
set_routing_layers -signal M2-$flow_top_routing_layer -clock M6-$flow_top_routing_layer
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$flow_top_routing_layer 0.15
global_route -start_incremental
repair_timing -setup -setup_margin 5 -skip_last_gasp -sequence "vt_swap" -verbose
eco_report "after threshold swaps"

# ----------------------------------------------------------------------------
# Clock gates at their registers
# ----------------------------------------------------------------------------
# The tree stage puts every gate that it splits at the centre of its group,
# but leaves a gate that it does not split where global placement put it,
# near its enable logic. On K2 the accumulator's sum gates sat 29 to 33 um
# west of their 16 registers, and sign-off (run X21) found clock-pin slew
# over 60 ps at TT on 57 pins, 49 of them on six such gates (worst 68.8 ps);
# the other eight are on one selector gate of 32 registers (62.7 ps), whose
# routed wire is slower than that of its like-sized siblings (40.2 ps).
# A gate more than 10 um from the centre of its registers moves there; a gate
# of more than 16 registers whose slowest clock pin is over 66 ps at SS
# (about 55 ps at TT, since X21 measured SS at 1.15 to 1.2 times TT) is
# copied, each copy driving the half of the registers along the longer side
# of their box, at its centre. Both are placed with the hold buffers below.
set gate_offset_limit [ord::microns_to_dbu 10]
set gate_slew_limit   66e-12
set gate_moves  {}
set gate_splits {}
set gate_nets   [dict create]

proc sink_centre {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [$inst findITerm GCLK]
    set sinks {}
    set worst 0
    foreach iterm [[$gclk getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew * 1e-12 > $worst} {
            set worst [expr {$slew * 1e-12}]
        }
    }
    if {[llength $sinks] == 0} continue
    lassign [sink_centre $sinks] cx cy
    lassign [$gclk getAvgXY] found gx gy
    set offset [expr {abs($gx - $cx) + abs($gy - $cy)}]
    if {$offset > $gate_offset_limit} {
        lappend gate_moves [list $inst $cx $cy]
        puts [format "ECO gate %s: %d registers, %.1f um from their centre, worst clock slew %.1f ps at SS, moved" \
            [$inst getName] [llength $sinks] [ord::dbu_to_microns $offset] [expr {$worst * 1e12}]]
    } elseif {[llength $sinks] > 16 && $worst > $gate_slew_limit} {
        lappend gate_splits [list $inst $sinks]
        puts [format "ECO gate %s: %d registers, worst clock slew %.1f ps at SS, copied" \
            [$inst getName] [llength $sinks] [expr {$worst * 1e12}]]
    }
}
puts "ECO clock gates: [llength $gate_moves] moved, [llength $gate_splits] copied"

# ----------------------------------------------------------------------------
# Tie cells near their loads
# ----------------------------------------------------------------------------
# A tie cell has no timing arc, so the slew at its loads is that of its
# wire alone. On K11 one tie-low cell of the lane's Gram unit, at (63, 103)
# um, fed 40 of its 42 loads from 150 um away at the die's south-west
# corner, and sign-off read 331.8 ps of slew at FF there against the
# library's 320 ps (39 pins; 301.6 ps at SS), which the flow's slew repair
# did not mend. Loads more than 30 um from their tie cell are gathered in
# groups of loads within 30 um of the group's first, and each group gets a
# copy of the tie cell at its centre. These are placed and routed with the
# hold buffers below.
set tie_distance_limit [ord::microns_to_dbu 30]
set tie_splits {}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        lassign [$iterm getAvgXY] found tx ty
        set groups {}
        set far 0
        set longest 0
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            lassign [$load getAvgXY] found x y
            set distance [expr {abs($x - $tx) + abs($y - $ty)}]
            if {$distance > $longest} {
                set longest $distance
            }
            if {$distance <= $tie_distance_limit} continue
            incr far
            set joined 0
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [lindex $groups $i] ax ay members
                if {abs($x - $ax) + abs($y - $ay) <= $tie_distance_limit} {
                    lappend members [list $load $x $y]
                    lset groups $i [list $ax $ay $members]
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend groups [list $x $y [list [list $load $x $y]]]
            }
        }
        if {$far == 0} continue
        lappend tie_splits [list $inst $iterm $groups]
        puts [format "ECO tie %s: %d of %d loads more than 30 um away (up to %.1f um), %d copies" \
            [$inst getName] $far [llength [[$iterm getNet] getITerms]] [ord::dbu_to_microns $longest] [llength $groups]]
    }
}
puts "ECO tie cells: [llength $tie_splits] with distant loads"

set slew_misses [sta::max_slew_violation_count]
set cap_misses  [sta::max_capacitance_violation_count]
set hold_slack  [sta::worst_slack_cmd min]
puts "ECO after threshold swaps: $slew_misses slew and $cap_misses capacitance misses, hold [format %.1f [expr {$hold_slack * 1e12}]] ps"
# Hold is repaired below 5 ps, since sign-off's own extraction and port
# reference differ from the flow's by about a picosecond: K2 left the ECO at
# +1.2 ps and missed hold by 0.7 ps on a scan input in run X21.
if {$slew_misses == 0 && $cap_misses == 0 && $hold_slack >= 5e-12 && [llength $gate_moves] == 0 && [llength $gate_splits] == 0 && [llength $tie_splits] == 0} {
    puts "ECO nets rerouted: 0"
    write_db $::env(STAGE_OUT)
    exit
}

# ----------------------------------------------------------------------------
# Slew, capacitance and hold repair with every existing cell locked
# ----------------------------------------------------------------------------
remove_fillers

set existing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" && ![[$inst getMaster] isBlock]} {
        lappend existing [list $inst [$inst getPlacementStatus]]
        $inst setPlacementStatus LOCKED
    }
}

# Nets before repair, to find the ones that it changes
set nets_before [dict create]
foreach net [$block getNets] {
    dict set nets_before [$net getName] [llength [$net getITerms]]
}

# The clock gates found above, unlocked at their new places; every net of a
# moved gate is routed again
proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}
foreach move $gate_moves {
    lassign $move inst x y
    place_at $inst $x $y
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set gate_nets [[$iterm getNet] getName] 1
        }
    }
}
set copies 0
foreach split $gate_splits {
    lassign $split inst sinks
    set xs {}
    set ys {}
    foreach sink $sinks {
        lappend xs [lindex $sink 1]
        lappend ys [lindex $sink 2]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half   [expr {[llength $sorted] / 2}]
    set first  [lrange $sorted 0 [expr {$half - 1}]]
    set second [lrange $sorted $half end]
    incr copies
    set name [string map {/ _ . _ [ _ ] _ \\ {}} [$inst getName]]
    set copy [odb::dbInst_create $block [$inst getMaster] ${name}_eco_$copies]
    set net  [odb::dbNet_create $block ${name}_eco_net_$copies]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach sink $second {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    place_at $inst {*}[sink_centre $first]
    place_at $copy {*}[sink_centre $second]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set gate_nets [[$iterm getNet] getName] 1
        }
    }
}

# The tie copies found above, each at the centre of its group of loads
set tie_copies 0
foreach split $tie_splits {
    lassign $split inst iterm groups
    set name [string map {/ _ . _ [ _ ] _ \\ {}} [$inst getName]]
    foreach group $groups {
        incr tie_copies
        set members [lindex $group 2]
        set copy [odb::dbInst_create $block [$inst getMaster] ${name}_eco_tie_$tie_copies]
        set net  [odb::dbNet_create $block ${name}_eco_tie_net_$tie_copies]
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        foreach member $members {
            set load [lindex $member 0]
            $load disconnect
            $load connect $net
        }
        place_at $copy {*}[sink_centre $members]
    }
}
puts "ECO tie copies: $tie_copies"

# repair_design only where slew or capacitance misses remain. It estimates
# by placement, since on the routed source it builds every net that it
# visits from the global routes read back from the database, and these do
# not reach every pin. Runs K1 and K6 stopped there with RSZ-0074, K6 on a
# scan enable net that no swap or move had touched. The next repair_timing
# takes the routed source again.
if {$slew_misses > 0 || $cap_misses > 0} {
    est::set_parasitics_src placement
    repair_design -verbose
    est::set_parasitics_src detailed_routing
    puts "ECO after slew repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}
repair_timing -hold -hold_margin 10 -allow_setup_violations -verbose

# Setup again by threshold swaps on the paths that the hold buffers slowed
# (run K1: -41.5 ps after 50 hold buffers)
repair_timing -setup -setup_margin 5 -skip_last_gasp -sequence "vt_swap" -verbose
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

foreach pair $existing {
    [lindex $pair 0] setPlacementStatus [lindex $pair 1]
}

# Every net that is new or whose pins changed loses its wires, and global
# routing gives it new guides
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != [llength [$net getITerms]] || [dict exists $gate_nets $name]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "ECO nets rerouted: $touched"
global_route -end_incremental -allow_congestion
eco_report "after repair, wires of the touched nets estimated"

# Detailed routing runs in a session of its own (eco_route.tcl): with the
# extracted wires of both corners loaded, the router's first pass on this
# design grew past 30 GB and was stopped by the system.
write_db $::env(STAGE_OUT)
