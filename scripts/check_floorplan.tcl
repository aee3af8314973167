# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed layout against floorplan and scan targets
# -----------------------------------------------------------------------------
# openroad -exit -no_init scripts/check_floorplan.tcl, with the environment
# CHECK_LEVEL (svd_node or svd_top), CHECK_ODB and CHECK_CONFIG.

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

foreach name {CHECK_LEVEL CHECK_ODB CHECK_CONFIG} {
  if {![info exists ::env($name)]} {
    puts "FAIL environment variable $name is unset"
    exit 1
  }
}
foreach name {CHECK_ODB CHECK_CONFIG} {
  if {![file exists $::env($name)]} {
    puts "FAIL $name names $::env($name), which does not exist"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Flow settings from config.mk, as plain 'export NAME = VALUE' lines
set settings {}
set handle [open $::env(CHECK_CONFIG)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $handle

proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    fail "config.mk sets no $key"
    return ""
  }
  return [dict get $settings $key]
}

set core        [$block getCoreArea]
set die         [$block getDieArea]
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set core_middle [expr {([um [$core xMin]] + [um [$core xMax]]) / 2.0}]

# =============================================================================
# Utilization
# =============================================================================
# Cells, taps and macros over the core, as the placement check counts them
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
# The node is held to 53% after routing. The top's figure is its outline
# and the density of its strip below.
set utilization [expr {100.0 * $used / $core_area}]
if {$level ne "svd_node"} {
  puts [format "     utilization %.1f%%, nodes counted as macros" $utilization]
} elseif {$utilization > 53.5} {
  fail [format "utilization %.1f%% is over the limit of 53.5%%" $utilization]
} else {
  pass [format "utilization %.1f%% (limit 53.5%%)" $utilization]
}

# Outline goals of the level
set die_width  [um [$die dx]]
set die_height [um [$die dy]]
set die_area   [expr {$die_width * $die_height}]
set area_limit [expr {$level eq "svd_node" ? 20300.0 : 220000.0}]
if {$die_area > $area_limit} {
  fail [format "die of %.0f um2 is over the goal of %.0f um2" $die_area $area_limit]
} else {
  pass [format "die %.3f x %.3f um, %.0f um2 (goal %.0f um2)" $die_width $die_height $die_area $area_limit]
}

# =============================================================================
# Routing layers
# =============================================================================
set top_layer [expr {$level eq "svd_node" ? "M5" : "M7"}]
if {[setting MAX_ROUTING_LAYER] ne $top_layer} {
  fail "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], the $level routes to $top_layer"
} else {
  pass "signal routing up to $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "port [$bterm getName] has a pin on [[$box getTechLayer] getName], above $top_layer"
      }
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal nets are routed above $top_layer"
}

# =============================================================================
# Taps beside macros
# =============================================================================
# Every row segment, however short, needs a tap inside it
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend taps [list [$box xMin] [$box yMin]]
  }
}
set untapped 0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set found 0
  foreach tap $taps {
    lassign $tap x y
    if {$y == [$box yMin] && $x >= [$box xMin] && $x < [$box xMax]} {
      set found 1
      break
    }
  }
  if {!$found} {
    incr untapped
    if {$untapped <= 5} {
      fail "row [$row getName] ([format %.2f [um [$box xMin]]] to [format %.2f [um [$box xMax]]] um at y [format %.2f [um [$box yMin]]]) has no tap"
    }
  }
}
if {$untapped == 0} {
  pass "[llength [$block getRows]] rows, each with a tap"
}

# Keep-out: no row reaches under or beside a macro closer than the halo
set halo [setting MACRO_ROWS_HALO_X]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro [$inst getBBox]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set gap_x [expr {max([$macro xMin] - [$box xMax], [$box xMin] - [$macro xMax])}]
    set gap_y [expr {max([$macro yMin] - [$box yMax], [$box yMin] - [$macro yMax])}]
    if {$gap_y < 0 && [um $gap_x] < $halo - 0.001} {
      fail "row [$row getName] comes within [format %.2f [um $gap_x]] um of [$inst getName], keep-out $halo um"
      break
    }
  }
}

# =============================================================================
# Scan
# =============================================================================
set plain    {}
set scan     {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFH?Q} $master]} { lappend plain $inst }
  if {[string match SDFH* $master]} { lappend scan $inst }
}
if {[llength $plain]} {
  fail "[llength $plain] flops are not scan flops, first [[lindex $plain 0] getName]"
} else {
  pass "every flop is a scan flop ([llength $scan])"
}

# Loads of a net, through any tree of buffers and inverters that repair put
# into the hop: SI pins, scan inputs of hardened blocks and output ports
proc hop_loads {net} {
  set loads {}
  set queue [list $net]
  set seen  {}
  while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend loads [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend loads [list block $inst $bit]
      } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  return $loads
}

