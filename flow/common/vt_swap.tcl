# -----------------------------------------------------------------------------
# vt_swap.tcl : setup repair by threshold swaps on a routed level
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Routed run to patch
set source_dir $::env(VT_SOURCE_DIR)
foreach file {6_final.odb 6_final.spef} {
  if {![file exists $source_dir/$file]} {
    error "vt_swap: $source_dir/$file not found"
  }
}
read_db $source_dir/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $source_dir/6_final.spef
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]

proc vt_report {title} {
  puts "vt_swap: $title"
  report_worst_slack -max
  report_worst_slack -min
}

vt_report "before"

# =============================================================================
# Swaps
# =============================================================================
# An SLVT twin has the footprint and pins of its LVT and RVT cells, so a swap
# leaves every wire as routed. Each data cell on the worst path of an
# endpoint below zero takes its twin until the endpoint is met, and a swap
# that takes the worst hold slack under the flow's margin is undone.
proc twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavor]} {
    return ""
  }
  return ${stem}SL
}

proc path_cells {pin} {
  set block [ord::get_db_block]
  set cells {}
  set path [lindex [find_timing_paths -path_delay max -to $pin] 0]
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash < 0} continue
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [lsearch -exact $cells $inst] >= 0} continue
    if {[$inst isBlock] || [[$inst getMaster] isSequential]} continue
    lappend cells $inst
  }
  return $cells
}

proc endpoint_slack {pin} {
  return [get_property [lindex [find_timing_paths -path_delay max -to $pin] 0] slack]
}

set hold_floor [expr {min($::env(HOLD_SLACK_MARGIN), [sta::worst_slack_cmd min] * 1e12)}]

# The endpoints are named before any cell changes, since a path found before
# a swap is stale after it
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
puts "vt_swap: [llength $endpoints] setup endpoints below zero"

set swapped 0
set undone  0
foreach name $endpoints {
  set pin [get_pins $name]
  foreach inst [path_cells $pin] {
    if {[endpoint_slack $pin] >= 0.0} break
    set old  [$inst getMaster]
    set new  [twin [$old getName]]
    if {$new eq ""} continue
    set master [$db findMaster $new]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    if {[sta::worst_slack_cmd min] * 1e12 < $hold_floor} {
      $inst swapMaster $old
      incr undone
      continue
    }
    incr swapped
  }
  puts [format "vt_swap: %s at %.1f ps" $name [endpoint_slack $pin]]
}
puts "vt_swap: $swapped cells swapped to SLVT, $undone swaps undone for hold"
vt_report "after the data paths"

# =============================================================================
# Clock-path swaps
# =============================================================================
# Where every data cell is SLVT already, an endpoint can still be met by its
# clock: the clock cells that serve only the capturing register's branch
# take their RVT twins, which arrive later, and those that serve only the
# launching register's branch take their SLVT twins, which arrive earlier,
# until the endpoint is 5 ps above zero. A branch ends upward at the first
# net with more than one load, so no trunk, column or pass buffer changes. A
# swap stays only where the endpoint gains, the total negative setup slack
# does not grow, since the branch's other paths move with it, and the worst
# hold slack stays above the floor. Run top-vt-3 met the reciprocal square
# root's paths into the register file's root words and its own partial
# sums, at -19.7 ps after the ECO, in this way.
proc clock_input {inst} {
  foreach term {CLK A} {
    set pin [get_pins -quiet [get_full_name $inst]/$term]
    if {$pin ne ""} {
      return $pin
    }
  }
  return ""
}

proc branch_cells {register} {
  set cells {}
  set pin [get_pins -quiet [get_full_name $register]/CLK]
  while {$pin ne ""} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    if {[[sta::sta_to_db_inst $cell] isBlock]} break
    lappend cells $cell
    set pin [clock_input $cell]
    if {$pin eq ""} break
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]] > 1} break
  }
  return $cells
}

proc flavor_twin {master from to} {
  if {![regexp "^(.*_ASAP7_75t_)${from}\$" $master -> stem]} {
    return ""
  }
  return ${stem}${to}
}

proc total_setup {} {
  return [expr {[sta::total_negative_slack_cmd max] * 1e12}]
}

# The flow's timer read setup 0.5 ps above sign-off on the top of release
# 1.0.1 (runs top-vt-2 and top-signoff-7), so an endpoint that its clock
# can move is taken 5 ps above zero.
set clock_margin 5.0
set clock_endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $clock_margin] {
  # A register's startpoint is its clock pin, a port's has no instance
  set start [get_full_name [get_property $path startpoint]]
  set slash [string last / $start]
  lappend clock_endpoints [get_full_name [get_property $path endpoint]] \
    [expr {$slash < 0 ? "" : [string range $start 0 [expr {$slash - 1}]]}]
}
set clock_swapped 0
set clock_undone  0
foreach {name launch} $clock_endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "vt_swap: $name is a port, no clock to move"
    continue
  }
  set moves {}
  foreach cell [branch_cells [get_cells -of_objects $pin]] {
    lappend moves $cell L R
  }
  if {$launch ne ""} {
    foreach cell [branch_cells [get_cells $launch]] {
      lappend moves $cell L SL
    }
  }
  foreach {cell from to} $moves {
    set before [endpoint_slack $pin]
    if {$before >= $clock_margin} break
    set inst [sta::sta_to_db_inst $cell]
    set old  [$inst getMaster]
    set new  [flavor_twin [$old getName] $from $to]
    if {$new eq ""} continue
    set master [$db findMaster $new]
    if {$master eq "NULL"} continue
    set total [total_setup]
    $inst swapMaster $master
    if {[endpoint_slack $pin] <= $before || [total_setup] < $total
        || [sta::worst_slack_cmd min] * 1e12 < $hold_floor} {
      $inst swapMaster $old
      incr clock_undone
      continue
    }
    puts "vt_swap: clock cell [get_full_name $cell] [$old getName] to $new"
    incr clock_swapped
  }
  puts [format "vt_swap: %s at %.1f ps after its clock" $name [endpoint_slack $pin]]
}
puts "vt_swap: $clock_swapped clock cells swapped, $clock_undone swaps undone"
vt_report "after"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
