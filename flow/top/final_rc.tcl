# -----------------------------------------------------------------------------
# final_rc.tcl : net names and strap resistance before the final report
# -----------------------------------------------------------------------------

# =============================================================================
# Net names
# =============================================================================
# The clock trunk names each buffer's output net as the buffer itself. A
# SPEF node 'name:index' of such a net then reads as a pin of the buffer,
# so the timer dropped the inner nodes of every trunk net (1,000 warnings
# STA-1652 and more in the final report of run top-route-7). Each net named
# as an instance takes the suffix _out before the netlist, the DEF and the
# parasitics are written; the layout does not change.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet "${name}_out"] ne "NULL"} {
    error "final_rc: net ${name}_out exists, $name cannot take its name"
  }
  $net rename "${name}_out"
  incr renamed
}
puts "final_rc: $renamed nets named as an instance renamed with _out"

# =============================================================================
# Strap resistance
# =============================================================================
# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis, so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
