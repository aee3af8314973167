# -----------------------------------------------------------------------------
# svd_node.func.sdc : node partition, functional mode
# -----------------------------------------------------------------------------
# Times in ps, loads in fF.

# =============================================================================
# Clock clk
# =============================================================================
create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# =============================================================================
# Mode
# =============================================================================
# Functional mode holds the scan enable and test mode inactive
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# =============================================================================
# Derates
# =============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# =============================================================================
# Drivers and loads
# =============================================================================
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_load 5 [all_outputs]

# =============================================================================
# Port budgets against the mean clock arrival
# =============================================================================
# Every node port is registered, and one budget serves all eight placements:
# an output leaves 600 ps to the neighbour, an input arrives 450 ps late at
# most and 60 ps early at least (neighbour skew, unshared tree and hold
# uncertainty).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Upstream and downstream chains, reset, strap and test inputs
set_input_delay  {*}$outside -max 450 $data_inputs
set_input_delay  {*}$outside -min -60 $data_inputs

set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
