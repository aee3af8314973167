# -----------------------------------------------------------------------------
# eco.tcl : timing and electrical ECO on a routed level, in a run of its own
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Routed run to patch
set source_dir $::env(ECO_SOURCE_DIR)
foreach file {6_final.odb 6_final.spef} {
  if {![file exists $source_dir/$file]} {
    error "eco: $source_dir/$file not found"
  }
}
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $source_dir/6_final.spef
set_thread_count $::env(NUM_CORES)

# The flow's constraints of this checkout, with port budgets from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc eco_report {title} {
  puts "eco: $title"
  report_worst_slack -max
  report_worst_slack -min
  puts "eco: slew violations [sta::max_slew_violation_count]"
}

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

eco_report "before"

# =============================================================================
# Record the routed state
# =============================================================================
remove_fillers

array set before_cell {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set before_cell([$inst getName]) [list [[$inst getMaster] getName] $x $y [$inst getPlacementStatus]]
}
array set before_net {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set before_net([$net getName]) [net_signature $net]
}

# =============================================================================
# Repair
# =============================================================================
global_route -start_incremental

# =============================================================================
# Constant nets
# =============================================================================
# An inverter or buffer fed by a tie cell drives a constant net that the
# flow's timer leaves untimed, so its slew is never repaired. Each such cell
# gives way to one tie cell of the output's value beside every load.
proc tie_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  return ""
}

set tied 0
while {1} {
  set constant {}
  foreach inst [$block getInsts] {
    if {![regexp {^(INV|BUF)x} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [tie_driver $input] ne ""} {
      lappend constant $inst
    }
  }
  if {![llength $constant]} break

  foreach inst $constant {
    set master [[$inst getMaster] getName]
    set input  [[$inst findITerm A] getNet]
    set driver [tie_driver $input]
    set tie_master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      set tie_master [string map {TIELO TIEHI TIEHI TIELO} $tie_master]
    }
    set value [expr {[string match TIEHI* $tie_master] ? 1 : 0}]
    set tie_pin [expr {$value ? "H" : "L"}]

    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] > 0} {
      error "eco: constant net [$output getName] reaches a port"
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    foreach load $loads {
      set name "eco_tie_[incr tied]"
      set tie  [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] $name]
      set net  [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm $tie_pin] connect $net
      $load disconnect
      $load connect $net
      lassign [[$load getInst] getLocation] x y
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
    }
    puts "eco: $master [$inst getName] on constant $value replaced by [llength $loads] tie cells"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output

    # The tie cell that fed it goes too once it drives nothing
    if {[llength [$input getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $input
    }
  }
}

# Slew and capacitance first, then setup, then hold with the flow's margin.
# New cells are timed on wire-load models until they are routed, and the
# routed ECO of commit 5e651af read 19 ps worse than its estimate (+0.4 ps
# to -18.6 ps), so setup is repaired to a margin of 20 ps.
repair_design
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10

# =============================================================================
# Wire load of the new nets
# =============================================================================
# Nets that the repair adds have no parasitics in the routed run's SPEF, so
# a new buffer's wire did not count: an HB4xp67 on nine loads cost 16.3 ps
# of setup after routing that the repair never saw (run top-eco-2). Each
# new or reconnected net takes a wire capacitance from its pins' half
# perimeter, twice the M2 and M3 average of 0.17 fF/um for detours and
# vias, and the checks below run on those loads.
set wire_cap_per_um 0.34
proc load_new_nets {} {
  global before_net wire_cap_per_um
  set block  [ord::get_db_block]
  set loaded 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[info exists before_net($name)] && $before_net($name) eq [net_signature $net]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} continue
    set length [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set sta_net [get_nets -quiet $name]
    if {$sta_net eq ""} continue
    set_load [expr {$wire_cap_per_um * max($length, 1.0)}] $sta_net
    incr loaded
  }
  return $loaded
}
puts "eco: wire load set on [load_new_nets] new nets"
eco_report "after hold repair, new nets loaded"
repair_timing -setup -setup_margin 20 -repair_tns 100
puts "eco: wire load set on [load_new_nets] new nets"

