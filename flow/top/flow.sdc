# -----------------------------------------------------------------------------
# flow.sdc : top constraints for implementation
# -----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/constraints/svd_top.func.sdc

# Scan enable stays free in the flow, so that repair also sees the shift
# paths that sign-off holds by case analysis. Test mode only bypasses the
# reset synchronizer, and shift holds rst_n, so it keeps its case analysis
# and the bypass adds no false path from rst_n.
unset_case_analysis [get_ports scan_en]

# Scan inputs change only in shift mode, whose clocks run at 10 ns, and the
# functional mode holds them constant. The flow therefore bounds them by the
# shift period, which also replaces the crossing bound on their way into the
# hclk registers. At the core period, repair would chase 889 ps through the
# scan enable tree and never converge.
set test_inputs [get_ports {scan_en scan_in[*]}]
set_max_delay 10000 -from $test_inputs

# rst_n clears chan_ready and basis_valid at once, through the preset of the
# reset synchronizer's stages, and each output then has one core period
# besides its output budget. OpenSTA traces no path through preset and clear
# arcs by default, so they are enabled here. write_sdc keeps the setting in
# every stage's copy of these constraints. Sign-off times no path through
# these arcs, so make flat-timing checks both bounds on the routed layout.
set ::sta_preset_clear_arcs_enabled 1
set reset_port [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {$core_period + 400}] -from $reset_port -to [get_ports chan_ready]
set_max_delay -ignore_clock_latency [expr {$core_period + 360}] -from $reset_port -to [get_ports basis_valid]

# The arcs also open paths from rst_n through the synchronizer's output,
# which are false (reasons in reset_paths.tcl)
source $::env(PROJECT_ROOT)/flow/top/reset_paths.tcl

# Routed nets reached up to 1.4 times the slew of their global-route
# estimate, and nothing repairs after routing. Repair therefore works to 224
# ps, 30% under the Liberty limit of 320 ps. The limit also covers the node
# pins, whose views carry none.
set_max_transition 224 [current_design]
