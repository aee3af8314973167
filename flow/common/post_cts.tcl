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
  $iterm connect $best_net
  puts "post_cts: $inst_name/$pin_name on [$best_net getName]"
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
# Repair
# =============================================================================
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
