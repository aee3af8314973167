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
vt_report "after"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
