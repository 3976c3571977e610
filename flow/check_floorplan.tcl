# ============================================================================
# check_floorplan.tcl    Placed design against floorplan and scan rules
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl

read_db $::env(CHECK_DB)
read_libs SS
set ::flow_test_pins_free 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

set block    [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "FLOORPLAN FAIL: $message"
    incr failures
}

proc pass {message} {
    puts "FLOORPLAN PASS: $message"
}

proc um {value} {
    return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set die    [$block getDieArea]
set core   [$block getCoreArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
if {abs($aspect - 2.0) > 0.02} {
    fail "outline aspect [format %.3f $aspect], not 2:1"
} else {
    pass "outline [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um"
}

set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
# The placed design starts at no more than 53%. The routed design may grow
# to 55% (Oldcastle-PMI Precoder Search Engine, section 10.1); sign-off
# passes that bound with the final database.
set utilization_max 53.0
if {[info exists ::env(CHECK_UTILIZATION_MAX)] && $::env(CHECK_UTILIZATION_MAX) ne ""} {
    set utilization_max $::env(CHECK_UTILIZATION_MAX)
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {$utilization > $utilization_max} {
    fail "utilization [format %.2f $utilization]% above [format %.1f $utilization_max]%"
} else {
    pass "utilization [format %.2f $utilization]% (at most [format %.1f $utilization_max]%)"
}

# ----------------------------------------------------------------------------
# SRAM bands
# ----------------------------------------------------------------------------
# Band edges come from the SRAMs themselves: the middle band lies between the
# top of the south SRAMs and the bottom of the north SRAMs.
set core_mid  [expr {([$core yMin] + [$core yMax]) / 2}]
set south_top 0
set north_bottom [$core yMax]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box yMax] < $core_mid} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
}
if {[llength $macros] != 10} {
    fail "[llength $macros] SRAMs placed, not 10"
}

set halo [ord::microns_to_dbu 2.0]
foreach inst $macros {
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set south  [expr {[$box yMax] < $core_mid}]
    set allowed [expr {$south ? {MY R0} : {MX R180}}]
    if {$orient ni $allowed} {
        fail "[$inst getName] is $orient in the [expr {$south ? "south" : "north"}] band"
    }

    set clock [[$inst findITerm clk] getBBox]
    set distance [expr {$south ? $south_top - [$clock yMax] : [$clock yMin] - $north_bottom}]
    if {[um $distance] > 6.0} {
        fail "[$inst getName] clock pin [format %.1f [um $distance]] um from the middle band"
    }
}
pass "SRAM orientations and clock pins checked"

# Keep-out around each SRAM
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
if {$intruders > 0} {
    fail "$intruders cells inside the 2 um keep-out of an SRAM"
} else {
    pass "SRAM keep-outs clear"
}

# Middle band density
set band_area [expr {[um [$core dx]] * [um [expr {$north_bottom - $south_top}]]}]
set band_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    lassign [$inst getLocation] x y
    if {$y >= $south_top && $y < $north_bottom} {
        set band_cells [expr {$band_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set density [expr {100.0 * $band_cells / $band_area}]
if {$density > 60.0} {
    fail "middle band density [format %.1f $density]% above 60%"
} else {
    pass "middle band density [format %.1f $density]%"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_shape {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return {}
}

set margin [ord::microns_to_dbu 2.0]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set shape [pin_shape $bterm]
    if {$shape eq ""} {
        fail "$name has no pin shape"
        continue
    }
    lassign $shape layer x0 y0 x1 y1
    if {[regexp {^(est_|clk_|rst_|scan_enable|test_mode)} $name]} {
        if {$x0 > [$die xMin]} { fail "$name not on the west edge" }
        if {$layer ni {M4 M6}} { fail "$name on $layer, not M4 or M6" }
        if {$y0 < $south_top + $margin || $y1 > $north_bottom - $margin} {
            fail "$name outside the middle band"
        }
    } elseif {[regexp {^(rpt_in_valid|rpt_in_data|rpt_in_ready|ring_in_|scan_in)} $name]} {
        if {$y0 > [$die yMin]} { fail "$name not on the south edge" }
        if {$layer ne "M5"} { fail "$name on $layer, not M5" }
        set north [string map {rpt_in_valid rpt_out_valid rpt_in_data rpt_out_data rpt_in_ready rpt_out_ready ring_in_ ring_out_ scan_in scan_out} $name]
        set north_shape [pin_shape [$block findBTerm $north]]
        lassign $north_shape north_layer north_x0 north_y0 north_x1 north_y1
        if {$north_layer ne $layer || $north_x0 != $x0 || $north_y1 < [$die yMax]} {
            fail "$north does not continue $name at the north edge"
        }
    }
}
pass "pin sides, layers and offsets checked"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
if {$flow_top_routing_layer ne "M7"} {
    fail "flow routes up to $flow_top_routing_layer, not M7"
}
set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] in {M8 M9 Pad}} { incr high }
        }
    }
}
if {$high > 0} {
    fail "$high supply shapes above M7"
} else {
    pass "nothing above M7"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set ring_names {}
foreach cell [all_registers -clock clk_ring -cells] {
    dict set ring_names [[sta::sta_to_db_inst $cell] getName] 1
}

puts "FLOORPLAN INFO: [dict size $ring_names] registers on clk_ring"
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFHx* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match DFFHQN* $master] && ![regexp {_sync[./]} [$inst getName]]} {
        fail "[$inst getName] is a plain flop outside a synchronizer"
    }
}

# Nets reached from a net through repair buffers and inverters
proc buffered_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found [$output getNet]
                }
            }
        }
    }
    return $found
}

for {set chain 0} {$chain < 16} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ended 0
    while {$net ne "NULL"} {
        set reached [buffered_nets $net]
        set next ""
        foreach candidate $reached {
            foreach iterm [$candidate getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
            }
        }
        if {$next eq ""} {
            set out [[$block findBTerm "scan_out\[$chain\]"] getNet]
            set ended [expr {$out in $reached}]
            break
        }
        set name [$next getName]
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            fail "chain $chain reaches $name twice or off the scan flops"
            break
        }
        dict set scan_flops $name 1
        if {($chain == 15) != [dict exists $ring_names $name]} {
            fail "chain $chain holds $name of the wrong clock"
        }
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {!$ended} {
        fail "chain $chain does not end on scan_out\[$chain\]"
    }
    puts "FLOORPLAN INFO: chain $chain has $length flops"
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unchained > 0} {
    fail "$unchained scan flops on no chain"
} else {
    pass "16 chains cover [dict size $scan_flops] scan flops"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures > 0} {
    puts "FLOORPLAN CHECK FAILED: $failures rules broken"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
