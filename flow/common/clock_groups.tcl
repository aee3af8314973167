# -----------------------------------------------------------------------------
# clock_groups.tcl : clock gates and register groups driven through leaves
# -----------------------------------------------------------------------------
# Procedures shared by the node's tree (flow/node/clock_tree.tcl) and the
# top's column tree (flow/top/clock_trunk.tcl). A group's head, a clock gate
# or a pass buffer standing in for a gate's delay, stands at the centre of
# its registers and drives their leaves directly. Items are lists of
# {object x y} in database units.
#
# ORFS sources the hooks inside a procedure, so the settings live in this
# namespace and the callers set them before building.

namespace eval clock_groups {
  # A leaf (BUFx12f) drives at most 24 registers. Leaves of 48 registers
  # were routed as one chain around their registers where these stood in a
  # ring, and the far registers saw up to 103.9 ps of slew at SS (run
  # node-route-3); 24 registers halve the chain.
  variable leaf_registers 24
  variable leaf_master    BUFx12f_ASAP7_75t_L
  # A gate of one or two leaves is an ICGx4, a larger one an ICGx8DC, which
  # takes eight leaves in 33 ps where the ICGx4 took 51 ps (SS, LVT)
  variable small_gate     ICGx4_ASAP7_75t_L
  variable large_gate     ICGx8DC_ASAP7_75t_L
  variable small_leaves   2
  # A head drives at most twelve leaves; a larger group gets a level of
  # BUFx24 buffers between them, each driving at most eight leaves
  variable head_leaves    12
  variable sub_leaves     8
  variable sub_master     BUFx24_ASAP7_75t_L
  variable leaf_count     0
  variable sub_count      0
  namespace export centre split_items pin_item add_buffer output_net move_pins \
    gate_registers build_group
}

proc clock_groups::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock_groups: cell $name not found"
  }
  return $master
}

proc clock_groups::centre {items} {
  set x 0
  set y 0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

# Halves a list of items along its longer side until each part holds at
# most count items
proc clock_groups::split_items {items count} {
  if {[llength $items] <= $count} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index  [expr {$width > $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_items [lrange $sorted 0 $half-1] $count] \
                 [split_items [lrange $sorted $half end] $count]]
}

proc clock_groups::pin_item {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $iterm $x $y]
}

# A clock buffer and its output net, both named after it
proc clock_groups::add_buffer {master_name name location} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [master $master_name] $name]
  $inst setSourceType TIMING
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc clock_groups::output_net {inst} {
  return [[$inst getFirstOutput] getNet]
}

proc clock_groups::move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Register clock pins behind a clock gate, as items
proc clock_groups::gate_registers {gate} {
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![[$inst getMaster] isSequential]
        || [string match ICG* [[$inst getMaster] getName]]} {
      error "clock_groups: [$gate getName] drives [$inst getName]/[[$iterm getMTerm] getName], not a register clock"
    }
    lappend registers [pin_item $iterm]
  }
  if {[llength $registers] == 0} {
    error "clock_groups: [$gate getName] drives no register"
  }
  return $registers
}

# Leaves below a head, which moves to the centre of its registers and
# drives the leaves itself; a gate is sized to its leaves. Returns the
# head's clock input as an item.
proc clock_groups::build_group {head head_input registers} {
  variable leaf_registers
  variable leaf_master
  variable leaf_count
  variable small_gate
  variable large_gate
  variable small_leaves
  variable head_leaves
  $head setLocation {*}[centre $registers]
  $head setPlacementStatus PLACED
  set leaf_groups [split_items $registers $leaf_registers]
  if {[string match ICG* [[$head getMaster] getName]]} {
    $head swapMaster [master [expr {[llength $leaf_groups] > $small_leaves ? $large_gate : $small_gate}]]
  }
  set head_net [output_net $head]
  set leaf_inputs {}
  foreach leaf_group $leaf_groups {
    set leaf [add_buffer $leaf_master "clock_leaf_$leaf_count" [centre $leaf_group]]
    [$leaf findITerm A] connect $head_net
    move_pins [lmap item $leaf_group {lindex $item 0}] [output_net $leaf]
    lappend leaf_inputs [pin_item [$leaf findITerm A]]
    incr leaf_count
  }
  if {[llength $leaf_groups] > $head_leaves} {
    variable sub_leaves
    variable sub_master
    variable sub_count
    foreach sub_group [split_items $leaf_inputs $sub_leaves] {
      set sub [add_buffer $sub_master "clock_sub_$sub_count" [centre $sub_group]]
      [$sub findITerm A] connect $head_net
      move_pins [lmap item $sub_group {lindex $item 0}] [output_net $sub]
      incr sub_count
    }
  }
  return [pin_item $head_input]
}
