# -----------------------------------------------------------------------------
# latency_stages.tcl : reduce and broadcast register stages, counted flat
# -----------------------------------------------------------------------------
# sta -no_init -threads 2 -exit scripts/latency_stages.tcl, with
# LATENCY_TOP_NETLIST and LATENCY_NODE_NETLIST. LATENCY_REDUCE_LIMIT and
# LATENCY_BROADCAST_LIMIT may tighten the limits, never relax them.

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
  puts "latency_stages: FAILED"
  exit 1
}

foreach name {LATENCY_TOP_NETLIST LATENCY_NODE_NETLIST FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "environment variable $name is unset"
  }
}
foreach name {LATENCY_TOP_NETLIST LATENCY_NODE_NETLIST} {
  if {![file isfile $::env($name)]} {
    stop "$name names $::env($name), which does not exist"
  }
}

set reduce_limit    17
set broadcast_limit 18
foreach {name variable} {LATENCY_REDUCE_LIMIT reduce_limit LATENCY_BROADCAST_LIMIT broadcast_limit} {
  if {![info exists ::env($name)]} continue
  if {![string is integer -strict $::env($name)] || $::env($name) > [set $variable]} {
    stop "$name is $::env($name), which does not tighten the limit of [set $variable] stages"
  }
  set $variable $::env($name)
}

# =============================================================================
# Flat netlist
# =============================================================================
# The timing graph gives the connectivity, so any corner's libraries serve
set platform $::env(FLOW_HOME)/platforms/asap7
if {[catch {exec make -s -f - libraries << "
PLATFORM_DIR = $platform
ASAP7_USE_VT = LVT RVT SLVT
include \$(PLATFORM_DIR)/config.mk
libraries: ; @echo \$(WC_NLDM_LIB_FILES)
"} library_list] || [llength $library_list] != 15} {
  stop "no list of 15 WC_NLDM_LIB_FILES from $platform/config.mk: $library_list"
}
lappend library_list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
sta::redirect_string_begin
foreach lib $library_list {
  read_liberty $lib
}
sta::redirect_string_end

foreach name {LATENCY_NODE_NETLIST LATENCY_TOP_NETLIST} {
  if {[catch {read_verilog $::env($name)} message]} {
    stop "$::env($name) does not read: $message"
  }
}
if {[catch {link_design -no_black_boxes svd_top} message]} {
  stop "svd_top does not link: $message"
}
for {set index 0} {$index < 8} {incr index} {
  set node [get_cells -quiet u_node_$index]
  if {$node eq "" || [$node is_leaf]} {
    stop "u_node_$index is not an expanded svd_node"
  }
}

# =============================================================================
# Graph walks
# =============================================================================
# A stage is a flop, latch or SRAM: a cell entered at a pin with a timing
# check. Constant pins are walked too, because node 0's tied reduce input
# must still count.
proc is_checked {vertex} {
  set checked 0
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] in {setup hold}} {
      set checked 1
      break
    }
  }
  $edges finish
  return $checked
}

proc is_launch {vertex} {
  set launch 0
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] in {{Reg Clk to Q} {Latch En to Q}}} {
      set launch 1
      break
    }
  }
  $edges finish
  return $launch
}

