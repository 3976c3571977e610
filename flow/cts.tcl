# ============================================================================
# cts.tcl                Clock trees and SRAM clock hookup
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl

read_db $::env(STAGE_IN)
read_libs {SS FF}
set ::flow_test_pins_free 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_parasitics
set_dont_use $flow_dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of their address registers. Their pins are taken off and hung on a
# leaf of the register tree afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend sram_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
}
puts "SRAM clock pins taken off: [llength $sram_clock_pins]"

# ----------------------------------------------------------------------------
# Clock gates down to the leaves
# ----------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/gate_split.tcl

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The tree builder's H-tree put a BUFx24 at every branching level, seven
# levels deep with two loads each, about 37 ps apiece at SS, behind a root
# 100 um from the pin (run F4: 492 ps of insertion delay at SS). Each clock
# now gets a tree of its own design. The sinks are halved across the longer
# side of their box, as an H-tree follows the die, into leaves of up to 24
# clock pins within 60 um, and the leaves into branches of up to eight
# buffers within 100 um. Each level above spans twice as far with up to four
# buffers, so that no driver carries more than one long wire per load. Every
# clock pin is the
# same number of buffers from the port. A buffer at the pin drives the top
# of the tree through a repeater every 150 um. At 80 um a repeater cost
# 33 ps where the wire it split cost under 20 (run K1).
#
# With branches of eight and no span limit, the top buffer drove eight
# branches across the die (135 fF, 120 ps of slew), and the next level took
# 190 ps (run T1). With eight at every level and the span limit, the upper
# levels still took 56 to 84 ps each, mostly in their wires (run T2).
#
# From level 3 up, every load farther than 60 um gets a driver of its own
# at the group's centre (clock_drivers below). With one buffer driving four
# wires of 68 to 163 um, K6's routed top-level net took 63 to 102 ps against
# 57 to 71 ps estimated, and it set K6's latest sinks (record K8). Leaves
# are BUFx16f and level-1 buffers BUFx24, of the same input capacitance as
# the BUFx12f and BUFx16f that they replace.
set leaf_limit      24
set leaf_span       [ord::microns_to_dbu 60]
set branch_limit    8
set branch_span     [ord::microns_to_dbu 100]
set repeater_pitch  [ord::microns_to_dbu 150]
set leaf_master     [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set branch_master   [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set root_master     [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set driver_level    3
set long_wire       [ord::microns_to_dbu 60]

# A buffer at the centre of its loads; returns its input pin and place
proc clock_buffer {master loads name} {
    global block
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block [string map {clkbuf_ clknet_} $name]]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach load $loads {
        foreach iterm [lindex $load 0] {
            $iterm connect $net
        }
    }
    lassign [group_centre $loads] x y
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return [list [$buffer findITerm A] $x $y]
}

# Point of a group whose farthest member is nearest (x plus y distance): the
# centre of the group's box in the coordinates x + y and x - y
proc minimax_centre {group} {
    set us {}
    set vs {}
    foreach member $group {
        lassign $member iterms x y
        lappend us [expr {$x + $y}]
        lappend vs [expr {$x - $y}]
    }
    set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2}]
    set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2}]
    return [list [expr {($u + $v) / 2}] [expr {($u - $v) / 2}]]
}

# Drivers of one upper-level group, all at the group's minimax centre. Each
# member farther than long_wire gets a driver of its own, and the nearer
# members share one, so that no driver carries more than one long wire.
# Returns the drivers' input pins as one node.
proc clock_drivers {master group name} {
    global block long_wire
    lassign [minimax_centre $group] x y
    set near {}
    set far {}
    foreach member $group {
        lassign $member iterms member_x member_y
        if {abs($member_x - $x) + abs($member_y - $y) > $long_wire} {
            lappend far $member
        } else {
            lappend near $member
        }
    }
    set bundles [lmap member $far {list $member}]
    if {[llength $near]} {
        lappend bundles $near
    }
    set inputs {}
    set index 0
    foreach bundle $bundles {
        incr index
        set suffix [expr {[llength $bundles] > 1 ? "_d$index" : ""}]
        set driver [clock_buffer $master $bundle $name$suffix]
        set inst [[lindex $driver 0] getInst]
        $inst setLocation [expr {int($x) - [$master getWidth] / 2}] [expr {int($y) - [$master getHeight] / 2}]
        lappend inputs [lindex $driver 0]
    }
    return [list $inputs $x $y]
}

