# -----------------------------------------------------------------------------
# post_cts.tcl : SRAM clocks, port budgets and repair after the tree
# -----------------------------------------------------------------------------

# =============================================================================
# SRAM clock pins onto the register tree
# =============================================================================
# A leaf net qualifies when only buffers lie between it and the SRAM's own
# clock net, so a gated SRAM stays behind its gate
proc reaches_net {net target} {
  while {$net ne "NULL"} {
    if {[$net getName] eq $target} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set ::sram_buffer_count 0
set leaf_pins {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match *DF* [[$inst getMaster] getName]]} continue
  lappend leaf_pins $clock_pin
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  set best_net  [$block findNet $net_name]
  set best_dist -1
  foreach leaf $leaf_pins {
    set leaf_net [$leaf getNet]
    if {![reaches_net $leaf_net $net_name]} continue
    lassign [centre_of [[$leaf getInst] getBBox]] x y
    set dist [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_dist < 0 || $dist < $best_dist} {
      set best_dist $dist
      set best_net  $leaf_net
    }
  }

  # A copy of the leaf's buffer beside the pin drives the SRAM alone, so the
  # SRAM's load and wire don't delay the leaf's registers
  set leaf_buffer ""
  foreach driver_pin [$best_net getITerms] {
    if {[$driver_pin isOutputSignal]} {
      set leaf_buffer [$driver_pin getInst]
    }
  }
  if {$leaf_buffer eq "" || ![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    $iterm connect $best_net
    puts "post_cts: $inst_name/$pin_name on [$best_net getName]"
    continue
  }
  set name   "sram_clock_buffer_[incr ::sram_buffer_count]"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set net    [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "post_cts: $inst_name/$pin_name on $name beside [$leaf_buffer getName]"
}

# =============================================================================
# Port budgets from the built tree
# =============================================================================
# The SDC is read again, so that at_mean_arrival counts from the registers'
# mean clock arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# =============================================================================
# Hold endpoints before repair
# =============================================================================
# Counted by pin, so that the log shows where the hold buffers go
proc hold_endpoints_by_pin {} {
  set counts {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set pin  [get_full_name [get_property $path endpoint]]
    set kind [lindex [split $pin /] end]
    if {[string match fake* [get_property [get_cells -of_objects [get_pins $pin]] ref_name]]} {
      set kind "SRAM input"
    }
    dict incr counts $kind
  }
  dict for {kind count} $counts {
    puts [format "post_cts: %6d hold endpoints on %s" $count $kind]
  }
}
if {[catch {hold_endpoints_by_pin} message]} {
  puts "post_cts: hold endpoints not counted: $message"
}

# Checkpoint of the built tree, to restart repair from
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# =============================================================================
# Repair
# =============================================================================
# The platform bars every *xp* cell, the hold buffers too. Without them hold
# repair runs out of buffers on the chain inputs, which may arrive 60 ps
# early, and on the SRAM inputs.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

set setup_limit {}
if {[info exists ::env(CTS_SETUP_MAX_ITERATIONS)]} {
  set setup_limit [list -max_iterations $::env(CTS_SETUP_MAX_ITERATIONS)]
}
repair_timing_helper -setup {*}$setup_limit
repair_timing_helper -hold -max_buffer_percent 40
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
