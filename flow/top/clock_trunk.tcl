# -----------------------------------------------------------------------------
# clock_trunk.tcl : core clock trunk from the corner pin to the nodes
# -----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/common/pre_cts.tcl

# Trunk wires run on M6 and M7 at 0.160 um, about a fifth of the minimum
# width's resistance. The column's leaves run lower and shorter.
set_wire_rc -clock -resistance 2.4e-3 -capacitance 0.23

set block [ord::get_db_block]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
set ::trunk_site_width  [[$row getSite] getWidth]
set ::trunk_site_height [[$row getSite] getHeight]
lassign [$row getOrigin] ::trunk_row_x ::trunk_row_y

set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::trunk_count  0
set ::trunk_nets   {}

# Longest wire between two trunk buffers. The buffers' own delay outweighs
# the wide wire's, so few buffers reach the nodes soonest. At the minimum
# width, spans of 140 um put the node pins 350 ps after the corner pin on
# placement estimates.
set ::trunk_span [ord::microns_to_dbu 250.0]

# =============================================================================
# Sinks of the core clock
# =============================================================================
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
  error "clock_trunk: port clk not found"
}
set clock_net [$clock_port getNet]

set ::trunk_node_pins {}
set gate_pins         {}
set register_pins     {}
foreach iterm [$clock_net getITerms] {
  set inst   [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend ::trunk_node_pins [list [lindex [$inst getLocation] 0] $iterm]
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } elseif {[$master isSequential]} {
    lappend register_pins $iterm
  } else {
    error "clock_trunk: [$inst getName] ([$master getName]) on the port net is neither a node, a clock gate nor a register"
  }
}
set ::trunk_node_pins [lsort -integer -index 0 $::trunk_node_pins]
if {[llength $::trunk_node_pins] != 8} {
  error "clock_trunk: [llength $::trunk_node_pins] node clock pins on clk, 8 expected"
}

# Each node's reset copy is the register behind the inverter on its rst_n
set ::trunk_reset_pins {}
foreach entry $::trunk_node_pins {
  set node   [[lindex $entry 1] getInst]
  set driver [[[$node findITerm rst_n] getNet] getFirstOutput]
  while {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      set driver "NULL"
      break
    }
    set driver [[[lindex $inputs 0] getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} {
    error "clock_trunk: no register found behind [$node getName]/rst_n"
  }
  set copy_pin [[$driver getInst] findITerm CLK]
  set index    [lsearch -exact $register_pins $copy_pin]
  if {$index < 0} {
    error "clock_trunk: reset copy [[$driver getInst] getName] is not clocked by clk"
  }
  set register_pins [lreplace $register_pins $index $index]
  lappend ::trunk_reset_pins $copy_pin
}

# =============================================================================
# Trunk geometry
# =============================================================================
# The south margin's middle row carries the trunk, and each node's branch
# climbs the middle of the channel or margin west of it
proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set first_node  [[lindex $::trunk_node_pins 0 1] getInst]
set second_node [[lindex $::trunk_node_pins 1 1] getInst]
set half_channel [expr {([[$second_node getBBox] xMin] - [[$first_node getBBox] xMax]) / 2}]
set ::trunk_margin_y [expr {([$core yMin] + [[$first_node getBBox] yMin]) / 2}]

set ::trunk_feeds {}
foreach entry $::trunk_node_pins {
  set node_box [[[lindex $entry 1] getInst] getBBox]
  lassign [centre_of [[lindex $entry 1] getBBox]] pin_x pin_y
  lappend ::trunk_feeds [list [expr {[$node_box xMin] - $half_channel}] $pin_y]
}

# =============================================================================
# Buffer placement
# =============================================================================
# Buffers stand on the nearest row, turned as the row is, and the detailed
# placement after the tree legalizes them with the rest
proc trunk_buffer {input x y {name ""} {master ""}} {
  if {$name eq ""} {
    set name "clock_trunk_[incr ::trunk_count]"
  }
  if {$master eq ""} {
    set master $::trunk_master
  }
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output

  set row_index [expr {int(round(double($y - $::trunk_row_y) / $::trunk_site_height))}]
  set x [expr {$::trunk_row_x + int(round(double($x - $::trunk_row_x) / $::trunk_site_width)) * $::trunk_site_width}]
  set y [expr {$::trunk_row_y + $row_index * $::trunk_site_height}]
  $buffer setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  lappend ::trunk_nets $output
  return $output
}

# Repeaters along a horizontal then vertical run, evenly spaced and never
# further apart than the span. Returns the net that reaches the far end.
proc trunk_run {net from to} {
  lassign $from x0 y0
  lassign $to   x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count  [expr {int(ceil(double($length) / $::trunk_span))}]
  for {set step 1} {$step < $count} {incr step} {
    set along [expr {double($length) * $step / $count}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set rise [expr {$along - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 > $y0 ? $rise : -$rise)}]
    }
    set net [trunk_buffer $net $x $y]
  }
  return $net
}