# Vertices of the leaf pins on the flat net of a node's port, inside the
# node or outside it
proc port_vertices {node port side direction} {
  set found {}
  set pins [[get_pins $node/$port] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![$pin is_leaf]} continue
    if {[string match $node/* [get_full_name $pin]] != ($side eq "inside")} continue
    if {($direction eq "load" && [$pin is_load]) || ($direction eq "driver" && [$pin is_driver])} {
      lappend found {*}[$pin vertices]
    }
  }
  $pins finish
  return $found
}

proc bus_vertices {node bus side direction} {
  set found {}
  for {set bit 0} {$bit < 128} {incr bit} {
    lappend found {*}[port_vertices $node "$bus\[$bit\]" $side $direction]
  }
  return $found
}

# Walks forward from the vertices, at most the given number of stages, and
# records in walk_seen how many stages lie before each vertex reached. A
# vertex first reached after some stages is never reached sooner later, so
# each is walked once, and the walk ends once every end vertex is reached.
# Returns the checked pins reached with the stage at which each is entered.
proc walk {vertices last_stage {ends {}}} {
  upvar #0 walk_seen seen
  set seen     {}
  set stages   {}
  set entered  {}
  set open     {}
  foreach vertex $ends {
    dict set open $vertex 1
  }
  set frontier $vertices
  for {set passed 0} {$passed < $last_stage && [llength $frontier]} {incr passed} {
    set next  {}
    set queue $frontier
    while {[llength $queue]} {
      set vertex [lindex $queue end]
      set queue  [lrange $queue 0 end-1]
      if {[dict exists $seen $vertex]} continue
      dict set seen $vertex $passed
      if {[dict exists $open $vertex]} {
        dict unset open $vertex
        if {![dict size $open]} {
          return $stages
        }
      }
      set pin [$vertex pin]

      # Scan inputs carry no functional data, and the chains would join any
      # two registers
      if {[$pin port_name] in {SI SE}} continue

      if {[is_checked $vertex]} {
        dict set stages [get_full_name $pin] [expr {$passed + 1}]
        set instance [$pin instance]
        if {[dict exists $entered $instance]} continue
        dict set entered $instance 1
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
          foreach launch [$output vertices] {
            if {[is_launch $launch]} {
              lappend next $launch
            }
          }
        }
        continue
      }

      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {wire combinational {tristate enable} {tristate disable}}} {
          lappend queue [$edge to]
        }
      }
      $edges finish
    }
    set frontier $next
  }
  return $stages
}

# Stages from the start to the last of the end vertices to be reached, or
# empty where one is not reached. Taking the last bit of a word keeps a stage
# added to one bit from hiding behind the others, and a word whose bits
# cross different numbers of stages gives the range, so that a register
# missing from one bit shows too.
proc segment {start ends} {
  walk $start 6 $ends
  set low  ""
  set high 0
  foreach vertex $ends {
    if {![dict exists $::walk_seen $vertex]} {
      return ""
    }
    set stage [dict get $::walk_seen $vertex]
    set high [expr {max($high, $stage)}]
    set low  [expr {$low eq "" ? $stage : min($low, $stage)}]
  }
  if {$low ne "" && $low != $high} {
    return "$low-$high"
  }
  return $high
}

# Stages from the start to the registers of an instance of the top, the
# registers included
proc segment_to {start scope} {
  set count ""
  dict for {name stage} [walk $start 4] {
    if {[string match $scope/* $name]} {
      set count [expr {$count eq "" ? $stage : max($count, $stage)}]
    }
  }
  return $count
}

proc report_chain {label segments limit} {
  set total 0
  set parts {}
  foreach {name count} $segments {
    if {$count eq ""} {
      fail "$label: $name is not crossed within 6 stages"
      return
    }
    if {[regexp {^(\d+)-(\d+)$} $count -> low high]} {
      fail "$label: the bits of $name cross $low to $high stages"
      set count $high
    }

    # Every node port is registered on entry and on exit
    if {[regexp {^node \d+$} $name] && $count != 2} {
      fail "$label: $name is crossed in $count stages, not the 2 of a registered node"
    }
    incr total $count
    lappend parts "$name $count"
  }
  set message "$label: $total stages (limit $limit)"
  if {$total > $limit} {
    fail $message
  } else {
    pass $message
  }
  puts "     [join $parts {, }]"
}

# =============================================================================
# Reduce chain
# =============================================================================
# From node 0's reduce data input to the orthonormalizer's input register in
# the reduce port, node by node and channel by channel
set segments {}
for {set index 0} {$index < 8} {incr index} {
  set node u_node_$index
  lappend segments "node $index" [segment [bus_vertices $node reduce_in_data inside load] \
                                           [bus_vertices $node reduce_out_data inside driver]]
  if {$index < 7} {
    set next u_node_[expr {$index + 1}]
    lappend segments "channel $index-[expr {$index + 1}]" \
      [segment [bus_vertices $node reduce_out_data outside load] [bus_vertices $next reduce_in_data inside load]]
  }
}
lappend segments "input register" [segment_to [bus_vertices u_node_7 reduce_out_data outside load] u_reduce_port]
report_chain reduce $segments $reduce_limit

# =============================================================================
# Broadcast chain
# =============================================================================
# From the top's broadcast register in the arbiter to the write data of node
# 0's channel banks and summed-result buffer, the register and the SRAM each
# counted as a stage
set launch {}
foreach pin [get_pins -hierarchical -quiet -filter "direction == output" u_bcast/*] {
  foreach vertex [$pin vertices] {
    if {[is_launch $vertex]} {
      lappend launch $vertex
    }
  }
}

set write_data {}
foreach sram [get_cells -hierarchical -quiet -filter "ref_name =~ fake*" *] {
  set name [get_full_name $sram]
  if {![string match u_node_0/*u_chan_ram_* $name] && ![string match u_node_0/*u_result_ram* $name]} continue
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[regexp {/(wd_in|wdata_in)\[\d+\]$} [get_full_name $pin]]} {
      lappend write_data {*}[$pin vertices]
    }
  }
}

if {![llength $launch] || ![llength $write_data]} {
  fail "broadcast: [llength $launch] register outputs in u_bcast, [llength $write_data] SRAM write data pins in node 0"
} else {
  set segments [list "broadcast register" 1]
  lappend segments "channel top-7" [segment $launch [bus_vertices u_node_7 bcast_in_data inside load]]
  for {set index 7} {$index >= 1} {incr index -1} {
    set node u_node_$index
    set next u_node_[expr {$index - 1}]
    lappend segments "node $index" [segment [bus_vertices $node bcast_in_data inside load] \
                                             [bus_vertices $node bcast_out_data inside driver]]
    lappend segments "channel $index-[expr {$index - 1}]" \
      [segment [bus_vertices $node bcast_out_data outside load] [bus_vertices $next bcast_in_data inside load]]
  }

  # Unused SRAM data bits are tied, so only the bits that the beat reaches
  # count
  set stages [walk [bus_vertices u_node_0 bcast_in_data inside load] 4]
  set count ""
  set reached 0
  foreach vertex $write_data {
    set name [get_full_name [$vertex pin]]
    if {[dict exists $stages $name]} {
      set count [expr {$count eq "" ? [dict get $stages $name] : max($count, [dict get $stages $name])}]
      incr reached
    }
  }
  lappend segments "node 0 to SRAM" $count
  report_chain broadcast $segments $broadcast_limit
  puts "     $reached of [llength $write_data] write data pins of node 0's channel banks and summed-result buffer reached"
}

# =============================================================================
# Verdict
# =============================================================================
if {$failures} {
  puts "latency_stages: FAILED with $failures findings"
  exit 1
}
puts "latency_stages: passed"
exit 0
