# -----------------------------------------------------------------------------
# pins.tcl : top pin placement by interface
# -----------------------------------------------------------------------------

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Ports of a bus in bit order, scalars as they are
proc port_bits {names} {
  set bits {}
  foreach name $names {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend matched [list -1 $port]
      } elseif {[string first "${name}\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> bit]} {
        lappend matched [list $bit $port]
      }
    }
    if {![llength $matched]} {
      error "pins.tcl: no port $name"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend bits [lindex $entry 1]
    }
  }
  return $bits
}

# South edge on M5, east edge on M4, every step tracks from a start
proc place_south {names x step} {
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.240} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $x
}

proc place_east {names x y step} {
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.240 0.024} -force_to_die_boundary
    set y [expr {$y + $step}]
  }
}

# =============================================================================
# South-west corner: core clock and reset
# =============================================================================
place_south {clk rst_n} 4.812 0.480

# =============================================================================
# South edge under each node: its two chains
# =============================================================================
# A node's chains enter and leave at its own south pins, so the top's pins
# for them sit right below, within the node pitch of macros.tcl.
set step       0.432
set node_width [ord::dbu_to_microns [[[ord::get_db] findMaster svd_node] getWidth]]
set node_pitch [expr {ceil(($node_width + 10.0) / 0.048) * 0.048}]
for {set node 0} {$node < 8} {incr node} {
  set centre [expr {10.08 + $node * $node_pitch + $node_width / 2.0}]
  set x      [expr {0.012 + 0.048 * round(($centre - 2.0 * $step) / 0.048)}]
  set first  [expr {2 * $node}]
  set second [expr {2 * $node + 1}]
  set chain_west($node) $x
  set chain_east($node) [place_south [list "scan_in\[$first\]" "scan_in\[$second\]" "scan_out\[$first\]" "scan_out\[$second\]"] $x $step]
}

# =============================================================================
# South edge, east end: channel input, test and AHB-Lite
# =============================================================================
# Pins are laid westward from the south-east corner in order of their
# budget: the channel input nearest the top's strip, then the test pins,
# then AHB-Lite, which runs on under nodes 7 and 6 past a gap left around
# node 7's chain pins.
set chain_keepout [list [expr {$chain_west(7) - 2.0}] [expr {$chain_east(7) + 2.0}]]

proc westward_slots {x count step keepout} {
  lassign $keepout keep_west keep_east
  set slots {}
  while {[llength $slots] < $count} {
    if {$x >= $keep_west && $x <= $keep_east} {
      set x [expr {$x - $step}]
      continue
    }
    lappend slots $x
    set x [expr {$x - $step}]
  }
  return $slots
}

proc place_westward {names x step keepout} {
  set slots [lreverse [westward_slots $x [llength $names] $step $keepout]]
  foreach name $names slot $slots {
    place_pin -pin_name $name -layer M5 -location [list $slot 0] -pin_size {0.024 0.240} -force_to_die_boundary
  }
  return [expr {[lindex $slots 0] - $step}]
}

set top_chains {scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_out[16] scan_out[17] scan_out[18] scan_out[19]}
set x [expr {0.012 + 0.048 * floor(($die_width - 2.0) / 0.048)}]
set x [place_westward [port_bits {chan_valid chan_ready chan_data}] $x $step $chain_keepout]
set x [place_westward [concat scan_en test_mode $top_chains] $x $step $chain_keepout]
set x [place_westward [port_bits {hclk hresetn hsel haddr htrans hwrite hsize hburst hprot hwdata
                                  hready hreadyout hresp hrdata}] $x $step $chain_keepout]

# =============================================================================
# East edge: basis output, centred
# =============================================================================
set basis [port_bits {basis_valid basis_ready basis_first basis_group basis_data}]
set y     [expr {0.012 + 0.048 * round(($die_height - [llength $basis] * $step) / 2.0 / 0.048)}]
place_east $basis $die_width $y $step

# Every port must have been placed here
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins.tcl: port [$bterm getName] has no place"
  }
}
