# -----------------------------------------------------------------------------
# layout_figures.tcl : node utilization, node channels and SLVT share
# -----------------------------------------------------------------------------
# openroad -threads 2 -exit -no_init scripts/layout_figures.tcl, with
# FIGURES_NODE_ODB and FIGURES_TOP_ODB, the routed levels. FIGURES_UNROUTED = 1
# admits placed databases for development. FIGURES_UTILIZATION_TOLERANCE,
# FIGURES_CHANNEL_LIMIT and FIGURES_SLVT_LIMIT may tighten the limits, never
# relax them. FIGURES_NODE_REPORT_ONLY = 1 reports the node's utilization
# without judging it, for the node after the late change.

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

proc stop {message} {
  puts "FAIL $message"
  puts "layout_figures: FAILED"
  exit 1
}

foreach name {FIGURES_NODE_ODB FIGURES_TOP_ODB} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    stop "$name is unset or names no file"
  }
}

set utilization_target    53.0
set utilization_tolerance 0.5
set channel_limit         12.0
set slvt_limit            35.0
foreach {name variable} {FIGURES_UTILIZATION_TOLERANCE utilization_tolerance
                         FIGURES_CHANNEL_LIMIT         channel_limit
                         FIGURES_SLVT_LIMIT            slvt_limit} {
  if {![info exists ::env($name)]} continue
  if {![string is double -strict $::env($name)] || $::env($name) > [set $variable]} {
    stop "$name is $::env($name), which does not tighten the limit of [set $variable]"
  }
  set $variable $::env($name)
}
set unrouted_allowed [expr {[info exists ::env(FIGURES_UNROUTED)] && $::env(FIGURES_UNROUTED) eq "1"}]

# Each level in a database of its own
foreach {level name} {svd_node FIGURES_NODE_ODB svd_top FIGURES_TOP_ODB} {
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $::env($name)} message]} {
    stop "$::env($name) does not read: $message"
  }
  set block [[$database getChip] getBlock]
  if {[$block getName] ne $level} {
    stop "$::env($name) holds [$block getName], not $level"
  }
  set units [$block getDbUnitsPerMicron]
  dict set blocks $level [list $block $units]

  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    if {$unrouted_allowed} {
      puts "     $level: $::env($name) is not routed, figures for development only"
    } else {
      fail "$level: $::env($name) is not routed"
    }
  }
}

# =============================================================================
# Node utilization
# =============================================================================
# Cells, taps and macros over the core, as the floorplan check counts them
lassign [dict get $blocks svd_node] block units
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($units * $units)}]
set used      0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} continue
  set used [expr {$used + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
set utilization [expr {100.0 * $used / $core_area}]
# The frozen node holds 53% within half a point. The late change adds its
# cells inside the frozen outline, so its node is reported, not judged.
set message [format "node utilization %.2f%%, %.0f of %.0f um2 (target %.1f%% within %.1f points)" \
  $utilization $used $core_area $utilization_target $utilization_tolerance]
if {[info exists ::env(FIGURES_NODE_REPORT_ONLY)] && $::env(FIGURES_NODE_REPORT_ONLY) eq "1"} {
  puts "     $message, reported only"
} elseif {abs($utilization - $utilization_target) > $utilization_tolerance} {
  fail $message
} else {
  pass $message
}

# =============================================================================
# Channels between the nodes
# =============================================================================
lassign [dict get $blocks svd_top] block units
set nodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "svd_node"} continue
  if {![regexp {^u_node_(\d)$} [$inst getName] -> index]} {
    fail "node instance [$inst getName] has no index"
    continue
  }
  lappend nodes [list $index [$inst getBBox]]
}
if {[llength $nodes] != 8} {
  fail "the top holds [llength $nodes] nodes, not 8"
} else {
  set widths   {}
  set previous ""
  set misses   $failures
  foreach entry [lsort -integer -index 0 $nodes] {
    lassign $entry index box
    if {$previous ne ""} {
      set width [expr {([$box xMin] - [$previous xMax]) / double($units)}]
      lappend widths $width
      if {[$box yMin] != [$previous yMin]} {
        fail "u_node_$index does not share its row with u_node_[expr {$index - 1}]"
      } elseif {$width < 0 || $width > $channel_limit} {
        fail [format "channel from u_node_%d to u_node_%d is %.3f um (limit %.0f um)" [expr {$index - 1}] $index $width $channel_limit]
      }
    }
    set previous $box
  }
  if {$failures == $misses} {
    pass [format "channels between the nodes %s um (limit %.0f um)" [join [lmap width $widths {format %.3f $width}] ", "] $channel_limit]
  }
}

# =============================================================================
# SLVT share
# =============================================================================
# Logic cells only: taps, fillers, decaps and macros are left out
foreach level {svd_node svd_top} {
  lassign [dict get $blocks $level] block units
  set counts {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
    set name [$master getName]
    if {[string match DECAP* $name] || [string match FILLER* $name] || [string match TAPCELL* $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      stop "$level: cell [$inst getName] of $name has no ASAP7 threshold suffix"
    }
    dict incr counts $flavour
  }
  dict set shares $level $counts
}

proc share {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [list [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0.0}] [dict get $counts SL] $total]
}

set together {}
foreach flavour {L R SL} {
  dict set together $flavour [expr {8 * [dict get $shares svd_node $flavour] + [dict get $shares svd_top $flavour]}]
}
foreach {label counts} [list "svd_node" [dict get $shares svd_node] "svd_top" [dict get $shares svd_top] \
                             "eight nodes and the top" $together] {
  lassign [share $counts] percent slvt total
  set message [format "SLVT share of %s %.1f%%, %d of %d cells (LVT %d, RVT %d; limit %.0f%%)" \
    $label $percent $slvt $total [dict get $counts L] [dict get $counts R] $slvt_limit]
  if {$total == 0} {
    fail "$label holds no logic cells"
  } elseif {$percent > $slvt_limit} {
    fail $message
  } else {
    pass $message
  }
}

if {$failures} {
  puts "layout_figures: FAILED with $failures findings"
  exit 1
}
puts "layout_figures: passed"
exit 0