proc build_clock_tree {clock} {
    global block leaf_limit leaf_span branch_limit branch_span repeater_pitch
    global leaf_master branch_master root_master driver_level
    set port [$block findBTerm $clock]
    set net [$port getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    foreach sink $sinks {
        [lindex $sink 0] disconnect
    }

    set nodes {}
    set index 0
    foreach group [split_sinks $sinks $leaf_limit $leaf_span] {
        lappend nodes [clock_buffer $leaf_master $group clkbuf_leaf_[incr index]_$clock]
    }
    set shape "[llength $sinks] sinks, [llength $nodes] leaves"

    set level 1
    set span $branch_span
    while {[llength $nodes] > 1} {
        set next {}
        set index 0
        set master [expr {$level == 1 ? $branch_master : $root_master}]
        set limit [expr {$level == 1 ? $branch_limit : 4}]
        foreach group [split_sinks $nodes $limit $span] {
            if {$level >= $driver_level} {
                lappend next [clock_drivers $master $group clkbuf_${level}_[incr index]_$clock]
            } else {
                lappend next [clock_buffer $master $group clkbuf_${level}_[incr index]_$clock]
            }
        }
        set nodes $next
        append shape ", [llength $nodes] at level $level"
        set span [expr {2 * $span}]
        incr level
    }
    lassign [lindex $nodes 0] top top_x top_y

    # Root beside the pin, inside the core, and repeaters on the way to the top
    set box [[lindex [$port getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], ([$box xMin] + [$box xMax]) / 2)}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set length [expr {abs($top_x - $x) + abs($top_y - $y)}]
    set repeaters [expr {int($length / $repeater_pitch)}]
    set load [list $top $top_x $top_y]
    for {set index $repeaters} {$index > 0} {incr index -1} {
        # Along x first, then along y
        set along [expr {$length * $index / ($repeaters + 1)}]
        set run_x [expr {abs($top_x - $x)}]
        if {$along <= $run_x} {
            set at_x [expr {$x + ($top_x > $x ? $along : -$along)}]
            set at_y $y
        } else {
            set at_x $top_x
            set at_y [expr {$y + ($top_y > $y ? 1 : -1) * ($along - $run_x)}]
        }
        set repeater [clock_buffer $root_master [list $load] clkbuf_trunk_${index}_$clock]
        set inst [[lindex $repeater 0] getInst]
        $inst setLocation [expr {int($at_x)}] [expr {int($at_y)}]
        set load [list [lindex $repeater 0] $at_x $at_y]
    }
    set root [clock_buffer $root_master [list $load] clkbuf_root_$clock]
    [lindex $root 0] connect $net
    [[lindex $root 0] getInst] setLocation $x [expr {$y - [$root_master getHeight] / 2}]
    puts [format "%s tree: %s, root at the pin and %d repeaters over %.0f um" \
        $clock $shape $repeaters [ord::dbu_to_microns $length]]
}

repair_clock_inverters
build_clock_tree clk_core
build_clock_tree clk_ring

# ----------------------------------------------------------------------------
# Gates drive their registers directly
# ----------------------------------------------------------------------------
# The tree builder puts a root buffer and a leaf level below every gate, even
# one of 16 registers, which leaves the gate's clock pin 110 ps before its
# registers and takes that from every enable path. Each gate now drives its
# group directly, as a leaf buffer does.
set collapsed_buffers 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set gated_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    set buffers {}
    set stack [list $gated_net]
    while {[llength $stack]} {
        set net [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend buffers $inst
                lappend stack [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    if {[llength $buffers] == 0} continue
    foreach iterm $sinks {
        $iterm disconnect
    }
    foreach buffer $buffers {
        set net [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr collapsed_buffers
    }
    foreach iterm $sinks {
        $iterm connect $gated_net
    }
}
puts "Buffers removed below clock gates: $collapsed_buffers"

# ----------------------------------------------------------------------------
# SRAM clock pins beside the nearest leaf
# ----------------------------------------------------------------------------
# An SRAM clock pin loads 25 fF, as much as 60 flops, so each SRAM gets a
# buffer of its own on the output of the nearest leaf buffer. It then sits
# one cell below the leaf, as its address and data registers do behind their
# clock gates. On the leaf's input it came 36 ps ahead of them (run T2).
proc leaf_buffers {root_name} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match "clkbuf_leaf_*_${root_name}_regs" $name] || [string match "clkbuf_leaf_*_${root_name}" $name]} {
            lappend leaves [list $inst [lrange [[$inst findITerm Y] getAvgXY] 1 2]]
        }
    }
    return $leaves
}

