# -----------------------------------------------------------------------------
# pins.tcl : node pin placement facing the neighbour nodes
# -----------------------------------------------------------------------------

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Track grids of the pin layers: offset 0.012 and pitch 0.048 on M4 and M5
set m4_offset 0.012
set m4_pitch  0.048
set m5_offset 0.012
set m5_pitch  0.048

# Chain pins stand every eighth M4 track, starting five tracks either side of
# the clock pin at mid-height
set clock_track [expr {round(($die_height / 2.0 - $m4_offset) / $m4_pitch)}]
set clock_y     [expr {$m4_offset + $clock_track * $m4_pitch}]

proc chain_bits {prefix width} {
  set names [list ${prefix}_valid]
  if {$width == 1} {
    lappend names ${prefix}_kind
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "${prefix}_kind\[$bit\]"
    }
  }
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend names "${prefix}_data\[$bit\]"
  }
  return $names
}

proc place_side {names x first_track direction} {
  set track $first_track
  foreach name $names {
    set y [expr {0.012 + $track * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] \
      -pin_size {0.240 0.024} -force_to_die_boundary
    incr track [expr {$direction * 8}]
  }
}

# =============================================================================
# West edge: clock and upstream side
# =============================================================================
place_pin -pin_name clk -layer M4 -location [list 0 $clock_y] \
  -pin_size {0.240 0.024} -force_to_die_boundary

# Broadcast above the clock, reduce below it
set broadcast_track [expr {$clock_track + 5}]
set reduce_track    [expr {$clock_track - 5}]
place_side [chain_bits bcast_out 2]  0 $broadcast_track  1
place_side [chain_bits reduce_in 1]  0 $reduce_track    -1

# =============================================================================
# East edge: downstream side at the same heights
# =============================================================================
place_side [chain_bits bcast_in 2]   $die_width $broadcast_track  1
place_side [chain_bits reduce_out 1] $die_width $reduce_track    -1

# =============================================================================
# South edge: reset, strap and test pins in the middle
# =============================================================================
set south_names {rst_n node_index[0] node_index[1] node_index[2] test_mode scan_en
                 scan_in[0] scan_in[1] scan_out[0] scan_out[1]}
set south_step  10
set south_track [expr {round(($die_width / 2.0 - $m5_offset) / $m5_pitch) - [llength $south_names] / 2 * $south_step}]
foreach name $south_names {
  set x [expr {$m5_offset + $south_track * $m5_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] \
    -pin_size {0.024 0.240} -force_to_die_boundary
  incr south_track $south_step
}

# Every port must have been placed here
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins.tcl: port [$bterm getName] has no place"
  }
}
