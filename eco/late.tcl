# -----------------------------------------------------------------------------
# late.tcl : rounded write-back patched into the routed node
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# =============================================================================
# Frozen node
# =============================================================================
set source_dir $::env(LATE_SOURCE_DIR)
foreach file {6_final.odb 6_final.spef} {
  if {![file exists $source_dir/$file]} {
    error "late: $source_dir/$file not found"
  }
}
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
read_spef $source_dir/6_final.spef
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set db     [ord::get_db]
set prefix $::env(LATE_INSTANCE)

# =============================================================================
# Cones from the patched netlist
# =============================================================================
set cone_file $::env(OBJECTS_DIR)/late_cones.txt
puts [exec python3 $::env(PROJECT_ROOT)/eco/late_cones.py \
  --frozen    $::env(LATE_FROZEN_NETLIST) \
  --patched   $::env(LATE_NETLIST) \
  --instance  $prefix \
  --registers $::env(LATE_REGISTERS) \
  --lef       $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --output    $cone_file]
set handle [open $cone_file]
set cone_lines [split [string trim [read $handle]] "\n"]
close $handle

# D pins of the changed registers
set sink_pins {}
foreach line $cone_lines {
  if {[lindex $line 0] eq "sink"} {
    lappend sink_pins [get_pins "[lindex $line 1]/[lindex $line 2]"]
  }
}

proc report_changed {title} {
  global sink_pins
  set setup [get_property [lindex [find_timing_paths -path_delay max -scenes slow -to $sink_pins] 0] slack]
  set hold_slow [get_property [lindex [find_timing_paths -path_delay min -scenes slow -to $sink_pins] 0] slack]
  set hold_fast [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $sink_pins] 0] slack]
  puts [format "late: %s, changed registers: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    $title $setup $hold_slow $hold_fast]
  return [list $setup [expr {min($hold_slow, $hold_fast)}]]
}

# Cells of the exclusive region, fill cells aside
set region     [$block findRegion writeback_region]
set region_box [lindex [$region getBoundaries] 0]
proc region_fill {} {
  global block region_box
  set area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$region_box xMin] || [$box xMax] > [$region_box xMax]
        || [$box yMin] < [$region_box yMin] || [$box yMax] > [$region_box yMax]} continue
    if {[[$inst getMaster] isFiller]} continue
    set area [expr {$area + [ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
  }
  set total [expr {[ord::dbu_to_microns [$region_box getDX]] * [ord::dbu_to_microns [$region_box getDY]]}]
  return [format "%.1f of %.1f um2 (%.1f%%)" $area $total [expr {100.0 * $area / $total}]]
}

set frozen_slack [report_changed "frozen node"]

# =============================================================================
# Routed state
# =============================================================================
remove_fillers
set frozen_fill [region_fill]

# Signature of a net: its instance pins, so that a change of connection shows
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Cells and nets as last routed, and as frozen for the change report
proc record_routed {} {
  global block routed_cell routed_net
  array unset routed_cell
  array unset routed_net
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set routed_cell([$inst getName]) [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set routed_net([$net getName]) [net_signature $net]
    }
  }
}
record_routed
array set frozen_cell [array get routed_cell]

# =============================================================================
# Boundary nets
# =============================================================================
# Inputs of the write-back are found on a frozen cell that read the same
# port, register outputs on the register of the same name.
set nets [dict create]
foreach line $cone_lines {
  switch [lindex $line 0] {
    register {
      lassign $line kind key name pin
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "late: no net on register pin $name/$pin"
      }
      dict set nets $key [[$inst findITerm $pin] getNet]
    }
    input {
      set key [lindex $line 1]
      foreach {name pin} [lrange $line 2 end] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
          dict set nets $key [[$inst findITerm $pin] getNet]
          break
        }
      }
      if {![dict exists $nets $key]} {
        error "late: input $key is on no frozen cell"
      }
    }
  }
}