set sram_clock_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
foreach pair $sram_clock_pins {
    lassign $pair iterm root_name
    if {![info exists leaves($root_name)]} {
        set leaves($root_name) [leaf_buffers $root_name]
        puts "$root_name leaves: [llength $leaves($root_name)]"
    }
    set origin [lrange [$iterm getAvgXY] 1 2]
    set best ""
    set best_distance 1e12
    foreach leaf $leaves($root_name) {
        lassign $leaf leaf_inst location
        set distance [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}]
        if {$distance < $best_distance} {
            set best $leaf_inst
            set best_distance $distance
        }
    }
    set feed [[$best findITerm Y] getNet]
    set sram [$iterm getInst]
    set name [string map {/ _ . _ [ _ ] _ \\ {}} [$sram getName]]
    set buffer [odb::dbInst_create $block $sram_clock_buffer clkbuf_sram_$name]
    set net [odb::dbNet_create $block clknet_sram_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    $buffer setLocation [lindex $origin 0] [lindex $origin 1]
    $buffer setPlacementStatus PLACED
    puts "[$sram getName]/clk from [$feed getName] through [$buffer getName], leaf [expr {$best_distance / 1000.0}] um away"
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Level-2 inputs balanced
# ----------------------------------------------------------------------------
# The long wires at the top of the tree differ in length (68 to 163 um on
# K6's placement), so that whole quarters of the die came early: in run K8a
# the level-4 stage alone spread the routed sinks by 36 ps at SS. Every
# level-2 buffer whose input arrives more than balance_window ps before the
# latest one gets delay buffers in front of it, one for each balance_step
# ps, rounded down, so that each level-2 subtree starts together. Rounding
# to the nearest left inputs up to 9 ps past the target, which set the
# latest sinks (run K10: 334.8 ps against 330.2 ps rounded down). The target
# is the latest input of the first round: with a new target in each round,
# every overshoot raised the next one, and the inputs ended 20 ps later.
# Two rounds, each measured afresh on placement estimates.
set balance_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set balance_window 8.0
set balance_step   23.0
set balance_buffers 0
if {$balance_window > 0} {
    for {set balance_round 0} {$balance_round < 2} {incr balance_round} {
        set inputs {}
        foreach inst [$block getInsts] {
            if {![regexp {^clkbuf_2_\d+_clk_core$} [$inst getName]]} continue
            set pin [get_pins [$inst getName]/A]
            lappend inputs [list $inst [get_property $pin arrival_max_rise]]
        }
        set latest [tcl::mathfunc::max {*}[lmap item $inputs {lindex $item 1}]]
        set earliest [tcl::mathfunc::min {*}[lmap item $inputs {lindex $item 1}]]
        if {$balance_round == 0} {
            set balance_target $latest
        }
        set delayed 0
        foreach item $inputs {
            lassign $item inst arrival
            set gap [expr {$balance_target - $arrival}]
            if {$gap <= $balance_window} continue
            set count [expr {min(4, int($gap / $balance_step))}]
            if {$count == 0} continue
            set input [$inst findITerm A]
            set source [$input getNet]
            lassign [$input getAvgXY] found x y
            for {set index 0} {$index < $count} {incr index} {
                incr balance_buffers
                set buffer [odb::dbInst_create $block $balance_master clkbuf_balance_$balance_buffers]
                set net [odb::dbNet_create $block clknet_balance_$balance_buffers]
                $net setSigType CLOCK
                [$buffer findITerm A] connect $source
                [$buffer findITerm Y] connect $net
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                set source $net
            }
            $input disconnect
            $input connect $source
            incr delayed
        }
        puts [format "Level-2 balance round %d: inputs %.1f to %.1f ps at SS, target %.1f ps, %d of %d delayed, %d buffers so far" \
            $balance_round $earliest $latest $balance_target $delayed [llength $inputs] $balance_buffers]
        detailed_placement
        estimate_parasitics -placement
    }
    set arrivals {}
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_2_\d+_clk_core$} [$inst getName]]} {
            lappend arrivals [get_property [get_pins [$inst getName]/A] arrival_max_rise]
        }
    }
    puts [format "Level-2 balance: inputs %.1f to %.1f ps at SS after %d buffers" \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $balance_buffers]
}

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------
# Gates and ungated registers hang on the same leaves, so the ungated
# registers come one gate delay (about 45 ps at SS) before the gated ones.
# Each clock net whose registers are on average more than 11 ps before the
# median register gets a chain of delay buffers in front of its registers,
# one for every 22 ps, rounded, so that none is left more than 11 ps early
# (with 15 ps and whole steps, up to 37 ps early was left); gates and
# buffers on the net stay where they are. Two rounds, each measured afresh.
# The last buffer of a chain drives the registers and is a BUFx6f: on K13 a
# BUFx4f last buffer drove 32 selector registers over 11.9 fF of wire at
# 68.4 ps at TT, against sign-off's 60 ps at every clock pin.
proc core_register_pins {} {
    set pins {}
    foreach pin [all_registers -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        if {[string match ICG* $master] || [string match fakeram* $master]} continue
        foreach clock [get_property $pin clocks] {
            if {[get_name $clock] eq "clk_core"} {
                lappend pins $pin
                break
            }
        }
    }
    return $pins
}