# Walk each chain from its scan input through SI and QN to its scan output
proc chain_from {port} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm $port] getNet]
  set order {}
  set seen  {}
  while {$net ne "NULL"} {
    set loads [hop_loads $net]
    set scan  [lsearch -all -inline -not -index 0 $loads port]
    if {[llength $scan] > 1} {
      return [list $order "a fork"]
    }
    if {[llength $scan] == 0} {
      set ports [lsearch -all -inline -index 0 $loads port]
      if {[llength $ports] == 1} {
        return [list $order [lindex $ports 0 1]]
      }
      return [list $order "nothing"]
    }
    lassign [lindex $scan 0] kind inst bit
    if {$kind eq "flop"} {
      if {[dict exists $seen [$inst getName]]} { return [list $order "loop"] }
      dict set seen [$inst getName] 1
      lappend order $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      # A hardened block's chain is passed from its scan input to the scan
      # output of the same index
      if {[dict exists $seen "[$inst getName]/$bit"]} { return [list $order "loop"] }
      dict set seen "[$inst getName]/$bit" 1
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
    }
  }
  return [list $order "nothing"]
}

set chained 0
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
  lassign [chain_from [$bterm getName]] order end
  if {$end ne "scan_out\[$index\]"} {
    fail "chain from scan_in\[$index\] ends at $end after [llength $order] flops"
  }
  if {[llength $order] && [string match *stage1* [[lindex $order end] getName]]} {
    fail "chain $index ends on a synchronizer's first stage"
  }
  incr chained [llength $order]
  lappend lengths [llength $order]
}
if {$chained != [llength $scan]} {
  fail "chains hold $chained of [llength $scan] scan flops"
} else {
  pass "chains [join $lengths {, }] hold every scan flop"
}

# =============================================================================
# Level floorplan
# =============================================================================
proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_side {name} {
  set die [[ord::get_db_block] getDieArea]
  lassign [pin_centre $name] x y
  if {$x eq ""} { return none }
  if {$x <= [$die xMin] + 1000} { return west }
  if {$x >= [$die xMax] - 1000} { return east }
  if {$y <= [$die yMin] + 1000} { return south }
  if {$y >= [$die yMax] - 1000} { return north }
  return inside
}

proc check_side {pattern side} {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    set actual [pin_side [$bterm getName]]
    if {$actual ne $side} {
      fail "pin [$bterm getName] is on the $actual edge, planned $side"
      return
    }
  }
  if {$count == 0} {
    fail "no port matches $pattern"
  } else {
    pass "$count pins $pattern on the $side edge"
  }
}