# =============================================================================
# Hold endpoints left by repair
# =============================================================================
# repair_timing -hold stops (RSZ-0064) on input ports into registers of the
# late south taps, though their setup slack is ample. Each endpoint left
# under the margin gets small delay cells at its own pin, as many as its
# miss needs at FF, while its setup slack at SS covers them. An HB1xp67
# adds about 12 ps at FF and 28 ps at SS, derates included.
#
# A path from a scan input gets up to 24 ps more where its setup slack
# allows. Hold at scan_in[0] into the node read +8.0 ps on the estimates
# here and -10.5 ps at FF after routing (run node-eco-7), the node's one
# miss, as in an earlier layout of the node.
set hold_master [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
set hold_count  0
set scan_extra  24.0
proc hold_margin {path} {
  global scan_extra
  if {[string match scan_in* [get_full_name [get_property $path startpoint]]]} {
    return [expr {$::env(HOLD_SLACK_MARGIN) + $scan_extra}]
  }
  return $::env(HOLD_SLACK_MARGIN)
}
for {set round 0} {$round < 3} {incr round} {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max [expr {$::env(HOLD_SLACK_MARGIN) + $scan_extra}]] {
    set slack [get_property $path slack]
    set margin [hold_margin $path]
    if {$slack < $margin} {
      lappend endpoints [get_full_name [get_property $path endpoint]] $slack $margin
    }
  }
  if {[llength $endpoints] == 0} break
  set added 0
  foreach {name slack margin} $endpoints {
    set pin   [get_pins $name]
    set least [expr {max(0, int(ceil(($::env(HOLD_SLACK_MARGIN) - $slack) / 12.0)))}]
    set setup_path [lindex [find_timing_paths -path_delay max -to $pin] 0]
    if {$setup_path eq ""} {
      # No setup path ends here in this mode (an SI pin fed from a scan
      # input at the top, run top-eco-4), so nothing bounds the extra
      # margin: the endpoint gets what the base margin needs and no more.
      puts "eco: no setup path at $name, hold [format %.1f $slack] ps, $least delay cells"
      set setup [expr {28.0 * $least + 5.0}]
    } else {
      set setup [get_property $setup_path slack]
    }
    set count [expr {min(int(ceil(($margin - $slack) / 12.0)), int(floor(($setup - 5.0) / 28.0)))}]
    if {$count < $least || $count <= 0} {
      if {$least > 0} {
        puts "eco: hold at $name left at [format %.1f $slack] ps, setup slack [format %.1f $setup] ps"
      }
      continue
    }
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    for {set cell 0} {$cell < $count} {incr cell} {
      set buffer_name "eco_hold_[incr hold_count]"
      insert_buffer -buffer_cell $hold_master -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $buffer_name -net_name "${buffer_name}_net"
      incr added
    }
  }
  puts "eco: round $round, [expr {[llength $endpoints] / 3}] hold endpoints, $added delay cells"
  if {$added == 0} break
}
puts "eco: wire load set on [load_new_nets] new nets"
eco_report "after the hold endpoints"

# =============================================================================
# Delay cells on setup misses
# =============================================================================
# The global-route repair meets an input's hold budget with HB4xp67 cells
# of about 105 ps at SS, and node_index[1] then missed setup by 6.6 ps in
# sign-off while its hold at FF had 24.8 ps to spare (run node-signoff-5).
# On each endpoint under the setup margin, the delay cells of its worst
# path step down one size at a time (HB4 to HB3 to HB2 to HB1) while its
# hold slack stays above the hold margin.
proc path_delay_cells {pin} {
  set block [ord::get_db_block]
  set cells {}
  set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash < 0} continue
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} continue
    if {[regexp {^HB[234]xp67_} [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}
proc worst_slack_at {pin kind} {
  return [get_property [lindex [find_timing_paths -path_delay $kind -to $pin] 0] slack]
}
# The endpoints are named before any cell changes: a path found before a
# swap is stale after it, and reading it crashed a run of this stage.
set setup_endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 20.0] {
  lappend setup_endpoints [get_full_name [get_property $path endpoint]]
}
set trimmed 0
foreach name $setup_endpoints {
  set pin [get_pins $name]
  foreach inst [path_delay_cells $pin] {
    while {[regexp {^HB([234])xp67_(.*)$} [[$inst getMaster] getName] -> size rest]} {
      if {[worst_slack_at $pin max] >= 20.0} break
      set old [$inst getMaster]
      $inst swapMaster [[ord::get_db] findMaster "HB[expr {$size - 1}]xp67_$rest"]
      set hold_path [lindex [find_timing_paths -path_delay min -to $pin] 0]
      if {[get_property $hold_path slack] < [hold_margin $hold_path]} {
        $inst swapMaster $old
        break
      }
      incr trimmed
    }
  }
}
puts "eco: $trimmed delay cells made smaller on setup endpoints"
eco_report "after the delay cells"

# =============================================================================
# Placement of the new and resized cells only
# =============================================================================
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before_cell($name)]} continue
  lassign $before_cell($name) master x y status
  if {$master ne [[$inst getMaster] getName] || $status ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# =============================================================================
# Nets to reroute
# =============================================================================
# Every net whose pins changed, or whose cells are new, resized or moved,
# and every net named by a routing marker of the source run.
set reroute [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists before_net($name)] || $before_net($name) ne [net_signature $net]} {
    dict set reroute $name 1
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    lassign [$inst getLocation] x y
    if {![info exists before_cell($inst_name)]
        || [lrange $before_cell($inst_name) 0 2] ne [list [[$inst getMaster] getName] $x $y]} {
      dict set reroute $name 1
      break
    }
  }
}