set leaf_delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set leaf_delay_last_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set leaf_delay_threshold 11.0
set leaf_delays 0
for {set leaf_round 0} {$leaf_round < 2} {incr leaf_round} {
    set arrivals {}
    set by_net [dict create]
    foreach pin [core_register_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq ""} continue
        lappend arrivals $arrival
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend by_net [[$iterm getNet] getName] [list $iterm $arrival]
    }
    set sorted [lsort -real $arrivals]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set chained 0
    set registers 0
    dict for {name items} $by_net {
        set mean [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
        set need [expr {$median - $mean}]
        if {$need <= $leaf_delay_threshold} continue
        set count [expr {max(1, min(6, round($need / 22.0)))}]
        set iterms [lmap item $items {lindex $item 0}]
        set x 0
        set y 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found pin_x pin_y
            incr x $pin_x
            incr y $pin_y
        }
        set x [expr {$x / [llength $iterms]}]
        set y [expr {$y / [llength $iterms]}]
        set source [$block findNet $name]
        for {set index 0} {$index < $count} {incr index} {
            incr leaf_delays
            set master [expr {$index == $count - 1 ? $leaf_delay_last_master : $leaf_delay_master}]
            set buffer [odb::dbInst_create $block $master clkbuf_leafdelay_$leaf_delays]
            set net [odb::dbNet_create $block clknet_leafdelay_$leaf_delays]
            $net setSigType CLOCK
            [$buffer findITerm A] connect $source
            [$buffer findITerm Y] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set source $net
        }
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $source
        }
        incr chained
        incr registers [llength $iterms]
    }
    puts [format "Early leaves round %d: median %.1f ps at SS, %d nets with %d registers delayed, %d buffers so far" \
        $leaf_round $median $chained $registers $leaf_delays]
    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Port register skew
# ----------------------------------------------------------------------------
# Sign-off holds the clk_core registers on port paths within 47 ps (5% of the
# period) of their mean arrival at SS, TT and FF, and the port budgets count
# from the register nearest the mean arrival of all clk_core registers. The
# port registers are brought to within 20 ps of that mean at SS and FF here,
# which serves both and leaves room for extraction. Run F2 balanced them to
# their own mean instead, 80 to 100 ps after the budgets' reference, and hold
# repair then put three buffers on each est_* input.
set port_skew_start [clock seconds]

