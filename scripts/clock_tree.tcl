# -----------------------------------------------------------------------------
# clock_tree.tcl : insertion delay, skew and clock slew, flat
# -----------------------------------------------------------------------------
# Sourced by flat_timing.tcl once the SDC is read.

set core_clock [get_clocks -quiet clk]
if {$core_clock eq ""} {
  stop "the SDC defines no clock clk"
}

# =============================================================================
# Sinks
# =============================================================================
# Every flop and SRAM clock pin of both levels, from the core clock port. An
# SRAM's second clock pin is no register clock to OpenSTA, so the SRAM pins
# are added by name.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set sram_count 0
foreach sram [get_cells -hierarchical -quiet -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      dict set sinks [get_full_name $pin] $pin
      incr sram_count
    }
  }
}
if {$sram_count == 0} {
  fail "no SRAM clock pin found"
}

set latencies {}
set unclocked {}
set fabric    0
dict for {name pin} $sinks {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [sta::get_name $clock]
  }
  if {"clk" ni $names} {
    if {[llength $names]} {
      incr fabric
    } else {
      lappend unclocked $name
    }
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    stop "clock arrival at $name reads '$arrival'"
  }
  # An infinite arrival is a clock that no rising edge reaches
  if {abs($arrival) >= 1e6} {
    lappend unclocked $name
    continue
  }
  lappend latencies [list $arrival $name]
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins receive no rising edge of a clock, first [lindex $unclocked 0]"
}
if {![llength $latencies]} {
  stop "no register receives clk"
}

# =============================================================================
# Insertion delay and skew
# =============================================================================
# Both figures use the late arrival of the rising edge, so the OCV derate
# does not count twice in the skew
set latencies [lsort -real -index 0 $latencies]
lassign [lindex $latencies 0]   earliest earliest_pin
lassign [lindex $latencies end] latest   latest_pin
set skew [expr {$latest - $earliest}]
dict set figures insertion $latest
dict set figures skew      $skew

