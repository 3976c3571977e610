# ============================================================================
# stack_timing.tcl       Hops between two abutted pmi instances
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl

set mode     $::env(STACK_MODE)
set corner   $::env(STACK_CORNER)
set netlist  $::env(STACK_NETLIST)
set wrapper  $::env(STACK_WRAPPER)
set sdc      $::env(STACK_SDC)
set spef     $::env(STACK_SPEF)
set no_spef  [expr {[info exists ::env(STACK_NO_SPEF)] && $::env(STACK_NO_SPEF) eq "1"}]
set ::stack_ideal_clocks [expr {[info exists ::env(STACK_IDEAL_CLOCKS)] && $::env(STACK_IDEAL_CLOCKS) eq "1"}]
set result   $::env(STACK_RESULT)
set check    [dict get {SS max FF min} $corner]
set session  "$mode $corner [dict get {max setup min hold} $check]"

file delete -force $result

proc stop {message} {
    global session
    puts "STACK FAIL ($session): $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
foreach file [list $netlist $wrapper $sdc {*}[corner_libs $corner]] {
    if {![file readable $file]} { stop "missing $file" }
}
if {!$no_spef && ![file readable $spef]} {
    stop "missing $spef (set STACK_NO_SPEF=1 to time without parasitics)"
}

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_verilog $netlist
read_verilog $wrapper
if {[catch {link_design pmi_stack} message]} { stop "pmi_stack does not link: $message" }

set instances [lsort [lmap cell [get_cells u*] {get_full_name $cell}]]
if {$instances ne {u0 u1}} { stop "instances [join $instances], not u0 u1" }

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The joined nets are abutted pin to pin and carry no top-level wire.
if {$no_spef} {
    puts "STACK WARNING ($session): parasitics missing, every block net is timed without wire load"
} else {
    foreach instance $instances {
        if {[catch {read_spef -path $instance $spef} message]} { stop "read_spef -path $instance failed: $message" }
    }
    report_parasitic_annotation
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
if {$::stack_ideal_clocks} {
    puts "STACK WARNING ($session): clocks ideal, no clock tree is timed"
}
read_sdc $sdc
report_clock_properties

# ----------------------------------------------------------------------------
# Hop groups
# ----------------------------------------------------------------------------
# A hop net joins a north pin of u0 to a south pin of u1. The wrapper names
# it after the north pin (u0_rpt_out_data[3]), while the outer ends of the
# column are top ports. Paths are found through the pin of u0 on the net,
# because OpenSTA finds none through a net that touches hierarchical pins
# only.
set groups [dict get {func {rpt ring} shift {scan}} $mode]

set rows      {}
set uncovered 0
foreach group $groups {
    set hop_pins {}
    foreach net [get_nets -quiet "u0_${group}_*"] {
        set name [get_full_name $net]
        if {[get_ports -quiet $name] ne ""} continue
        set pin [get_pins -quiet "u0/[string range $name 3 end]"]
        if {$pin eq ""} { stop "hop net $name has no pin on u0" }
        lappend hop_pins $pin
    }
    if {![llength $hop_pins]} { stop "no $group hop nets in the wrapper" }

    set ends [find_timing_paths -through $hop_pins -path_delay $check \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { stop "no constrained $group path crosses between the instances" }

    # Path ends are freed by the next search, so they are read at once.
    set worst    [lindex $ends 0]
    set slack    [format %.1f [sta::time_sta_ui [$worst slack]]]
    set endpoint [get_full_name [[$worst vertex] pin]]
    set reached  [llength $ends]

    # Coverage by bit
    set bare {}
    foreach pin $hop_pins {
        if {![llength [find_timing_paths -through $pin -path_delay $check]]} {
            lappend bare [get_full_name $pin]
        }
    }
    if {[llength $bare]} {
        puts "STACK FAIL ($session): $group hop pins without a constrained path: [join $bare]"
        incr uncovered [llength $bare]
    }

    lappend rows [list $group $check $corner $slack $reached \
                      [expr {[llength $hop_pins] - [llength $bare]}] [llength $hop_pins] $endpoint]

    puts "\n==== $group hop, worst [dict get {max setup min hold} $check] path ($corner) ===="
    report_checks -through $hop_pins -path_delay $check -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
set handle [open $result.new w]
puts $handle [join [list parasitics [expr {$no_spef ? "missing" : $spef}]] \t]
puts $handle [join [list clocks [expr {$::stack_ideal_clocks ? "ideal" : "propagated"}]] \t]
foreach row $rows {
    puts $handle [join $row \t]
}
close $handle
file rename -force $result.new $result

# Every joined pin must be timed, so a bare pin fails the session after its
# figures are written.
if {$uncovered} { exit 1 }
