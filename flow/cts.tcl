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
# Clock trees
# ----------------------------------------------------------------------------
set clock_buffers {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
repair_clock_inverters
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable \
    -balance_levels \
    -dont_use_dummy_load \
    -apply_ndr none \
    -repair_clock_nets

# ----------------------------------------------------------------------------
# SRAM clock pins beside the nearest leaf
# ----------------------------------------------------------------------------
# An SRAM clock pin loads 25 fF, as much as 60 flops, so each SRAM gets a
# buffer of its own on the net that feeds the nearest leaf buffer. It then
# sits one buffer deep below that net, like the flops of the leaf.
proc leaf_buffers {root_name} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "clkbuf_leaf_*_${root_name}_regs" [$inst getName]]} {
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
    set feed [[$best findITerm A] getNet]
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
report_clock_skew
report_clock_latency -include_internal_latency

check_placement -verbose
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

write_db $::env(STAGE_OUT)
