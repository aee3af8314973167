# -----------------------------------------------------------------------------
# macros.tcl : eight nodes in one row, west to east
# -----------------------------------------------------------------------------
# Node k stands at x 10.08 + k * pitch and y 10.08, in R0. The margins leave
# room for the clock trunk on the south and west. The pitch is the node's
# width plus a channel of at most 12 um, on the 0.048 um grid of the node's
# pin tracks, so that facing pins of neighbours share an M4 track.

set block  [ord::get_db_block]
set margin 10.08

set nodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "svd_node"} continue
  if {![regexp {u_node_(\d+)$} [$inst getName] -> index]} {
    error "macros.tcl: node instance [$inst getName] has no index"
  }
  lappend nodes [list $index $inst]
}
if {[llength $nodes] != 8} {
  error "macros.tcl: found [llength $nodes] nodes, expected 8"
}

set width   [ord::dbu_to_microns [[[lindex $nodes 0 1] getMaster] getWidth]]
set pitch   [expr {ceil(($width + 10.0) / 0.048) * 0.048}]
set channel [expr {$pitch - $width}]
if {$channel > 12.0} {
  error "macros.tcl: channel of $channel um is over 12 um"
}

foreach entry [lsort -integer -index 0 $nodes] {
  lassign $entry index inst
  set x [expr {$margin + $index * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation R0
  $inst setPlacementStatus FIRM
}
puts [format "macros.tcl: nodes at a pitch of %.3f um, channels of %.3f um" $pitch $channel]

# =============================================================================
# Channels and margins around the nodes
# =============================================================================
# Global placement drew over 3,400 of the orthonormalizer's cells into the
# channel west of node 7, where they took the root word's paths 100 ps of
# wire away from the rest of their logic and left a register 69 um from its
# clock leaf (run top-vt-3). With only the channels closed, it put 157 cells
# of the AHB-Lite registers into the south margin under node 7, where the
# node leaves the wires no way out but along the margin, and global routing
# stopped on that edge (run top-grt-3). Soft blockages over the channels and
# the margins keep global placement in the strip east of node 7. Detailed
# placement and repair ignore them, so the trunk's buffers, the node reset
# copies, the scan hops and the row-end cells stand there as before; a hard
# blockage stopped detailed placement on the row-end cells.
set placed [lsort -integer -index 0 $nodes]
set core   [$block getCoreArea]
set first  [[lindex $placed 0 1] getBBox]
set last   [[lindex $placed 7 1] getBBox]
set boxes  {}
for {set index 0} {$index < 7} {incr index} {
  set west [[lindex $placed $index 1] getBBox]
  set east [[lindex $placed [expr {$index + 1}] 1] getBBox]
  lappend boxes [list [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
}
lappend boxes [list [$core xMin] [$core yMin] [$last xMax] [$first yMin]]
lappend boxes [list [$core xMin] [$first yMax] [$last xMax] [$core yMax]]
lappend boxes [list [$core xMin] [$first yMin] [$first xMin] [$first yMax]]
foreach box $boxes {
  create_blockage -region [lmap value $box {ord::dbu_to_microns $value}] -soft
}
puts "macros.tcl: soft placement blockages over 7 channels and 3 margins"