# Func mode holds the test pins at 0. The resets are bounded without clock
# latency, so the reset synchronizers are left out.
set_case_analysis 0 [get_ports {scan_enable test_mode}]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk_core clk_ring scan_enable test_mode rst_core_n rst_ring_n}} {
        lappend data_inputs $port
    }
}
set port_names [dict create]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
                 [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[$pin is_top_level_port]} continue
    foreach clock_pin [get_pins -of_objects [$pin instance]] {
        if {![get_property $clock_pin is_register_clock]} continue
        foreach clock [get_property $clock_pin clocks] {
            if {[get_name $clock] eq "clk_core"} {
                dict set port_names [get_full_name $clock_pin] $clock_pin
            }
        }
    }
}
unset_case_analysis [get_ports {scan_enable test_mode}]
set port_pins [dict values $port_names]
puts "Port registers on clk_core: [llength $port_pins]"

# The port budgets count from the register nearest the mean arrival of every
# clk_core register (the SDC's at_mean_arrival), so that mean is the target.
# Clock gates and macros are no sinks of the tree and are left out, as there.
set core_pins [core_register_pins]
puts "Registers on clk_core: [llength $core_pins]"

proc mean_arrival {pins corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [corner_arrival $pin $corner]
        if {$arrival eq ""} continue
        set sum [expr {$sum + $arrival}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Late arrival of the rising clk_core edge at a pin in one corner
proc corner_arrival {pin corner} {
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ clk_core \^ \(clock prop\)} [$path tag] -> name] && $name eq $corner} {
            set time [sta::time_sta_ui [$path arrival]]
            if {$arrival eq "" || $time > $arrival} {
                set arrival $time
            }
        }
    }
    $paths finish
    return $arrival
}

proc port_skew_row {pins corner} {
    global core_pins
    # The property brings the arrivals up to date before the paths are read
    set arrivals {}
    foreach pin $pins {
        get_property $pin arrival_max_rise
        lappend arrivals [corner_arrival $pin $corner]
    }
    set mean [mean_arrival $core_pins $corner]
    set wide 0
    set outside 0
    foreach arrival $arrivals {
        if {abs($arrival - $mean) > 25.0} {
            incr wide
        }
        if {abs($arrival - $mean) > 47.0} {
            incr outside
        }
    }
    return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $wide $outside]
}

# Root of a clock net (the clock port or a gate's output), found by walking
# up through buffers. The driver of every net passed is kept as a tap.
proc trace_tree {net} {
    global net_roots taps
    set name [$net getName]
    if {[dict exists $net_roots $name]} {
        return [dict get $net_roots $name]
    }
    set root $name
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set root [trace_tree [[$inst findITerm A] getNet]]
        }
        set macro_load 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set macro_load 1
            }
        }
        if {!$macro_load} {
            lassign [$driver getAvgXY] found x y
            set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
            dict set taps $name [list $root $x $y [get_property $pin arrival_max_rise]]
        }
    }
    dict set net_roots $name $root
    return $root
}

proc add_clock_buffer {master source x y} {
    global block port_buffers
    incr port_buffers
    set buffer [odb::dbInst_create $block $master clkbuf_port_$port_buffers]
    set net [odb::dbNet_create $block clknet_port_$port_buffers]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# A buffer left without loads is removed, and so is its feed if that empties
proc prune_buffer {net} {
    global block
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] > 0} return
    set inst [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} return
    set source [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    prune_buffer $source
}

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

foreach corner {SS FF} {
    set port_skew_before($corner) [port_skew_row $port_pins $corner]
}
set other_pins {}
set other_before {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $port_names [get_full_name $pin]]} {
        lappend other_pins $pin
        lappend other_before [get_property $pin arrival_max_rise]
    }
}

