# -----------------------------------------------------------------------------
# flow.sdc : node constraints for implementation
# -----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/constraints/svd_node.func.sdc

# Scan enable and test mode stay free in the flow, so that repair also sees
# the shift paths that sign-off holds by case analysis
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Timing views of the node
# write_timing_model would count the clock port's driver into every arc, so
# the views are written with an ideal driver on clk.
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set_drive 0 [get_ports clk]
}
