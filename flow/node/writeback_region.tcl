# -----------------------------------------------------------------------------
# writeback_region.tcl : fenced room for the basis write-back
# -----------------------------------------------------------------------------
# The write-back gets an exclusive region between the basis SRAMs, sized so
# that its cells fill 70% of it: the later rounding change is then placed
# beside the SRAMs without moving other logic.

set block       [ord::get_db_block]
set fill_target 0.70
set halo        1.0

# Write-back cells and basis SRAMs by query
set members {}
set area    0.0
foreach inst [$block getInsts] {
  if {[string match */u_writeback/* [$inst getName]]} {
    lappend members $inst
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
if {[llength $members] == 0} {
  error "writeback_region: no cell of u_writeback found"
}

set core      [$block getCoreArea]
set middle    [expr {([$core xMin] + [$core xMax]) / 2}]
set west_edge [$core xMin]
set east_edge [$core xMax]
set top_edge  [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64" || ![string match *u_basis_ram_* [$inst getName]]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
  set top_edge [expr {min($top_edge, [$box yMax])}]
}

# Full width of the channel, rows from the core's south edge upward
set row_height [ord::microns_to_dbu 0.27]
set x_low      [expr {$west_edge + [ord::microns_to_dbu $halo]}]
set x_high     [expr {$east_edge - [ord::microns_to_dbu $halo]}]
set width      [ord::dbu_to_microns [expr {$x_high - $x_low}]]
set rows       [expr {int(ceil($area / $fill_target / $width / 0.27))}]
set y_low      [$core yMin]
set y_high     [expr {$y_low + $rows * $row_height}]
if {$y_high > $top_edge} {
  error "writeback_region: $rows rows reach above the basis SRAMs"
}

set region [odb::dbRegion_create $block writeback_region]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region $x_low $y_low $x_high $y_high
set group [odb::dbGroup_create $region writeback_group]
foreach inst $members {
  $group addInst $inst
}
puts [format "writeback_region: %d cells, %.1f um2 in %.2f x %.2f um (%.0f%% filled)" \
  [llength $members] $area $width [expr {$rows * 0.27}] [expr {100.0 * $area / ($width * $rows * 0.27)}]]
