# ============================================================================
# scan_stitch.tcl        Stitch 16 chains by location
# ============================================================================

# Chains 0 to 14 take the clk_core flops in 15 vertical slices from west to
# east, chain 15 the clk_ring flops. Each chain runs from south to north, so
# scan_in sits on the south edge and scan_out on the north edge.
set block [ord::get_db_block]

# The ring domain has no clock gate, so its flops sit on the clk_ring port
# net itself until the tree is built.
set ring_clock [[$block findBTerm clk_ring] getNet]

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFHx* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set entry [list $inst $x $y]
    if {[[$inst findITerm CLK] getNet] eq $ring_clock} {
        lappend ring_flops $entry
    } else {
        lappend core_flops $entry
    }
}

set chains {}
set core_flops [lsort -integer -index 1 $core_flops]
set per_chain  [expr {int(ceil([llength $core_flops] / 15.0))}]
for {set chain 0} {$chain < 15} {incr chain} {
    set slice [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend chains [lsort -integer -index 2 $slice]
}
lappend chains [lsort -integer -index 2 $ring_flops]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties scan_out low. Its tie net keeps the port's name, so it is
# renamed where another constant port shares it and removed otherwise, with
# the buffer and tie cell that drive it, to keep the netlist single-driven.
proc release_tie {block net chain} {
    if {[llength [$net getBTerms]] > 0} {
        $net rename "scan_out_tie_$chain"
        return
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
                set tie [[lindex [$input getITerms] 0] getInst]
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $input
            } elseif {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
                odb::dbNet_destroy $input
            }
        }
    }
    odb::dbNet_destroy $net
}

for {set chain 0} {$chain < 16} {incr chain} {
    set flops [lindex $chains $chain]
    if {[llength $flops] == 0} {
        error "scan chain $chain is empty"
    }
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach entry $flops {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_qn"]
            [$inst findITerm QN] connect $previous
        }
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$out getNet]
    if {$tie_net ne "NULL"} {
        $out disconnect
        release_tie $block $tie_net $chain
    }
    $out connect $previous
    puts "scan_stitch: chain $chain has [llength $flops] flops"
}
