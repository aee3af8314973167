# -----------------------------------------------------------------------------
# post_global_route.tcl : trunk layers and arrivals on global routes
# -----------------------------------------------------------------------------

# =============================================================================
# Layers
# =============================================================================
if {[catch {source $::env(PROJECT_ROOT)/flow/top/trunk_layers.tcl} message]} {
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  error $message
}

# =============================================================================
# Node pin and register arrivals
# =============================================================================
# Late arrivals at the slow corner with the SDC's derates, on the global
# routes' parasitics, against the trunk's budget of 320 ps to every node pin
# within 15 ps. The layer values are the minimum width's, so M6 and M7 take
# those of the trunk's 0.160 um wires for this report, as the tree's
# placement estimate does.
set_layer_rc -layer M6 -resistance 2.4e-3 -capacitance 0.23
set_layer_rc -layer M7 -resistance 2.5e-3 -capacitance 0.20
estimate_parasitics -global_routing
set node_arrivals {}
for {set node 0} {$node < 8} {incr node} {
  set pin [get_pins u_node_$node/clk]
  lappend node_arrivals [get_property $pin arrival_max_rise]
}
set node_low  [tcl::mathfunc::min {*}$node_arrivals]
set node_high [tcl::mathfunc::max {*}$node_arrivals]
puts [format "trunk_arrivals: node pins %s ps" [join [lmap value $node_arrivals {format %.1f $value}] " "]]
puts [format "trunk_arrivals: node pins %.1f to %.1f ps, spread %.1f ps" $node_low $node_high [expr {$node_high - $node_low}]]

set register_low  1e9
set register_high -1e9
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks clk]] {
  if {[string match u_node_* [get_full_name $pin]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival < -1e8} continue
  set register_low  [expr {min($register_low, $arrival)}]
  set register_high [expr {max($register_high, $arrival)}]
}
puts [format "trunk_arrivals: top registers %.1f to %.1f ps" $register_low $register_high]

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
