# -----------------------------------------------------------------------------
# supply_connect.tcl : supply pins of cells added by repair
# -----------------------------------------------------------------------------
# Buffers and resized cells from placement repair join no supply net until
# the global connections are applied again.
global_connect
