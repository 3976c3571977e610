# ============================================================================
# stack_func.sdc         Functional constraints of the pmi_stack column
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries. Top ports carry the
# instance name (u0_, u1_), so each pattern below matches only the outer
# ends of the column. The joined pins between instances get no budget.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# One ideal source per clock at the top, propagated through each instance's
# own tree.
create_clock -name clk_core -period 941  [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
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
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports *est_ready]

# ----------------------------------------------------------------------------
# Estimate ports, clk_core, 65% outside
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]
set estimate_inputs [get_ports {*est_valid *est_data[*] *est_tone[*] *est_row[*] *est_last}]

set_input_delay  {*}$core_outside -max 612 $estimate_inputs
set_input_delay  {*}$core_outside -min 0   $estimate_inputs
set_output_delay {*}$core_outside -max 612 [get_ports *est_ready]
set_output_delay {*}$core_outside -min 0   [get_ports *est_ready]

# ----------------------------------------------------------------------------
# Report chain ends, clk_core, 40% outside
# ----------------------------------------------------------------------------
set report_inputs  [get_ports {*rpt_in_valid *rpt_in_data[*] *rpt_out_ready}]
set report_outputs [get_ports {*rpt_out_valid *rpt_out_data[*] *rpt_in_ready}]

set_input_delay  {*}$core_outside -max 376 $report_inputs
set_input_delay  {*}$core_outside -min 0   $report_inputs
set_output_delay {*}$core_outside -max 376 $report_outputs
set_output_delay {*}$core_outside -min 0   $report_outputs

# ----------------------------------------------------------------------------
# Scan chain ends, clk_core, 40% outside
# ----------------------------------------------------------------------------
set scan_inputs  [get_ports {*scan_in[*]}]
set scan_outputs [get_ports {*scan_out[*]}]

set_input_delay  {*}$core_outside -max 376 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 376 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

# ----------------------------------------------------------------------------
# Ring ends, clk_ring, 40% outside
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs  [get_ports {*ring_in_valid *ring_in_data[*]}]
set ring_outputs [get_ports {*ring_out_valid *ring_out_data[*]}]

set_input_delay  {*}$ring_outside -max 2000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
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
