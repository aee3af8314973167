# -----------------------------------------------------------------------------
# post_cts.tcl : top clock taps padded to the nodes, then repair
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# =============================================================================
# Node latency from its slow view
# =============================================================================
# The target for the top's registers is the nodes' mean pin arrival plus the
# middle of the internal latency that the node's view gives for its clock
# pin
set node_net [$block findNet clock_node_0]
if {$node_net eq "NULL"} {
  error "post_cts: net clock_node_0 of the clock trunk not found"
}
set node_master ""
foreach iterm [$node_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set node_master [[[$iterm getInst] getMaster] getName]
  }
}

set latency {}
foreach file $::env(SLOW_LIB_FILES) {
  if {[file extension $file] eq ".gz"} continue
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp "library \\($node_master\\)" $text]} continue
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $kind]
    if {[regexp $pattern $text -> value]} {
      lappend latency $value
    }
  }
}
if {[llength $latency] != 2} {
  error "post_cts: clock tree path of $node_master not found in the slow views"
}
set node_latency [expr {([lindex $latency 0] + [lindex $latency 1]) / 2.0}]

# =============================================================================
# Arrivals
# =============================================================================
# Arrivals are nominal, so the derates are lifted here. The common script
# below reads the SDC again, which restores them.
unset_timing_derate
estimate_parasitics -placement

# Registers behind a tap net, through buffers and clock gates, and
# optionally the clock gates passed on the way
proc tap_registers {net {gates_name ""}} {
  if {$gates_name ne ""} {
    upvar $gates_name gates
  }
  set gates {}
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend gates [$iterm getInst]
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend found [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      } elseif {![$master isBlock]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc arrival_range {pins} {
  set low  1e9
  set high -1e9
  set sum  0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low  [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    set sum  [expr {$sum + $arrival}]
  }
  return [list $low $high [expr {$sum / [llength $pins]}]]
}

set node_sum  0.0
set node_low  1e9
set node_high -1e9
for {set node 0} {$node < 8} {incr node} {
  set pin [get_pins -of_objects [get_nets clock_node_$node] -filter "direction==input"]
  set arrival [get_property $pin arrival_max_rise]
  set node_sum  [expr {$node_sum + $arrival}]
  set node_low  [expr {min($node_low, $arrival)}]
  set node_high [expr {max($node_high, $arrival)}]
}
# A target 12 ps past the nodes' middle (run signoff-clean-3) pushed the
# latest top groups 7.1 ps past the nodes' last sinks in flat timing and
# left the early group where it was, so the target is the middle again and
# the heads are sized to it below.
set target [expr {$node_sum / 8 + $node_latency}]
puts [format "post_cts: node pins %.1f to %.1f ps, internal latency %.1f ps, target %.1f ps" \
  $node_low $node_high $node_latency $target]

# =============================================================================
# Padding
# =============================================================================
# Chains of buffers move the middle of each group's arrivals onto the
# target: one chain ahead of both column taps, one ahead of each tap for
# what it still lacks, and one ahead of each clock gate for what its own
# tree lacks against the other gates.
set ::pad_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::pad_count  0

proc add_pads {inputs count} {
  set block [ord::get_db_block]
  for {set pad 0} {$pad < $count} {incr pad} {
    set name   "clock_pad_[incr ::pad_count]"
    set buffer [odb::dbInst_create $block $::pad_master $name]
    set net    [odb::dbNet_create $block $name]
    $net setSigType CLOCK

    # A trunk net is dont_touch for repair, which the database enforces on
    # every connection too
    set upstream [[lindex $inputs 0] getNet]
    set held     [$upstream isDoNotTouch]
    $upstream setDoNotTouch 0
    [$buffer findITerm A] connect $upstream
    foreach input $inputs {
      $input disconnect
      $input connect $net
    }
    $upstream setDoNotTouch $held
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[[lindex $inputs 0] getInst] getLocation]
    $buffer setPlacementStatus PLACED
  }
}

proc middle_of {pins} {
  lassign [arrival_range $pins] low high
  return [expr {($low + $high) / 2}]
}

# Groups: each reset copy and each head of the column tree (clock gates
# and pass buffers)
set groups {}
for {set node 0} {$node < 8} {incr node} {
  set name clock_tap_reset_$node
  set pins [tap_registers [$block findNet $name]]
  if {[llength $pins] != 1} {
    error "post_cts: $name drives [llength $pins] registers, 1 expected"
  }
  lappend groups "reset copy $node" [[$block findInst $name] findITerm A] $pins
}
set column_net [$block findNet clock_column]
if {$column_net eq "NULL"} {
  error "post_cts: net clock_column of the clock trunk not found"
}
set column_pins [tap_registers $column_net gates]
set heads $gates
foreach inst [$block getInsts] {
  if {[string match clock_pass_* [$inst getName]]} {
    lappend heads $inst
  }
}
set head_pins 0
foreach inst $heads {
  set pins [tap_registers [[$inst getFirstOutput] getNet]]
  incr head_pins [llength $pins]
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  lappend groups [$inst getName] $input $pins
}
if {$head_pins != [llength $column_pins]} {
  error "post_cts: the column's heads reach $head_pins registers, the column [llength $column_pins]"
}

# The early heads of clock_trunk.tcl aim at ::column_early_skew before the
# others
set ::pad_target $target
proc group_target {name} {
  if {[lsearch -exact $::column_early_heads $name] >= 0} {
    return [expr {$::pad_target - $::column_early_skew}]
  }
  return $::pad_target
}

# Step, from the first buffer ahead of a reset copy
lassign [lrange $groups 1 2] input pins
set before [middle_of $pins]
add_pads $input 1
estimate_parasitics -placement
set step [expr {[middle_of $pins] - $before}]

# Column: one chain ahead of the column buffer covers what every head
# needs, so that paths between the column's groups share it and the
# derates do not apply to it twice (46 ps a path with a chain for each of
# two taps, run top-setup-1)
set counts {}
foreach {name input pins} [lrange $groups 24 end] {
  lappend counts [expr {int(round(([group_target $name] - [middle_of $pins]) / $step))}]
}
set shared_count [expr {max(0, [tcl::mathfunc::min {*}$counts])}]
set column_input [[$block findInst clock_column] findITerm A]
add_pads [list $column_input] $shared_count

# Each group then gets what it still lacks. A new buffer drops the
# estimate of the net that it joins, so every group is timed before any
# buffer of a round goes in.
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set counts {}
  foreach {name input pins} $groups {
    lappend counts $input [expr {int(round(([group_target $name] - [middle_of $pins]) / $step))}]
  }
  set added 0
  foreach {input count} $counts {
    if {$count > 0} {
      add_pads $input $count
      incr added $count
    }
  }
  if {$added == 0} break
}

