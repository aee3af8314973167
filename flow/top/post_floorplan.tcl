# -----------------------------------------------------------------------------
# post_floorplan.tcl : scan swap at the top, then its reset exceptions again
# -----------------------------------------------------------------------------
# The swap recreates each flop, and an exception that names a flop's pins is
# lost with it. The floorplan's SDC is written after this hook, so every later
# stage reads the exceptions again.

source $::env(PROJECT_ROOT)/flow/common/scan_insert.tcl
source $::env(PROJECT_ROOT)/flow/top/reset_paths.tcl
