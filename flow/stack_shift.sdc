# ============================================================================
# stack_shift.sdc        Scan shift constraints of the pmi_stack column
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries. Top ports carry the
# instance name (u0_, u1_), so each pattern below matches only the outer
# ends of the column. The joined pins between instances get no budget.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Both clocks shift at 100 MHz from the tester, from one ideal source each,
# propagated through each instance's own tree.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
# A netlist without clock trees is timed with ideal clocks, as the block is
# before its own trees are built.
if {![info exists ::stack_ideal_clocks] || !$::stack_ideal_clocks} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM has a typical view only, so its own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Setup and hold checks at the SRAM pins take the same 10%, which
# -cell_delay leaves out.
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set_case_analysis 1 [get_ports scan_enable]
# test_mode is left free here. With the clock gates' SE held at 1, OpenSTA
# passes no rising edge through an ICG and leaves the gated flops untimed;
# free, both values are timed, which covers shift.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports *est_ready]

# ----------------------------------------------------------------------------
# Scan chain ends, 40% outside
# ----------------------------------------------------------------------------
# Chains 0 to 14 shift on clk_core, chain 15 on clk_ring.
set core_outside [at_mean_arrival clk_core]
set ring_outside [at_mean_arrival clk_ring]
set core_chain_inputs  {}
set core_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_chain_inputs  "*scan_in\[$chain\]"
    lappend core_chain_outputs "*scan_out\[$chain\]"
}
set core_chain_inputs  [get_ports $core_chain_inputs]
set core_chain_outputs [get_ports $core_chain_outputs]

set_input_delay  {*}$core_outside -max 4000 $core_chain_inputs
set_input_delay  {*}$core_outside -min 0    $core_chain_inputs
set_output_delay {*}$core_outside -max 4000 $core_chain_outputs
set_output_delay {*}$core_outside -min 0    $core_chain_outputs

set_input_delay  {*}$ring_outside -max 4000 [get_ports {*scan_in[15]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {*scan_in[15]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {*scan_out[15]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {*scan_out[15]}]

# ----------------------------------------------------------------------------
# Functional port ends, 40% outside
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {*est_valid *est_data[*] *est_tone[*] *est_row[*] *est_last *rpt_in_valid *rpt_in_data[*] *rpt_out_ready}]
set core_outputs [get_ports {*est_ready *rpt_out_valid *rpt_out_data[*] *rpt_in_ready}]
set ring_inputs  [get_ports {*ring_in_valid *ring_in_data[*]}]
set ring_outputs [get_ports {*ring_out_valid *ring_out_data[*]}]

set_input_delay  {*}$core_outside -max 4000 $core_inputs
set_input_delay  {*}$core_outside -min 0    $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0    $core_outputs
set_input_delay  {*}$ring_outside -max 4000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------------
set reset_inputs [get_ports {rst_core_n rst_ring_n}]

# Asynchronous reset assertion, bounded to one core cycle
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
# Reset assertion has no hold relation to either clock
set_false_path -hold -from $reset_inputs

# Synchronized handshake and held data, core to ring
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Synchronized handshake and held data, ring to core
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation, core to ring
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Asynchronous clocks have no hold relation, ring to core
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