# =============================================================================
# Head sizes
# =============================================================================
# A pad moves a group by a whole step (27 ps at SS), so the groups lay up to
# half a step off their targets (434.2 to 504.1 ps, run signoff-clean-3).
# Each head then takes the size of its kind that brings its registers'
# middle nearest the target. Every head is tried at one size at a time, in
# one estimate.
set head_sizes {
  ICG {ICGx8DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx3_ASAP7_75t_L}
  BUF {BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
}
set sized {}
foreach {name input pins} $groups {
  set head [$input getInst]
  set kind [string range [[$head getMaster] getName] 0 2]
  if {![dict exists $head_sizes $kind]} continue
  dict set best_master $name [[$head getMaster] getName]
  dict set best_error  $name [expr {abs([group_target $name] - [middle_of $pins])}]
  lappend sized $name $head $kind $pins
}
for {set index 0} {$index < 7} {incr index} {
  foreach {name head kind pins} $sized {
    set sizes [dict get $head_sizes $kind]
    set size  [lindex $sizes [expr {min($index, [llength $sizes] - 1)}]]
    $head swapMaster [[ord::get_db] findMaster $size]
  }
  estimate_parasitics -placement
  foreach {name head kind pins} $sized {
    set error [expr {abs([group_target $name] - [middle_of $pins])}]
    if {$error < [dict get $best_error $name]} {
      dict set best_master $name [[$head getMaster] getName]
      dict set best_error  $name $error
    }
  }
}
foreach {name head kind pins} $sized {
  $head swapMaster [[ord::get_db] findMaster [dict get $best_master $name]]
}
estimate_parasitics -placement
set worst 0.0
foreach {name head kind pins} $sized {
  set worst [expr {max($worst, abs([group_target $name] - [middle_of $pins]))}]
}
puts [format "post_cts: %d heads sized, the farthest %.1f ps from its target" [expr {[llength $sized] / 4}] $worst]

# =============================================================================
# Report
# =============================================================================
estimate_parasitics -placement
set all_pins {}
foreach {name input pins} $groups {
  lassign [arrival_range $pins] low high mean
  puts [format "post_cts: %-52s %5d  %6.1f %6.1f %6.1f" $name [llength $pins] $low $high $mean]
  lappend all_pins {*}$pins
}
lassign [arrival_range $all_pins] low high mean
puts [format "post_cts: all %d registers %.1f to %.1f ps, mean %.1f ps, step %.1f ps, %d pad buffers, %d shared" \
  [llength $all_pins] $low $high $mean $step $::pad_count $shared_count]
detailed_placement

source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
