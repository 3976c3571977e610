# ============================================================================
# func.sdc               Functional mode constraints
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_core -period 941  [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]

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
# The flow sets flow_test_pins_free so that shift paths also see hold repair.
if {![info exists ::flow_test_pins_free] || !$::flow_test_pins_free} {
    # Functional mode holds the scan shift enable low
    set_case_analysis 0 [get_ports scan_enable]
    # Functional mode runs with the reset synchronizers and clock gates live
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports est_ready]

# ----------------------------------------------------------------------------
# Estimate port, clk_core, 65% outside
# ----------------------------------------------------------------------------
set core_outside [at_mean_arrival clk_core]
set estimate_inputs [get_ports {est_valid est_data[*] est_tone[*] est_row[*] est_last}]

set_input_delay  {*}$core_outside -max 612 $estimate_inputs
set_input_delay  {*}$core_outside -min 0   $estimate_inputs
set_output_delay {*}$core_outside -max 612 [get_ports est_ready]
set_output_delay {*}$core_outside -min 0   [get_ports est_ready]

# ----------------------------------------------------------------------------
# Report chain, clk_core, 40% outside
# ----------------------------------------------------------------------------
set report_inputs  [get_ports {rpt_in_valid rpt_in_data[*] rpt_out_ready}]
set report_outputs [get_ports {rpt_out_valid rpt_out_data[*] rpt_in_ready}]

set_input_delay  {*}$core_outside -max 376 $report_inputs
set_input_delay  {*}$core_outside -min 0   $report_inputs
set_output_delay {*}$core_outside -max 376 $report_outputs
set_output_delay {*}$core_outside -min 0   $report_outputs

# ----------------------------------------------------------------------------
# Scan ports, 40% outside
# ----------------------------------------------------------------------------
# The chains continue into the instance above, like the report chain, so the
# scan ports take the chain's share here too. Chains 0 to 14 hold clk_core
# flops; chain 15 holds the ring flops, so its ports are timed against
# clk_ring, which lets hold repair see the path from scan_in[15].
set scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                             scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]
                             scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                             scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]
                             scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_outside -max 376 $scan_inputs
set_input_delay  {*}$core_outside -min 0   $scan_inputs
set_output_delay {*}$core_outside -max 376 $scan_outputs
set_output_delay {*}$core_outside -min 0   $scan_outputs

set ring_scan_outside [at_mean_arrival clk_ring]

set_input_delay  {*}$ring_scan_outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_scan_outside -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring_scan_outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_scan_outside -min 0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Ring, clk_ring, 40% outside
# ----------------------------------------------------------------------------
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_outside -max 2000 $ring_inputs
set_input_delay  {*}$ring_outside -min 0    $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0    $ring_outputs

# ----------------------------------------------------------------------------
# Resets and crossings
# ----------------------------------------------------------------------------
set reset_inputs [get_ports {rst_core_n rst_ring_n}]

# Reset pins into their synchronizers, bounded to one core cycle
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
# Reset pins are asynchronous, so they have no hold relation to either clock
set_false_path -hold -from $reset_inputs

# Synchronized handshake and held data, core to ring
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Synchronized handshake and held data, ring to core
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Asynchronous clocks have no hold relation, core to ring
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Asynchronous clocks have no hold relation, ring to core
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