# Cells whose pins had no access point in the stage's first run
set access_file $::env(RESULTS_DIR)/eco_access.txt
set access_nets 0
if {[info exists ::env(ECO_FIRST_RUN)] && $::env(ECO_FIRST_RUN) eq "1"} {
  file delete $access_file
}
if {[file exists $access_file]} {
  set handle [open $access_file]
  foreach name [split [string trim [read $handle]] "\n"] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: cell $name of $access_file not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set reroute [$net getName] 1
      incr access_nets
    }
  }
  close $handle
}

set markers 0
if {[info exists ::env(ECO_DRC_REPORT)] && $::env(ECO_DRC_REPORT) ne ""} {
  set report [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $report] "\n"] {
    foreach token [regexp -all -inline {net:\S+} $line] {
      # Names stand as in the database, with their brackets escaped
      set name [string range $token 4 end]
      if {[$block findNet $name] eq "NULL"} {
        error "eco: marker net $name not found"
      }
      dict set reroute $name 1
      incr markers
    }
  }
  close $report
}

set destroyed 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco: [dict size $reroute] nets to reroute ($markers from markers, $access_nets for pin access), $destroyed wires removed"

global_route -end_incremental
estimate_parasitics -global_routing
eco_report "after repair, global routing estimates"

# =============================================================================
# Detailed routing, fill
# =============================================================================
# A level that caps its detailed routing keeps the cap here
set route_args {}
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# The router can stop with DRT-1231 on a pin without an access point, on a
# net that the ECO did not touch, and a second routing in the same session
# kept 122 markers that no pass removed. The pins' cells are written to
# eco_access.txt and the stage runs again from the routed source: the nets
# of those cells then lose their wires with the others. The pin is named
# only in the log, which the run writes as it goes.
set log_file    $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
set log_start   [expr {[file exists $log_file] ? [file size $log_file] : 0}]
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
              -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  after 2000
  set handle [open $log_file]
  seek $handle $log_start
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
  close $handle
  if {![llength $pins]} {
    error "eco: DRT-1231 without a pin named in $log_file"
  }
  set handle [open $access_file a]
  foreach {line pin} $pins {
    puts $handle [string range $pin 0 [expr {[string last / $pin] - 1}]]
  }
  close $handle
  error "eco: DRT-1231, cells written to $access_file for the next run"
}
if {![design_is_routed]} {
  error "eco: unrouted nets after detailed routing"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The wire loads on the new nets served the repair only. Written out, they
# entered the final report and the node's views on top of the extracted
# parasitics (611 nets in run node-eco-6).
set sdc_file $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $sdc_file.repair
set sdc_in  [open $sdc_file.repair]
set sdc_out [open $sdc_file w]
set dropped 0
foreach line [split [read $sdc_in] "\n"] {
  if {[string match "set_load *get_nets*" $line]} {
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
file delete $sdc_file.repair
puts "eco: $dropped wire loads of the repair left out of the SDC"
file copy -force $sdc_file $::env(RESULTS_DIR)/6_final.sdc