set handle [open $reports/clock.rpt w]
puts $handle "Clock clk, $run: late arrival of the rising edge at each sink (ps)"
puts $handle [format "%-10s %7s %9s %9s %9s" Sinks Count Earliest Mean Latest]
# Each node and the SRAMs on rows of their own, to show where the spread lies
set groups [list Nodes u_node_* Top {} Together *]
for {set index 0} {$index < 8} {incr index} {
  lappend groups "Node $index" u_node_$index/*
}
lappend groups SRAMs */u_macro/clk
foreach {label pattern} $groups {
  set values {}
  foreach entry $latencies {
    lassign $entry arrival name
    if {$label eq "Top"} {
      if {[string match u_node_* $name]} continue
    } elseif {![string match $pattern $name]} {
      continue
    }
    lappend values $arrival
  }
  if {![llength $values]} {
    puts $handle [format "%-10s %7d" $label 0]
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $handle [format "%-10s %7d %9.1f %9.1f %9.1f" $label [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
puts $handle "\nEarliest sinks"
foreach entry [lrange $latencies 0 9] {
  puts $handle [format "%9.1f  %s" {*}$entry]
}
puts $handle "\nLatest sinks"
foreach entry [lreverse [lrange $latencies end-9 end]] {
  puts $handle [format "%9.1f  %s" {*}$entry]
}
close $handle

set message [format "insertion delay %.1f ps at %s (limit %.0f ps)" $latest $latest_pin $insertion_limit]
if {$latest > $insertion_limit} {
  fail $message
} else {
  pass $message
}
set message [format "skew %.1f ps over %d sinks, %.1f to %.1f ps (limit %.0f ps)" \
  $skew [llength $latencies] $earliest $latest $skew_limit]
if {$skew > $skew_limit} {
  fail $message
} else {
  pass $message
}
puts "     $sram_count SRAM clock pins among the sinks; the $fabric sinks of the fabric clock hclk enter from its own pin and are left out of skew and insertion (clock.rpt)"

# =============================================================================
# Allocations of the clock budget
# =============================================================================
# The floorplan splits the insertion and skew targets into allocations: the
# trunk reaches every node's clock pin within 15 ps and at most 320 ps after
# the corner pin, each node's latest sink lies at most 265 ps after its clock
# pin and its sinks span at most 70 ps, and the top's registers lie inside
# the window of the nodes' sinks. They serve the targets above and are no
# targets of their own, so each is printed as an allocation line beside its
# figure and an overrun is not counted as a failure. Each node's clock pin
# u_node_N/clk is a hierarchical pin without an arrival of its own, so its
# arrival is read at the root buffer's input, the pin's only load, less the
# Elmore delay of the node's wire between the two on the node's parasitics.
proc allocation {message within} {
  puts "[expr {$within ? {alloc} : {over }}] $message (allocation)"
}

set root_pin  [get_pins -quiet u_node_0/clock_root/A]
set root_port [expr {$root_pin eq "" ? "" : [$root_pin liberty_port]}]
if {$root_port eq "" || $root_port eq "NULL"} {
  stop "no root buffer input u_node_0/clock_root/A with a library pin"
}
set root_cap [get_property $root_port capacitance]
if {![string is double -strict $root_cap]} {
  stop "the root buffer's input capacitance reads '$root_cap'"
}
set elmore_script [file join [file dirname [info script]] spef_elmore.py]
if {[catch {exec python3 $elmore_script $::env(FLAT_NODE_SPEF) clk clk clock_root:A $root_cap} elmore_line] ||
    ![regexp {^elmore ([0-9.]+) ps over (\d+) resistors} $elmore_line -> pin_wire resistor_count]} {
  stop "the node's wire from clk to its root buffer is not read: $elmore_line"
}
puts [format "     node clock pin to root buffer input: %.2f ps by Elmore on the node's parasitics, %d resistors" \
  $pin_wire $resistor_count]

set node_roots {}
set node_low   1e9
set node_high  -1e9
set node_depth 0.0
set node_span  0.0
for {set index 0} {$index < 8} {incr index} {
  set root [get_pins -quiet u_node_$index/clock_root/A]
  if {$root eq ""} {
    stop "no root buffer u_node_$index/clock_root"
  }
  set arrival [get_property $root arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) >= 1e6} {
    stop "clock arrival at u_node_$index/clock_root/A reads '$arrival'"
  }
  set arrival [expr {$arrival - $pin_wire}]
  lappend node_roots $arrival
  set values {}
  foreach entry $latencies {
    if {[string match u_node_$index/* [lindex $entry 1]]} {
      lappend values [lindex $entry 0]
    }
  }
  if {![llength $values]} {
    stop "node $index has no clock sink"
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set node_low   [expr {min($node_low, $low)}]
  set node_high  [expr {max($node_high, $high)}]
  set node_depth [expr {max($node_depth, $high - $arrival)}]
  set node_span  [expr {max($node_span, $high - $low)}]
  dict set figures node_${index}_pin $arrival
  if {$corner eq "ss"} {
    allocation [format "node %d tree: latest sink %.1f ps after u_node_%d/clk, sinks span %.1f ps (265 and 70 ps)" \
      $index [expr {$high - $arrival}] $index [expr {$high - $low}]] \
      [expr {$high - $arrival <= 265.0 && $high - $low <= 70.0}]
  }
}
dict set figures node_depth $node_depth
dict set figures node_span  $node_span
set root_low  [tcl::mathfunc::min {*}$node_roots]
set root_high [tcl::mathfunc::max {*}$node_roots]
dict set figures trunk_latest $root_high
dict set figures trunk_spread [expr {$root_high - $root_low}]
allocation [format "trunk: node clock pins %.1f to %.1f ps, spread %.1f ps (%s15 ps)" $root_low $root_high \
  [expr {$root_high - $root_low}] [expr {$corner eq "ss" ? "320 ps and " : ""}]] \
  [expr {$root_high - $root_low <= 15.0 && ($corner ne "ss" || $root_high <= 320.0)}]
set top_values {}
foreach entry $latencies {
  if {![string match u_node_* [lindex $entry 1]]} {
    lappend top_values [lindex $entry 0]
  }
}
if {![llength $top_values]} {
  stop "the top has no clock sink of its own"
}
set top_low  [tcl::mathfunc::min {*}$top_values]
set top_high [tcl::mathfunc::max {*}$top_values]
dict set figures top_earliest $top_low
dict set figures top_latest   $top_high
allocation [format "top sinks %.1f to %.1f ps within the nodes' %.1f to %.1f ps (%.1f ps early, %.1f ps late)" \
  $top_low $top_high $node_low $node_high [expr {max(0.0, $node_low - $top_low)}] [expr {max(0.0, $top_high - $node_high)}]] \
  [expr {$top_low >= $node_low && $top_high <= $node_high}]

# =============================================================================
# Clock slew
# =============================================================================
# Every pin of the tree, from the clock port through buffers and gates to the
# clock pins, found by walking the clock network forward
proc clock_network {clock} {
  set found {}
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue {*}[$source vertices]
  }
  while {[llength $queue]} {
    set vertex [lindex $queue end]
    set queue  [lrange $queue 0 end-1]
    set pin    [$vertex pin]
    set name   [get_full_name $pin]
    if {[dict exists $found $name]} continue
    dict set found $name $pin
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[sta::is_clock [$edge to_pin]]} {
        lappend queue [$edge to]
      }
    }
    $edges finish
  }
  return $found
}

set tree [clock_network $core_clock]
set worst_slew 0.0
set worst_pin  ""
dict for {name pin} $tree {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin  $name
  }
}
dict set figures clock_slew $worst_slew

if {![llength $clock_slew_limits]} {
  puts [format "     clock slew is not checked: the SDC sets no clock-path slew limit (worst %.1f ps at %s, %d tree pins)" \
    $worst_slew $worst_pin [dict size $tree]]
}
foreach limit $clock_slew_limits {
  lassign $limit clock_name transition value
  set over  0
  set first ""
  set clock_tree [clock_network [get_clocks $clock_name]]
  dict for {name pin} $clock_tree {
    switch $transition {
      rise     { set slew [get_property $pin slew_max_rise] }
      fall     { set slew [get_property $pin slew_max_fall] }
      default  { set slew [get_property $pin slew_max] }
    }
    if {$slew > $value} {
      incr over
      if {$first eq ""} {
        set first [format "%s at %.1f ps" $name $slew]
      }
    }
  }
  set message [format "clock slew on %s (%s) over %d tree pins against the SDC's %.1f ps" \
    $clock_name $transition [dict size $clock_tree] $value]
  if {$over} {
    fail "$message: $over pins over, first $first"
  } else {
    pass $message
  }
}
