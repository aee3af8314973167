# -----------------------------------------------------------------------------
# canonicalize.tcl : node black boxes without parameters
# -----------------------------------------------------------------------------
# The hardened node takes no parameters, and the netlist reader of the back
# end refuses an instance that passes any, so the top's LANES override and
# the parameters that the front end keeps on each node are removed.
setparam -unset LANES -unset PHASE_A -unset PHASE_B -unset PHASE_C -unset lane t:svd_node