# Equal branches: each branch point drives one buffer per half of the nodes
# below it, and each half's branch point is the middle of its feeds
proc trunk_branch {net x nodes} {
  if {[llength $nodes] == 1} {
    set node  [lindex $nodes 0]
    set pin_y [lindex $::trunk_feeds $node 1]

    set climb [trunk_buffer $net $x $::trunk_margin_y]
    set climb [trunk_run $climb [list $x $::trunk_margin_y] [list $x $pin_y]]
    set pin_net [trunk_buffer $climb $x $pin_y "clock_node_$node"]
    [lindex $::trunk_node_pins $node 1] disconnect
    [lindex $::trunk_node_pins $node 1] connect $pin_net

    # The reset copy gets a branch of its own, padded after the tree
    set copy     [lindex $::trunk_reset_pins $node]
    set copy_net [trunk_buffer $net $x $::trunk_margin_y "clock_tap_reset_$node"]
    $copy disconnect
    $copy connect $copy_net
    return
  }
  set half [expr {[llength $nodes] / 2}]
  foreach part [list [lrange $nodes 0 [expr {$half - 1}]] [lrange $nodes $half end]] {
    set sum 0
    foreach node $part {
      set sum [expr {$sum + [lindex $::trunk_feeds $node 0]}]
    }
    set centre [expr {$sum / [llength $part]}]
    set branch [trunk_buffer $net $x $::trunk_margin_y]
    set branch [trunk_run $branch [list $x $::trunk_margin_y] [list $centre $::trunk_margin_y]]
    trunk_branch $branch $centre $part
  }
}

# =============================================================================
# Trunk to the middle of the row
# =============================================================================
set port_x   [lindex [centre_of [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]] 0]
set middle_x [expr {([lindex $::trunk_feeds 0 0] + [lindex $::trunk_feeds end 0]) / 2}]

set net      [trunk_buffer $clock_net $port_x $::trunk_margin_y]
set root_net [trunk_run $net [list $port_x $::trunk_margin_y] [list $middle_x $::trunk_margin_y]]

# =============================================================================
# Node branches
# =============================================================================
trunk_branch $root_net $middle_x {0 1 2 3 4 5 6 7}

