# -----------------------------------------------------------------------------
# reset_places.tcl : reset registers beside the nodes and the top column
# -----------------------------------------------------------------------------
# Each node's reset copy is moved under that node's reset pin, so that the
# long wire lies ahead of it, within a full cycle of the top. The reset
# synchronizer moves to the west end of the top's column, near the outputs
# that it gates. Global placement draws both to the middle, and detailed
# placement legalizes them where they are put here.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set site  [[$row getSite] getWidth]
set x0    [lindex [$row getOrigin] 0]
set y     [expr {[$core yMin] + 4 * [[$row getSite] getHeight]}]

proc put {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# =============================================================================
# Placement buffers off the reset nets
# =============================================================================
# Timing-driven placement buffers the reset nets where their cells first
# lay, and those buffers would stay as detours once the cells move. Below a
# node reset copy the search passes its inverter, since the buffers between
# the inverter and the node pin are detours too (run top-place-16).
proc buffers_below {net {through_inverters 0}} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$through_inverters && [string match INV* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      if {![string match BUF* $master]} continue
      lappend found [$inst getName]
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
  return $found
}

set sync_cell [$block findInst u_reset/u_reset_sync/_08_]
if {$sync_cell eq "NULL"} {
  error "reset_places: synchronizer output cell u_reset/u_reset_sync/_08_ not found"
}
set reset_buffers [buffers_below [[$sync_cell findITerm Y] getNet]]
for {set node 0} {$node < 8} {incr node} {
  set copy [$block findInst "u_reset/g_node\\\[$node\\\].node_reset_q\$_DFF_P_"]
  if {$copy eq "NULL"} {
    error "reset_places: reset copy of node $node not found"
  }
  lappend reset_buffers {*}[buffers_below [[$copy findITerm QN] getNet] 1]
}
if {[llength $reset_buffers] > 0} {
  estimate_parasitics -placement
  remove_buffers {*}$reset_buffers
}
puts "reset_places: [llength $reset_buffers] placement buffers taken off the reset nets"

# =============================================================================
# Node reset copies
# =============================================================================
# Each copy and the inverter behind it stand under the node's reset pin
set east_end [$core xMin]
for {set node 0} {$node < 8} {incr node} {
  set node_inst [$block findInst u_node_$node]
  set copy      [$block findInst "u_reset/g_node\\\[$node\\\].node_reset_q\$_DFF_P_"]
  if {$node_inst eq "NULL" || $copy eq "NULL"} {
    error "reset_places: node $node or its reset copy not found"
  }
  set pin_box [[$node_inst findITerm rst_n] getBBox]
  set x       [expr {$x0 + (([$pin_box xMin] - $x0) / $site) * $site}]
  put $copy $x $y
  set driver [[[$node_inst findITerm rst_n] getNet] getFirstOutput]
  if {$driver ne "NULL" && [$driver getInst] ne $copy} {
    put [$driver getInst] [expr {$x + [[$copy getMaster] getWidth]}] $y
  }
  set east_end [expr {max($east_end, [[$node_inst getBBox] xMax])}]
}

# =============================================================================
# Reset synchronizer
# =============================================================================
set x [expr {$x0 + (($east_end + [ord::microns_to_dbu 12.0] - $x0) / $site) * $site}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_reset/u_reset_sync/* [$inst getName]]} continue
  put $inst $x $y
  set x [expr {$x + [[$inst getMaster] getWidth]}]
  incr moved
}
if {$moved == 0} {
  error "reset_places: no cell of the reset synchronizer found"
}
puts "reset_places: 8 node reset copies and $moved synchronizer cells placed"
