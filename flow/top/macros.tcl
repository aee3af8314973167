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
# Channels between the nodes
# =============================================================================
# Global placement drew over 3,400 of the orthonormalizer's cells into the
# channel west of node 7, where they took the root word's paths 100 ps of
# wire away from the rest of their logic and left a register 69 um from its
# clock leaf (run top-vt-3). A soft blockage over each channel keeps global
# placement out. Detailed placement and repair ignore it, so the trunk's feed
# buffers, the scan hops and the row-end cells stand in the channels as
# before; a hard blockage stopped detailed placement on the row-end cells.
set placed [lsort -integer -index 0 $nodes]
for {set index 0} {$index < 7} {incr index} {
  set west [[lindex $placed $index 1] getBBox]
  set east [[lindex $placed [expr {$index + 1}] 1] getBBox]
  set box  [list [ord::dbu_to_microns [$west xMax]] [ord::dbu_to_microns [$west yMin]] \
                 [ord::dbu_to_microns [$east xMin]] [ord::dbu_to_microns [$west yMax]]]
  create_blockage -region $box -soft
}
puts "macros.tcl: soft placement blockages over 7 channels"