if {$level eq "svd_node"} {
  # Macros flush with the core edges, pins facing the central channel
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box    [$inst getBBox]
    set name   [$inst getName]
    set orient [$inst getOrient]
    set centre [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
    if {$centre < $core_middle} {
      if {$orient ne "MY" || [$box xMin] != [$core xMin]} {
        fail "$name is $orient at x [um [$box xMin]], a west macro is MY against the core edge [um [$core xMin]]"
        continue
      }
    } elseif {$orient ne "R0" || [$box xMax] != [$core xMax]} {
      fail "$name is $orient ending at x [um [$box xMax]], an east macro is R0 against the core edge [um [$core xMax]]"
      continue
    }
    set north [expr {[um [$box yMin]] > [um [$core yMin]] + [um [$core dy]] / 2.0}]
    if {[string match *u_chan_ram* $name] && !$north} {
      fail "$name is not at the north end"
    } elseif {![string match *u_chan_ram* $name] && $north} {
      fail "$name is not at the south end"
    } else {
      pass "$name $orient against the [expr {$centre < $core_middle ? "west" : "east"}] edge"
    }
  }

  # Upstream pins west, downstream pins east, the rest south
  check_side clk          west
  check_side reduce_in_*  west
  check_side bcast_out_*  west
  check_side reduce_out_* east
  check_side bcast_in_*   east
  foreach pattern {rst_n node_index* scan_* test_mode} {
    check_side $pattern south
  }

  # Facing pins of neighbour nodes share a height
  set mismatched 0
  foreach {west east} {reduce_in reduce_out bcast_out bcast_in} {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match ${west}_* $name]} continue
      set partner [string map [list $west $east] $name]
      if {[lindex [pin_centre $name] 1] != [lindex [pin_centre $partner] 1]} {
        incr mismatched
        if {$mismatched <= 3} { fail "$name and $partner stand at different heights" }
      }
    }
  }
  if {$mismatched == 0} { pass "upstream and downstream pins pair at equal heights" }

  # Central channel between the SRAM columns
  set west_edge [$core xMin]
  set east_edge [$core xMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {([um [$box xMin]] + [um [$box xMax]]) / 2.0 < $core_middle} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
  }
  set central [um [expr {$east_edge - $west_edge}]]
  if {$central < 28.0} {
    fail [format "central channel of %.2f um, planned about 30 um" $central]
  } else {
    pass [format "central channel of %.2f um between the SRAM columns" $central]
  }

  set clock_y [um [lindex [pin_centre clk] 1]]
  set middle  [expr {[um [$die dy]] / 2.0}]
  if {abs($clock_y - $middle) > 5.0} {
    fail "clk stands at y $clock_y, more than 5 um from mid-height $middle"
  }

  # Supply pins on M5
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      fail "no $net pins"
      continue
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ne "M5"} { fail "$net pins are on $layer, planned M5" }
  }
} elseif {$level eq "svd_top"} {
  # Eight nodes in R0, one row west to east in index order
  set nodes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "svd_node"} continue
    if {![regexp {u_node_(\d+)$} [$inst getName] -> index]} {
      fail "node [$inst getName] has no index"
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      fail "[$inst getName] is [$inst getOrient], planned R0"
    }
    lappend nodes [list $index [$inst getBBox] [$inst getName]]
  }
  if {[llength $nodes] != 8} {
    fail "found [llength $nodes] nodes, expected 8"
  }
  set previous ""
  foreach entry [lsort -integer -index 0 $nodes] {
    lassign $entry index box name
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      if {$channel < 0 || $channel > 12.0} {
        fail "channel west of $name is $channel um, planned 0 to 12 um"
      } elseif {[$box yMin] != [$previous yMin]} {
        fail "$name does not share its row with the node west of it"
      } else {
        pass "$name east of its neighbour across [format %.3f $channel] um"
      }
    }
    set previous $box
  }

  # Aspect ratio and the strip of the top's own cells east of node 7
  set ratio [expr {$die_width / $die_height}]
  if {$ratio < 1.9 || $ratio > 2.1} {
    fail [format "die width to height %.2f, planned 1.9 to 2.1" $ratio]
  } else {
    pass [format "die width to height %.2f" $ratio]
  }
  set last_node [$block findInst u_node_7]
  set strip_west [um [[$last_node getBBox] xMax]]
  set strip      [expr {[um [$core xMax]] - $strip_west}]
  if {$strip < 60.0 || $strip > 75.0} {
    fail [format "strip east of node 7 is %.2f um wide, planned about 67 um" $strip]
  } else {
    pass [format "strip east of node 7 is %.2f um wide" $strip]
  }
  set strip_cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
    if {[regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} continue
    if {[um [[$inst getBBox] xMin]] < $strip_west} continue
    set strip_cells [expr {$strip_cells + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set strip_density [expr {$strip_cells / ($strip * [um [$core dy]])}]
  if {$strip_density > 0.40} {
    fail [format "the strip's cells fill %.0f%% of it, planned about 35%%" [expr {100.0 * $strip_density}]]
  } else {
    pass [format "the strip's cells fill %.0f%% of it (%.0f um2)" [expr {100.0 * $strip_density}] $strip_cells]
  }

  # Clock and reset at the south-west corner, the rest by interface
  foreach name {clk rst_n} {
    lassign [pin_centre $name] x y
    if {[pin_side $name] ne "south" || [um $x] > 20.0} {
      fail "$name is not at the south-west corner"
    }
  }

  # The chains of node k enter and leave below that node. The channel input
  # lies east of node 7, AHB-Lite west of it and clear of node 7's chains.
  set chan_west  1e9
  set chain_west 1e9
  set chain_east -1e9
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set x [um [lindex [pin_centre $name] 0]]
    if {[string match chan_* $name]} {
      set chan_west [expr {min($chan_west, $x)}]
    }
    if {[regexp {^scan_(in|out)\[(1[45])\]$} $name]} {
      set chain_west [expr {min($chain_west, $x)}]
      set chain_east [expr {max($chain_east, $x)}]
    }
  }
  foreach pattern {chan_* h* scan_* test_mode} {
    check_side $pattern south
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set x [um [lindex [pin_centre $name] 0]]
      if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain < 16} {
        set node_box [[$block findInst "u_node_[expr {$chain / 2}]"] getBBox]
        if {$x < [um [$node_box xMin]] || $x > [um [$node_box xMax]]} {
          fail "$name is not below u_node_[expr {$chain / 2}]"
          break
        }
      } elseif {$pattern eq "chan_*" && $x < $strip_west} {
        fail "$name is west of the strip"
        break
      } elseif {$pattern eq "h*" && ($x > $chan_west || ($x > $chain_west - 1.0 && $x < $chain_east + 1.0))} {
        fail "$name is not west of the channel input or not clear of node 7's chain pins"
        break
      } elseif {$x < [um [[[$block findInst u_node_6] getBBox] xMin]]} {
        fail "$name is west of node 6"
        break
      }
    }
  }
  check_side basis_* east

  # Supply pins on M9
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      fail "no $net pins"
      continue
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$layer ne "M9"} { fail "$net pins are on $layer, planned M9" }
  }
} else {
  fail "no floorplan checks are written for level $level"
}

# =============================================================================
# Verdict
# =============================================================================
if {$failures} {
  puts "check_floorplan: $level FAILED with $failures findings"
  exit 1
}
puts "check_floorplan: $level passed"
exit 0