# =============================================================================
# New cones
# =============================================================================
set group [$block findGroup writeback_group]
foreach line $cone_lines {
  if {[lindex $line 0] ne "cell"} continue
  set inst [odb::dbInst_create $block [$db findMaster [lindex $line 2]] "$prefix/late[lindex $line 1]"]
  foreach {pin key} [lrange $line 3 end] {
    if {![dict exists $nets $key]} {
      set name "$prefix/late[string map {[ \\[ ] \\]} $key]"
      dict set nets $key [odb::dbNet_create $block $name]
    }
    [$inst findITerm $pin] connect [dict get $nets $key]
  }
}

# New cells join the region's group and start at the core's corner, far
# from the region. Placement then moves every pin of a new net to another
# routing cell, which is what makes the incremental router route the net: a
# new net whose pins stayed in their cells got no guide and no wire.
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match $prefix/late* [$inst getName]]} {
    $group addInst $inst
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
  }
}

# Changed registers onto the new cones
set dead {}
foreach line $cone_lines {
  if {[lindex $line 0] ne "sink"} continue
  lassign $line kind name pin key
  set iterm [[$block findInst $name] findITerm $pin]
  lappend dead [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [dict get $nets $key]
}

# =============================================================================
# Dead gates
# =============================================================================
# From the old D nets backwards: a net that no pin reads goes, with its
# driver unless that is a register, and the driver's inputs are looked at
# next. Hold buffers of the old D nets go the same way.
while {[llength $dead]} {
  set net  [$block findNet [lindex $dead end]]
  set dead [lrange $dead 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue

  set driver NULL
  set loads  0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} continue
  if {$driver ne "NULL"} {
    if {[[$driver getMaster] isSequential]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend dead [[$iterm getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# =============================================================================
# Placement of the new cells
# =============================================================================
# The incremental router starts after the netlist edits: started before
# them, it crashed at its end in this OpenROAD (signal 11). The nets of
# the new cells change as the cells are placed, and a net that has only
# lost pins keeps its guides.
global_route -start_incremental

# Every other cell is locked, so global placement spreads only the new
# cells, and inside the region, where the old cones have left room.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match $prefix/late* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -density $::env(LATE_PLACE_DENSITY)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# =============================================================================
# Global routing of the changed nets
# =============================================================================
set rerouted [dict create]

# Nets whose pins changed or whose cells are new, resized or moved lose their
# wires, and the incremental router gives them new guides
proc unroute_changes {} {
  global block routed_cell routed_net rerouted
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set moved [expr {![info exists routed_net($name)] || $routed_net($name) ne [net_signature $net]}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      if {![info exists routed_cell([$inst getName])]
          || [lrange $routed_cell([$inst getName]) 0 2] ne [list [[$inst getMaster] getName] $x $y]} {
        set moved 1
      }
    }
    if {$moved} {
      lappend changed $net
    }
  }
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted [$net getName] 1
  }
  puts "late: [llength $changed] nets to route"
  global_route -end_incremental
  record_routed
}
unroute_changes

# Parasitics from the global routes. OpenRCX in this session would order
# every wire of the block and drop the router's min-area patches, so the
# routed timing comes from the flow's final report.
estimate_parasitics -global_routing
lassign [report_changed "global routing estimates"] setup hold
if {$setup < 0.0} {
  report_checks -path_delay max -scenes slow -to $sink_pins -fields {capacitance slew fanout}
  error "late: setup of the changed registers missed"
}

# =============================================================================
# Hold of the changed registers
# =============================================================================
# Each changed register under the flow's hold margin gets delay cells at its
# D pin, as many as its miss needs at FF, while setup at SS covers them. An
# HB1xp67 adds about 12 ps at FF and 28 ps at SS, derates included.
set hold_margin $::env(HOLD_SLACK_MARGIN)
if {$hold < $hold_margin} {
  global_route -start_incremental
  set hold_master [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
  set hold_cells  {}
  foreach pin $sink_pins {
    set slack [get_property $pin slack_min]
    if {$slack >= $hold_margin} continue
    set count [expr {int(ceil(($hold_margin - $slack) / 12.0))}]
    if {[get_property $pin slack_max] < 28.0 * $count} {
      error "late: hold at [get_full_name $pin] needs $count delay cells that setup does not cover"
    }
    # The new cell is found as the driver of the D pin, since the tool may
    # extend the name that it is given
    set d_pin [sta::sta_to_db_pin $pin]
    lassign [[$d_pin getInst] getLocation] x y
    for {set cell 0} {$cell < $count} {incr cell} {
      set name "$prefix/late_hold_[expr {[llength $hold_cells] + 1}]"
      insert_buffer -buffer_cell $hold_master -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name "${name}_net"
      set delay_cell [[[$d_pin getNet] getFirstOutput] getInst]
      $group addInst $delay_cell
      lappend hold_cells $delay_cell
    }
  }
  puts "late: [llength $hold_cells] delay cells for hold"

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $hold_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  unroute_changes
  estimate_parasitics -global_routing
  lassign [report_changed "with delay cells"] setup hold
}

# =============================================================================
# Detailed routing
# =============================================================================
# A pin without access point (DRT-1231) stops the router, also on a net
# that was not touched. The nets of that pin's cell then lose their wires
# too and routing starts again, up to three times. The pin is named only in
# the log, which the run writes as it goes.
# The router did not keep the wide spacing of the clock spine's existing
# wire: two new nets passed 24 nm from its 120 nm M5 wire, which needs
# 72 nm (run node-late-4). Nets with a non-default rule are therefore
# routed again with the changed nets, as the router laid them out at first.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict set rerouted [$net getName] 1
    puts "late: wire of [$net getName] removed for its non-default rule"
  }
}

set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
for {set attempt 1} {1} {incr attempt} {
  set log_start [file size $log_file]
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
                 -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1} message]} {
    break
  }
  if {$attempt > 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  after 2000
  set handle [open $log_file]
  seek $handle $log_start
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  foreach {line pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "late: no cell for pin $pin of DRT-1231"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      dict set rerouted [$net getName] 1
      puts "late: wire of [$net getName] removed for [$inst getName] after DRT-1231"
    }
  }
}
if {![design_is_routed -verbose]} {
  orfs_write_db $::env(RESULTS_DIR)/5_late_unrouted.odb
  error "late: unrouted nets after detailed routing"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

# =============================================================================
# Fill
# =============================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# =============================================================================
# Change report
# =============================================================================
set added   0
set resized 0
set moved   0
set present {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  dict set present $name 1
  if {![info exists frozen_cell($name)]} {
    incr added
    continue
  }
  lassign $frozen_cell($name) master x y
  lassign [$inst getLocation] new_x new_y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$x != $new_x || $y != $new_y} {
    incr moved
  }
}
set removed 0
foreach name [array names frozen_cell] {
  if {![dict exists $present $name]} {
    incr removed
  }
}
set late_fill [region_fill]

set report [open $::env(REPORTS_DIR)/late_changes.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "%-28s %s" "Changed registers"    [llength $sink_pins]]
  puts $channel [format "%-28s %s" "Cells added"          $added]
  puts $channel [format "%-28s %s" "Cells removed"        $removed]
  puts $channel [format "%-28s %s" "Cells resized"        $resized]
  puts $channel [format "%-28s %s" "Cells moved"          $moved]
  puts $channel [format "%-28s %s" "Nets rerouted"        [dict size $rerouted]]
  puts $channel [format "%-28s %s" "Region fill, frozen"  $frozen_fill]
  puts $channel [format "%-28s %s" "Region fill, patched" $late_fill]
  puts $channel [format "%-28s %.1f / %.1f ps" "Setup / hold, frozen SPEF"   {*}$frozen_slack]
  puts $channel [format "%-28s %.1f / %.1f ps" "Setup / hold, global routes" $setup $hold]
}
close $report

# =============================================================================
# Results
# =============================================================================
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
