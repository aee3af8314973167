# -----------------------------------------------------------------------------
# svd_top.func.sdc : top level, functional mode
# -----------------------------------------------------------------------------
# Times in ps, loads in fF.

set core_period   889
set fabric_period 2000

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk  -period $core_period   [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk hclk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# =============================================================================
# Core clock interfaces
# =============================================================================
set core_outside [at_mean_arrival clk]

# Channel input from the distant estimator
set channel_inputs  [get_ports {chan_valid chan_data[*]}]
set channel_outputs [get_ports chan_ready]
set_input_delay  {*}$core_outside -max 400 $channel_inputs
set_input_delay  {*}$core_outside -min 0   $channel_inputs
set_output_delay {*}$core_outside -max 400 $channel_outputs
set_output_delay {*}$core_outside -min 0   $channel_outputs

# Basis output to the adjacent precoder
set basis_inputs  [get_ports basis_ready]
set basis_outputs [get_ports {basis_valid basis_data[*] basis_first basis_group[*]}]
set_input_delay  {*}$core_outside -max 360 $basis_inputs
set_input_delay  {*}$core_outside -min 0   $basis_inputs
set_output_delay {*}$core_outside -max 360 $basis_outputs
set_output_delay {*}$core_outside -min 0   $basis_outputs

# Test inputs and scan chains of the core clock: chains 0 to 15 run through
# the nodes, 16 to 18 through the top's own core registers
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_inputs  [get_ports [concat scan_en test_mode $core_scan_in]]
set core_test_outputs [get_ports $core_scan_out]
set_input_delay  {*}$core_outside -max 400 $core_test_inputs
set_input_delay  {*}$core_outside -min 0   $core_test_inputs
set_output_delay {*}$core_outside -max 400 $core_test_outputs
set_output_delay {*}$core_outside -min 0   $core_test_outputs

# The functional mode holds scan_en at 0, so no scan flop takes its SI, and
# the core clock's scan inputs carry nothing that the functional mode
# captures: their setup paths are false. Their hold stays timed. make
# flat-timing checks on the flat netlists of both levels that every path from
# these inputs ends on the SI pin of a scan flop whose SE is held at 0.
set_false_path -setup -from [get_ports $core_scan_in]

# =============================================================================
# Fabric clock interfaces
# =============================================================================
set fabric_outside [at_mean_arrival hclk]

# AHB-Lite, hresetn included: the slave takes it as a synchronous reset
set bus_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$fabric_outside -max 1000 $bus_inputs
set_input_delay  {*}$fabric_outside -min 0    $bus_inputs
set_output_delay {*}$fabric_outside -max 1000 $bus_outputs
set_output_delay {*}$fabric_outside -min 0    $bus_outputs

# Scan chain of the fabric clock
set_input_delay  {*}$fabric_outside -max 1000 [get_ports {scan_in[19]}]
set_input_delay  {*}$fabric_outside -min 0    [get_ports {scan_in[19]}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric_outside -min 0    [get_ports {scan_out[19]}]

# =============================================================================
# Asynchronous reset
# =============================================================================
# rst_n is asynchronous and enters only the reset synchronizer, so it keeps
# a bound of one core period on its delay and no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# =============================================================================
# Crossings between clk and hclk
# =============================================================================
# The clocks are asynchronous. Configuration crosses as held data behind a
# synchronized request, status through synchronizers, so each crossing must
# settle within one core period and has no hold relation.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# hresetn also reaches the fabric-reset synchronizer in clk. Its input delay
# already spends the AHB-Lite budget of the port, so the bound adds one core
# period after it.
set_max_delay -ignore_clock_latency [expr {1000 + $core_period}] -from [get_ports hresetn] -to [get_clocks clk]

# The acknowledge and status bits back to the fabric side take the same
# bound, the shorter of the two periods
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
