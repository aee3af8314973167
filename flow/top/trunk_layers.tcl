# -----------------------------------------------------------------------------
# trunk_layers.tcl : trunk routing layers and node pin arrivals
# -----------------------------------------------------------------------------
# Reads the global routing guides of the loaded block. A trunk net is the
# clock port's net or a net on the trunk's rule clock_trunk. Its guides on
# other layers than M6 and M7 must lie wholly within ten routing cells of
# one of its own pins, as the access to the clock port does. Any other
# guide stops the flow. A guide that only touched a pin passed before, so a
# 160.7 um guide copied onto M4 that ends at its net's pin went unseen
# (make negative, case trunk-layers, on the layout of run top-vt-3).

set block   [ord::get_db_block]
set gcell   [$block getGCellTileSize]
set allowed {M6 M7}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  return $boxes
}

proc near_pin {guide boxes margin} {
  foreach box $boxes {
    if {[$guide xMin] >= [$box xMin] - $margin && [$guide xMax] <= [$box xMax] + $margin &&
        [$guide yMin] >= [$box yMin] - $margin && [$guide yMax] <= [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

set trunk_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  set rule [$net getNonDefaultRule]
  if {($rule ne "NULL" && [$rule getName] eq "clock_trunk") || $name eq [[[$block findBTerm clk] getNet] getName]} {
    lappend trunk_nets $net
  }
}
if {[llength $trunk_nets] < 10} {
  error "trunk_layers: [llength $trunk_nets] trunk nets found, the trunk has at least 10"
}

set stray    0
set unrouted 0
array set layer_length {}
foreach net $trunk_nets {
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    puts "trunk_layers: [$net getName] has no global route"
    incr unrouted
    continue
  }
  set boxes [pin_boxes $net]
  foreach guide $guides {
    set layer [[$guide getLayer] getName]
    set box   [$guide getBox]
    set length [expr {max([$box dx], [$box dy]) / double([$block getDbUnitsPerMicron])}]
    if {![info exists layer_length($layer)]} {
      set layer_length($layer) 0.0
    }
    set layer_length($layer) [expr {$layer_length($layer) + $length}]
    if {$layer in $allowed || [near_pin $box $boxes [expr {10 * $gcell}]]} continue
    puts [format "trunk_layers: %s runs on %s from (%.2f, %.2f) to (%.2f, %.2f)" [$net getName] $layer \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    incr stray
  }
}
foreach layer [lsort [array names layer_length]] {
  puts [format "trunk_layers: %-3s %9.1f um of guides" $layer $layer_length($layer)]
}
if {$stray > 0 || $unrouted > 0} {
  error "trunk_layers: $stray guides of [llength $trunk_nets] trunk nets leave M6 and M7 away from their pins, $unrouted nets unrouted"
}
puts "trunk_layers: [llength $trunk_nets] trunk nets on M6 and M7 but for their pin access"
