# -----------------------------------------------------------------------------
# post_detail_place.tcl : supplies and setup repair of the placed top
# -----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/common/supply_connect.tcl

# =============================================================================
# Setup repair on placement estimates
# =============================================================================
# The orthonormalizer's multiply stages leave the top about 60 ps short with
# ideal clocks, and the tree stage's repair then starts from there. Mending
# them here keeps the placement that the tree is built on close to timing.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
puts "post_detail_place: after setup repair"
report_worst_slack -max
report_tns