# =============================================================================
# Column tree
# =============================================================================
# The trunk's branch to the top's column ends at the centre of the top's
# registers in the column buffer. Below it the tree is built as the node's:
# branches, taps, and heads (the clock gates, and pass buffers standing in
# for a gate's delay over groups of ungated registers) that drive their
# leaves directly. The builder's trees below two column taps put a clock
# gate of 161 registers 80 ps after the other groups (run top-cts-8).
set sum_x 0
set sum_y 0
foreach iterm [concat $register_pins $gate_pins] {
  lassign [centre_of [[$iterm getInst] getBBox]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set column_x [expr {$sum_x / ([llength $register_pins] + [llength $gate_pins])}]
set column_y [expr {$sum_y / ([llength $register_pins] + [llength $gate_pins])}]

set net [trunk_buffer $root_net $middle_x $::trunk_margin_y]
set net [trunk_run $net [list $middle_x $::trunk_margin_y] [list $column_x $column_y]]
set column_net [trunk_buffer $net $column_x $column_y clock_column [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]]

source $::env(PROJECT_ROOT)/flow/common/clock_groups.tcl
namespace import -force clock_groups::*

# Ungated registers are grouped like the node's (144 registers). In the
# strip, 325 um tall, a tap of seven heads reached them over 51 fF of wire
# and its heads' slew made their groups 80 ps late (placement estimates), so
# a tap takes four.
set column_wide  BUFx24_ASAP7_75t_L
set column_pass  BUFx12f_ASAP7_75t_L
set column_group 144
set column_heads 4
set column_taps  4

# Useful skew: the multiply-accumulate's operand registers launch the
# 18 x 9 partial products, whose data paths take about 830 ps of the 889 ps
# period at SS, so that any skew against them misses (-35.4 ps after the
# tree's repair with the operand gate on a tap, on placement estimates).
# With that gate 35 ps early, the first-product flag into the accumulator's
# top bits (-16.0 ps) and the partial products' signs into the products
# (-7.6 ps) led the misses, and global routing read -28 ps. The early
# groups hang on the branches, one level higher, and post_cts.tcl pads
# them to ::column_early_skew ahead of the others: with 50 ps the tree's
# repair ended at +13.8 ps, and the column's registers spread over 100.4 ps
# (456.4 to 556.8 ps), the whole of the specification's skew limit. 45 ps
# (run signoff-clean-3) ended 49 ps ahead of the capturing groups, and its
# first registers, 26 ps before the nodes' first sinks, set 109.6 ps of skew
# across both levels, while the tree's repair left +25 ps on the partial
# products and -17.5 ps into the operand registers. 30 ps, with the heads
# sized to their targets, balances the two. The paths into the early
# registers and the scan hops out of them take that skew; the tree step's
# repair times both.
set ::column_early_heads     {u_ortho/u_cmac/u_operand_gate/u_icg}
set ::column_early_registers {u_ortho/u_cmac/product_first* u_ortho/u_cmac/partial_signs*}
set ::column_early_skew      30.0

set heads {}
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  lappend heads [build_group $gate $iterm [gate_registers $gate]]
}
# The reset synchronizer's flops get a short leaf of their own. Inside a
# leaf of 24 registers they sat at the far end of its wire, with 60.2 ps of
# clock slew at TT against the limit of 60 ps (run top-signoff-5).
set sync_items {}
set kept_pins  {}
foreach iterm $register_pins {
  if {[string match u_reset/u_reset_sync/* [[$iterm getInst] getName]]} {
    lappend sync_items [pin_item $iterm]
  } else {
    lappend kept_pins $iterm
  }
}
if {[llength $sync_items] == 0} {
  error "clock_trunk: no register of u_reset/u_reset_sync on clk"
}
set register_pins $kept_pins
set sync_pass [add_buffer $column_pass clock_pass_reset_sync [centre $sync_items]]
lappend heads [build_group $sync_pass [$sync_pass findITerm A] $sync_items]

# Early ungated registers (see the useful skew above) form groups of their
# own, under pass buffers named clock_pass_early_*
set early_items {}
set late_items  {}
foreach iterm $register_pins {
  set early 0
  foreach pattern $::column_early_registers {
    if {[string match $pattern [[$iterm getInst] getName]]} {
      set early 1
    }
  }
  if {$early} {
    lappend early_items [pin_item $iterm]
  } else {
    lappend late_items [pin_item $iterm]
  }
}
if {[llength $early_items] == 0} {
  error "clock_trunk: no register matches $::column_early_registers"
}
set pass_count 0
foreach group [split_items $late_items $column_group] {
  set pass [add_buffer $column_pass "clock_pass_$pass_count" [centre $group]]
  lappend heads [build_group $pass [$pass findITerm A] $group]
  incr pass_count
}
set early_count 0
foreach group [split_items $early_items $column_group] {
  set pass [add_buffer $column_pass "clock_pass_early_$early_count" [centre $group]]
  lappend heads [build_group $pass [$pass findITerm A] $group]
  lappend ::column_early_heads [$pass getName]
  incr early_count
}

# A head with the extra level of clock_groups.tcl hangs on a branch, beside
# the taps, which takes that level back, and so does each early head.
set deep_heads {}
set tap_heads  {}
foreach item $heads {
  if {[lsearch -exact $::column_early_heads [[[lindex $item 0] getInst] getName]] >= 0} {
    lappend deep_heads $item
    continue
  }
  set head_net [output_net [[lindex $item 0] getInst]]
  set deep 0
  foreach iterm [$head_net getITerms] {
    if {[$iterm isInputSignal] && [string match clock_sub_* [[$iterm getInst] getName]]} {
      set deep 1
    }
  }
  if {$deep} {
    lappend deep_heads $item
  } else {
    lappend tap_heads $item
  }
}
foreach name $::column_early_heads {
  if {[$block findInst $name] eq "NULL"} {
    error "clock_trunk: early head $name not found"
  }
}
set taps {}
set tap_count 0
foreach group [split_items $tap_heads $column_heads] {
  set tap [add_buffer $column_wide "clock_column_tap_$tap_count" [centre $group]]
  move_pins [lmap item $group {lindex $item 0}] [output_net $tap]
  lappend taps [pin_item [$tap findITerm A]]
  incr tap_count
}
set branch_count 0
foreach group [split_items [concat $taps $deep_heads] $column_taps] {
  set branch [add_buffer $column_wide "clock_column_branch_$branch_count" [centre $group]]
  [$branch findITerm A] connect $column_net
  move_pins [lmap item $group {lindex $item 0}] [output_net $branch]
  incr branch_count
}
puts [format "clock_trunk: %d trunk buffers; column: %d registers and %d clock gates, %d heads (%d on branches), %d leaves, %d taps, %d branches" \
  $::trunk_count [llength $register_pins] [llength $gate_pins] [llength $heads] \
  [llength $deep_heads] $clock_groups::leaf_count $tap_count $branch_count]

# =============================================================================
# Non-default rule
# =============================================================================
# Clock nets that drive only buffers are held to M6 and M7 at global routing
# (pre_global_route.tcl). The trunk's own nets take 0.160 um there, a width
# that both the technology LEF's width table and the DRC deck allow, with
# the wide-metal spacing of 0.072 um. Twice the minimum width broke M4.W.3
# and M5.W.3 (run top-signoff-5). The column's nets keep the default rule:
# with the wide rule on its 41 nets between buffers as well, global routing
# stalled in the strip, dropping the rule from one net after each 30 rounds.
# Nets into a register, a clock gate or a node pin keep the default too, the
# last span into each node pin among them.
create_ndr -name clock_trunk -width {M6 0.160 M7 0.160} -spacing {M6 0.072 M7 0.072}
set wide_nets 0
foreach net $::trunk_nets {
  if {![string match clock_trunk_* [$net getName]] && [$net getName] ne "clock_column"} continue
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr wide_nets
}
puts "clock_trunk: $wide_nets trunk nets on the wide rule"

# Clock net repair after the tree buffered the left half's first branch net
# and not the right half's, though both span 150 um, and the left nodes' pins
# read 13 ps later on global routes. The trunk's nets are left untouched.
foreach net [concat [list $clock_net] $::trunk_nets] {
  set_dont_touch [get_nets [$net getName]]
}

# =============================================================================
# Builder's nets
# =============================================================================
# Only the listed nets get a tree: the other clocks' own nets, which keep
# their stock trees. The core clock's nets are all built above.
set tree_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {$net ne $clock_net} {
      lappend tree_nets [$net getName]
    }
  }
}
if {[llength $tree_nets] == 0} {
  error "clock_trunk: no other clock found for the tree builder"
}
# The builder's clock net repair would buffer the trunk's nets too, which
# are dont_touch, and stops there (RSZ-3006)
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets]]
puts "clock_trunk: tree builder on [llength $tree_nets] nets"
estimate_parasitics -placement
