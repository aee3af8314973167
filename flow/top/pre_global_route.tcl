# -----------------------------------------------------------------------------
# pre_global_route.tcl : clock trunk held to M6 and M7
# -----------------------------------------------------------------------------
# The global router applies the clock range to clock nets that drive no
# register or block clock pin, which are the trunk's nets between buffers
# and the column's upper levels. Leaves, the last span into each node pin
# and the reset copies' taps route as signals.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
