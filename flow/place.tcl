# ============================================================================
# place.tcl              Scan, global placement, repair and legalization
# ============================================================================

source $::env(PROJECT_ROOT)/flow/views.tcl

read_db $::env(STAGE_IN)
read_libs SS
set ::flow_test_pins_free 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_parasitics
set_dont_use $flow_dont_use

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/scan_swap.tcl

# ----------------------------------------------------------------------------
# Report link region
# ----------------------------------------------------------------------------
# The report link is held in the middle band just below the north SRAM band,
# near its rpt_out pins, as run K9 placed it. Left free in run K10, it went to
# the south edge, and rpt_out_ready crossed the die into the load enables of
# out_data (-44 ps at global route). The global placer keeps other cells out
# of a region, so the box is about six times the link's cell area: one of
# 4,550 um2 raised the density of the rest from 0.55 to 0.59.
set link_region [odb::dbRegion_create $block report_link]
odb::dbBox_create $link_region [ord::microns_to_dbu 75] [ord::microns_to_dbu 265] \
    [ord::microns_to_dbu 115] [ord::microns_to_dbu 285]
set link_group [odb::dbGroup_create $link_region report_link]
foreach inst [$block getInsts] {
    if {[string match "u_report_link.*" [$inst getName]]} {
        $link_group addInst $inst
    }
}
puts "Report link region: [llength [$link_group getInsts]] cells"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The middle band is held below 60% density. Channels keep room for the bank
# multiplexers and the SRAM hold buffers.
set placement_options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1 -routability_driven]
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# The region serves global placement only. The detailed placer crashes on a
# group whose member the repair below has removed, so the group and region
# go before any repair, and legalization keeps the link where it was placed.
odb::dbGroup_destroy $link_group
odb::dbRegion_destroy $link_region

source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own, scan ports included, so the
# ports see one known cell and the outside load never lands on a flop.
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Electrical repair and timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
# Setup repair by sizing, pin swaps, buffer removal and Vt swaps only. With
# buffering and cloning as well, run P8 was stopped before the repair ended.
# This list took an hour on 4 threads in run R1 and gained 131 ps.
if {$::env(REPAIR_SETUP)} {
    report_worst_slack -max
    report_tns
    repair_timing -setup -setup_margin 0 -skip_last_gasp \
        -sequence "unbuffer,sizeup,swap,vt_swap"
}
report_cell_usage

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_design_area

write_db $::env(STAGE_OUT)