# ----------------------------------------------------------------------------
# Port register moves
# ----------------------------------------------------------------------------
# Each round handles the registers more than 20 ps from the mean at SS or FF.
# The lane's gate and the long wires of a branch do not scale with the corner
# as the register tree does, so a register is shifted by the amount that
# leaves equal offsets at both corners, (SS offset + FF offset) / (1 + FF mean
# / SS mean), counted in SS picoseconds.
#
# A late register goes to a leaf within 20 um whose registers are within
# 10 ps of the mean at both corners. The other late registers of a leaf get a
# branch, a buffer beside the driver of an earlier net of the same tree that
# drives them directly. Its SS arrival is predicted as the tap's, 45 ps for
# the buffer and the Elmore delay of a straight M5 wire, and it must fall
# between 60 ps early and 10 ps late, so that the next round can add delay.
# An early group gets a chain of delay buffers in front of its clock pins. The
# first gains about 15 ps, because it also takes the group's load off the
# wire, and each further one about 17 ps.
set port_window   20.0
set leaf_reach    [ord::microns_to_dbu 20]
set tap_reach     150.0
set delay_master  [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set branch_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set port_buffers  0
set touched       [dict create]
set moved         0
set branches      0
set branched      0
set delayed       0
set round         0
while 1 {
    set slow_arrivals {}
    set fast_arrivals {}
    foreach pin $port_pins {
        get_property $pin arrival_max_rise
        lappend slow_arrivals [corner_arrival $pin SS]
        lappend fast_arrivals [corner_arrival $pin FF]
    }
    set slow_mean [mean_arrival $core_pins SS]
    set fast_mean [mean_arrival $core_pins FF]
    set ratio     [expr {$fast_mean / $slow_mean}]

    set late {}
    set early [dict create]
    set worst 0.0
    foreach pin $port_pins slow $slow_arrivals fast $fast_arrivals {
        set slow_offset [expr {$slow - $slow_mean}]
        set fast_offset [expr {$fast - $fast_mean}]
        set offset [expr {max(abs($slow_offset), abs($fast_offset))}]
        set worst [expr {max($worst, $offset)}]
        if {$offset <= $port_window} continue
        set shift [expr {($slow_offset + $fast_offset) / (1 + $ratio)}]
        set iterm [sta::sta_to_db_pin $pin]
        if {$shift > 8.0} {
            lappend late [list $iterm [expr {$slow - $shift}]]
        } elseif {$shift < -8.0} {
            dict lappend early [[$iterm getNet] getName] [list $iterm [expr {-$shift}]]
        }
    }
    puts [format "Port skew round %d: mean %.1f ps at SS and %.1f ps at FF, worst offset %.1f ps, %d late and %d early" \
        $round $slow_mean $fast_mean $worst [llength $late] \
        [tcl::mathop::+ 0 {*}[lmap group [dict values $early] {llength $group}]]]
    if {$round == 3 || ([llength $late] == 0 && [dict size $early] == 0)} {
        break
    }
    incr round

    set net_roots [dict create]
    set taps [dict create]
    set leaf_sinks {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
        set root [trace_tree [$iterm getNet]]
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || abs($arrival - $slow_mean) > 10.0} continue
        set fast [corner_arrival $pin FF]
        if {$fast eq "" || abs($fast - $fast_mean) > 10.0} continue
        lassign [$iterm getAvgXY] found x y
        lappend leaf_sinks [list [[$iterm getNet] getName] $root $x $y]
    }

    # Late registers to a nearby leaf
    set added [dict create]
    set stranded [dict create]
    foreach item $late {
        lassign $item iterm target
        set net [$iterm getNet]
        set root [trace_tree $net]
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance $leaf_reach
        foreach sink $leaf_sinks {
            lassign $sink sink_net sink_root sink_x sink_y
            if {$sink_root ne $root || $sink_net eq [$net getName]} continue
            if {[dict exists $added $sink_net] && [dict get $added $sink_net] >= 4} continue
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$distance < $best_distance} {
                set best $sink_net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            dict lappend stranded [$net getName] $item
            continue
        }
        $iterm disconnect
        $iterm connect [$block findNet $best]
        dict incr added $best
        dict set touched [$iterm getName] 1
        incr moved
        prune_buffer $net
    }

    # Late groups to a branch, one per tap net, in the first two rounds. A
    # gate's output is never tapped, because it feeds its whole tree.
    dict for {name items} $stranded {
        set iterms [lmap item $items {lindex $item 0}]
        if {$round == 3} {
            puts "Port skew: [llength $iterms] registers on $name left late"
            continue
        }
        set target [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
        set root [dict get $net_roots $name]
        lassign [centroid $iterms] x y
        set best ""
        dict for {tap_net tap} $taps {
            lassign $tap tap_root tap_x tap_y tap_arrival
            if {$tap_root ne $root || $tap_net eq $name || $tap_net eq $root} continue
            set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
            if {$distance > $tap_reach} continue
            set wire [expr {0.0193 * $distance * (0.1716 * $distance / 2 + 0.6 * [llength $iterms])}]
            set predicted [expr {$tap_arrival + 45.0 + $wire}]
            if {$predicted > $target + 10.0 || $predicted < $target - 60.0} continue
            if {$best eq "" || $predicted > $best_predicted} {
                set best $tap_net
                set best_predicted $predicted
                set best_x $tap_x
                set best_y $tap_y
            }
        }
        if {$best eq ""} {
            puts "Port skew: no tap for [llength $iterms] late registers on $name"
            continue
        }
        set branch [add_clock_buffer $branch_master [$block findNet $best] $best_x $best_y]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $branch
        }
        dict unset taps $best
        foreach iterm $iterms {
            dict set touched [$iterm getName] 1
        }
        incr branches
        incr branched [llength $iterms]
        prune_buffer [$block findNet $name]
    }

    # Delay chains for early groups
    dict for {name items} $early {
        set iterms [lmap item $items {lindex $item 0}]
        set need [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
        set count [expr {max(1, min(8, round(($need - 15.0) / 17.0) + 1))}]
        lassign [centroid $iterms] x y
        set source [$block findNet $name]
        for {set index 0} {$index < $count} {incr index} {
            set source [add_clock_buffer $delay_master $source $x $y]
        }
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $source
            dict set touched [$iterm getName] 1
        }
        incr delayed [llength $iterms]
    }

    detailed_placement
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Port register skew report
# ----------------------------------------------------------------------------
set shifted 0
set largest_shift 0.0
foreach pin $other_pins before $other_before {
    set after [get_property $pin arrival_max_rise]
    if {$before eq "" || $after eq ""} continue
    set shift [expr {abs($after - $before)}]
    if {$shift > 1.0} {
        incr shifted
    }
    set largest_shift [expr {max($largest_shift, $shift)}]
}
puts [format "Port skew: %d moves to nearby leaves, %d registers on %d branches, %d behind delay chains" \
    $moved $branched $branches $delayed]
puts [format "Port skew: %d port registers changed, %d buffers added, %d rounds, %d s" \
    [dict size $touched] [llength [get_cells -quiet clkbuf_port_*]] $round [expr {[clock seconds] - $port_skew_start}]]
puts [format "Port skew: %d of %d other registers shifted by over 1 ps at SS, largest shift %.1f ps" \
    $shifted [llength $other_pins] $largest_shift]
puts ""
puts "Port register clock arrival in ps against the mean of all [llength $core_pins] clk_core registers, placement parasitics, [llength $port_pins] port registers"
puts [string repeat - 66]
puts [format "%-8s %-6s %8s %8s %8s %10s %10s" Stage Corner "All mean" Min Max "Over 25" "Over 47"]
puts [string repeat - 66]
foreach corner {SS FF} {
    puts [format "%-8s %-6s %8.1f %8.1f %8.1f %10d %10d" before $corner {*}$port_skew_before($corner)]
    puts [format "%-8s %-6s %8.1f %8.1f %8.1f %10d %10d" after $corner {*}[port_skew_row $port_pins $corner]]
}
puts [string repeat - 66]

# ----------------------------------------------------------------------------
# Scan chains by clock group
# ----------------------------------------------------------------------------
# Placement stitched each chain from south to north through its slice, so
# that a chain went from one clock gate's registers to another's and back.
# Such a hop launches and captures on different gates: on K5 the worst hold
# paths were hops between accumulator sums whose capture clock came 41 ps
# after the launch at FF. Now that every register hangs on its final clock
# net, each chain keeps its registers and its ends but takes them group by
# group: the registers of one clock net in a row, from south to north, and
# the groups in the order of their centres from south to north. A chain then
# leaves a group only at the group's ends.
# The next flop of a chain: the flop whose scan input is on a net, or on a
# net that buffers of it drive. Returns the flop and the net that it is on.
proc scan_next {net {depth 0}} {
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFHx* $master]} {
            return [list $inst $net]
        }
        if {[string match BUF* $master]} {
            lappend buffers $inst
        }
    }
    if {$depth < 4} {
        foreach buffer $buffers {
            set found [scan_next [[$buffer findITerm Y] getNet] [expr {$depth + 1}]]
            if {[llength $found]} {
                return $found
            }
        }
    }
    return {}
}

