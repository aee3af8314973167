# -----------------------------------------------------------------------------
# pre_detail_route.tcl : the clock trunk's wide rule off the pin layers
# -----------------------------------------------------------------------------
# The trunk's non-default rule names every routing layer, since the
# placement estimate reads it only then (flow/top/clock_trunk.tcl). Global
# routing puts the trunk on M4 and M5. On M1 to M3 its nets only reach the
# buffers' pins, and there the double width met the vias in notches that
# the rectangle-only rule forbids: run top-route-6 stalled at 24 such
# markers, all on trunk nets, after nine passes of detailed routing. Those
# layers take the default width and spacing before detailed routing.

set rule [[ord::get_db_block] findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "pre_detail_route: no non-default rule clock_trunk"
}
foreach name {M1 M2 M3} {
  set layer [[ord::get_db_tech] findLayer $name]
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    error "pre_detail_route: clock_trunk has no rule on $name"
  }
  $layer_rule setWidth   [$layer getWidth]
  $layer_rule setSpacing [$layer getSpacing]
  puts "pre_detail_route: clock_trunk takes the default width and spacing on $name"
}
