# -----------------------------------------------------------------------------
# scan_insert.tcl : swap flops to scan flops after the floorplan
# -----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

if {[scan_swap] == 0} {
  error "scan_insert: no flop was swapped"
}

# Chains in name order until placement gives them locations
chains_by_domain order_by_name