# The end of a chain: from a scan_out port back through buffers to the net
# of a scan flop's output. Returns that net and the load on it.
proc scan_tail {net} {
    set load ""
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFHx* $master] && $load ne ""} {
            return [list $net $load]
        }
        if {![string match BUF* $master]} break
        set load [$inst findITerm A]
        set net [$load getNet]
    }
    error "scan order: no scan flop found back from net [$net getName]"
}

set scan_chains 0
set scan_hops_before 0
set scan_hops_after 0
set scan_flops 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set found [scan_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    if {![llength $found]} {
        error "scan order: no scan flop after scan_in\[$chain\]"
    }
    lassign $found flop head_net
    lassign [scan_tail [[$block findBTerm "scan_out\[$chain\]"] getNet]] tail_net out_load
    # Each flop with the net that carries its scan data on
    set flops {}
    set out_nets [dict create]
    while 1 {
        lappend flops $flop
        if {[llength $flops] > 100000} {
            error "scan order: chain $chain does not end"
        }
        set found [scan_next [[$flop findITerm QN] getNet]]
        if {![llength $found]} {
            dict set out_nets $flop $tail_net
            break
        }
        dict set out_nets $flop [lindex $found 1]
        set flop [lindex $found 0]
    }
    if {[[[lindex $flops end] findITerm QN] getNet] ne $tail_net && [[$tail_net getFirstOutput] getInst] ne [lindex $flops end]} {
        error "scan order: chain $chain from scan_in does not end at scan_out\[$chain\]"
    }

    # Groups by clock net, each from south to north, in the order of their
    # centres
    set groups [dict create]
    foreach flop $flops {
        lassign [[$flop findITerm CLK] getAvgXY] found x y
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $flop $x $y]
    }
    set keyed {}
    dict for {name members} $groups {
        set centre 0
        foreach member $members {
            incr centre [lindex $member 2]
        }
        lappend keyed [list [expr {$centre / [llength $members]}] $name \
            [lsort -integer -index 2 [lsort -integer -index 1 $members]]]
    }
    set order {}
    foreach group [lsort -integer -index 0 [lsort -index 1 $keyed]] {
        foreach member [lindex $group 2] {
            lappend order [lindex $member 0]
        }
    }

    # Hops between clock nets before and after
    foreach list [list $flops $order] counter {scan_hops_before scan_hops_after} {
        set previous ""
        foreach flop $list {
            set net [[$flop findITerm CLK] getNet]
            if {$previous ne "" && $net ne $previous} {
                incr $counter
            }
            set previous $net
        }
    }

    # Restitch: each flop's scan input on the previous flop's scan data net
    foreach flop $flops {
        [$flop findITerm SI] disconnect
    }
    $out_load disconnect
    set previous $head_net
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [dict get $out_nets $flop]
    }
    $out_load connect $previous
    incr scan_chains
    incr scan_flops [llength $flops]
}
puts [format "Scan order: %d chains, %d flops, hops between clock nets %d before and %d after" \
    $scan_chains $scan_flops $scan_hops_before $scan_hops_after]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Clock gates by their distance to the centre of the pins that they drive,
# by the ECO's rule of 10 um (x plus y)
set gates_far 0
set gates_counted 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [$inst findITerm GCLK]
    if {[$gclk getNet] eq "NULL"} continue
    set loads {}
    foreach iterm [[$gclk getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    if {[llength $loads] == 0} continue
    incr gates_counted
    lassign [group_centre $loads] x y
    lassign [$gclk getAvgXY] found gate_x gate_y
    set offset [ord::dbu_to_microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
    if {$offset > 10.0} {
        incr gates_far
        puts [format "Clock gate %s: %.1f um from the centre of its %d loads" [$inst getName] $offset [llength $loads]]
    }
}
puts "Clock gates more than 10 um from their loads' centre: $gates_far of $gates_counted"

report_clock_skew
report_clock_latency -include_internal_latency

check_placement -verbose
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

write_db $::env(STAGE_OUT)

