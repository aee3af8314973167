# -----------------------------------------------------------------------------
# scan_stitch.tcl : restitch scan chains by location after placement
# -----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/common/scan.tcl

chains_by_domain order_by_location

# Wires changed, so the estimate must be rebuilt
estimate_parasitics -placement
