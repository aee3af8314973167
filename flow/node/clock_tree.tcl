# -----------------------------------------------------------------------------
# clock_tree.tcl : node clock tree of equal depth from the pin
# -----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/common/clock_groups.tcl
namespace import -force clock_groups::*

# Clock wires run on M5, not at the platform's average clock resistance
set_wire_rc -clock -layer M5

# SRAM clock pins are sinks of this tree, so post_cts.tcl has none to hang
set ::sram_clock_pins {}

set block    [ord::get_db_block]
set port_net [[$block findBTerm clk] getNet]

# Sizes at SS from the LVT tables. Leaves and heads follow clock_groups.tcl.
# Ungated registers are grouped like the largest gate group (144
# registers). Six taps of about 14 heads each left 120 to 154 ps of slew at
# the gates' clock pins after routing (run node-signoff-4). Twelve taps of
# about 7 heads, behind three branch buffers that keep the root's load
# light, bring that to 62 ps on estimates and narrow the sinks' spread from
# 60.7 to 48.4 ps (run node-cts-6).
set wide            BUFx24_ASAP7_75t_L
set fast            BUFx12f_ASAP7_75t_L
set group_registers 144
set tap_count       12
set branch_count    3

# =============================================================================
# Sinks of the clock pin
# =============================================================================
set gates   {}
set ungated {}
set srams   {}
foreach iterm [$port_net getITerms] {
  set inst   [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match clock_* [$inst getName]]} {
    error "clock_tree: the clock pin already drives [$inst getName]"
  } elseif {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[[$inst getMaster] isBlock]} {
    dict lappend srams $inst $iterm
  } elseif {[string match *DF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend ungated [pin_item $iterm]
  } else {
    error "clock_tree: unexpected sink [$inst getName]/[[$iterm getMTerm] getName] ($master)"
  }
}
puts [format "clock_tree: %d gates, %d ungated registers, %d SRAMs" \
  [llength $gates] [llength $ungated] [dict size $srams]]

set heads {}

# =============================================================================
# Gated groups
# =============================================================================
foreach gate $gates {
  # The gate's own net keeps its name and ends at the leaves
  lappend heads [build_group $gate [$gate findITerm CLK] [gate_registers $gate]]
}

# =============================================================================
# Ungated registers and SRAMs
# =============================================================================
# A pass buffer stands in for the gate's delay. Each SRAM is a group of its
# own, whose leaf drives only its clock pins.
set pass_count 0
foreach group [split_items $ungated $group_registers] {
  set pass [add_buffer $fast "clock_pass_$pass_count" [centre $group]]
  lappend heads [build_group $pass [$pass findITerm A] $group]
  incr pass_count
}
dict for {sram iterms} $srams {
  set box  [[lindex $iterms 0] getBBox]
  set pins [lmap iterm $iterms {list $iterm [$box xMin] [$box yMin]}]
  set pass [add_buffer $fast "clock_pass_$pass_count" [centre $pins]]
  lappend heads [build_group $pass [$pass findITerm A] $pins]
  incr pass_count
}

# =============================================================================
# Root, branches and taps
# =============================================================================
set pin_y [[[lindex [$port_net getBTerms] 0] getBBox] yMin]
set heads [lsort -integer -index 2 $heads]
set root  [add_buffer $wide clock_root [list [lindex [centre $heads] 0] $pin_y]]
[$root findITerm A] connect $port_net

# Taps and branches are cut by height only, since the node is six times
# taller than wide
set per_tap [expr {int(ceil([llength $heads] / double($tap_count)))}]
set taps    {}
for {set tap_index 0} {$tap_index < $tap_count} {incr tap_index} {
  set group [lrange $heads [expr {$tap_index * $per_tap}] [expr {($tap_index + 1) * $per_tap - 1}]]
  set tap [add_buffer $wide "clock_tap_$tap_index" [centre $group]]
  move_pins [lmap item $group {lindex $item 0}] [output_net $tap]
  lappend taps [pin_item [$tap findITerm A]]
}

set per_branch [expr {int(ceil([llength $taps] / double($branch_count)))}]
for {set branch_index 0} {$branch_index < $branch_count} {incr branch_index} {
  set group  [lrange $taps [expr {$branch_index * $per_branch}] [expr {($branch_index + 1) * $per_branch - 1}]]
  set branch [add_buffer $wide "clock_branch_$branch_index" [centre $group]]
  [$branch findITerm A] connect [output_net $root]
  foreach item $group {
    [lindex $item 0] connect [output_net $branch]
  }
}

# =============================================================================
# Non-default rule
# =============================================================================
# The root net spans 260 um of the node's height. At minimum width its far
# end saw 53 ps of wire and 168 ps of slew after routing, 41 ps and 135 ps at
# the next width of the M4 and M5 width table, so it keeps that width with
# wide-metal spacing. The tap nets, which end on gate pins, carried the open
# and the markers of run node-signoff-4 at that width and keep the default.
create_ndr -name clock_spine -width {M4 0.120 M5 0.120} -spacing {M4 0.072 M5 0.072}
assign_ndr -ndr clock_spine -net [[output_net $root] getName]

foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ne $root} {
    error "clock_tree: [[$iterm getInst] getName] is still on the clock pin"
  }
}
puts [format "clock_tree: %d heads, %d leaves, %d pass buffers" [llength $heads] $clock_groups::leaf_count $pass_count]
