# -----------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by odb
# -----------------------------------------------------------------------------

# Plain flops map onto the scan flop of the same drive and threshold
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# =============================================================================
# Swap
# =============================================================================
proc scan_swap {} {
  set block       [ord::get_db_block]
  set db          [ord::get_db]
  set enable_net  [port_net scan_en]
  set swapped     0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# =============================================================================
# Stitching
# =============================================================================
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tie_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# A chain's scan output is driven through a buffer of its own, so that no
# functional net gets a second port
proc chain_output_buffer {index port} {
  set block  [ord::get_db_block]
  set name   "scan_out_buffer_$index"
  set buffer [$block findInst $name]
  if {$buffer ne "NULL"} {
    return $buffer
  }
  set bterm [$block findBTerm $port]
  set old   [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$driver getMaster] getName]] && [tie_unused $driver]} {
        odb::dbInst_destroy $driver
      }
    }
  } else {
    set old [odb::dbNet_create $block $port]
    $bterm connect $old
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm Y] connect $old

  # The placer leaves a cell made after the floorplan unplaced, so the
  # buffer starts inside the core beside its port
  set core [$block getCoreArea]
  set pin  [[lindex [$bterm getBPins] 0] getBBox]
  set x    [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Connect each chain in order: scan_in, SI to QN through the chain, scan_out
proc connect_chains {chains ports_in ports_out} {
  set index 0
  foreach chain $chains {
    set previous [port_net [lindex $ports_in $index]]
    foreach inst $chain {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $previous
      set previous [flop_output $inst]
    }
    set buffer [chain_output_buffer $index [lindex $ports_out $index]]
    set input  [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $previous
    puts "scan: chain $index from [lindex $ports_in $index] to [lindex $ports_out $index], [llength $chain] flops"
    incr index
  }
}

# The clock port that drives a flop, through buffers, inverters and gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# Chains by clock domain: SCAN_CHAINS maps each clock port to its chains'
# indices, so that no chain crosses between clocks
proc chains_by_domain {order_proc} {
  set domains {}
  foreach inst [scan_flops] {
    dict lappend domains [clock_root $inst] $inst
  }
  set chains    {}
  set ports_in  {}
  set ports_out {}
  dict for {clock indices} $::env(SCAN_CHAINS) {
    if {![dict exists $domains $clock]} {
      error "scan: no scan flop is clocked from $clock"
    }
    foreach chain [$order_proc [dict get $domains $clock] [llength $indices]] index $indices {
      lappend chains    [end_off_synchronizer $chain]
      lappend ports_in  "scan_in\[$index\]"
      lappend ports_out "scan_out\[$index\]"
    }
    dict unset domains $clock
  }
  if {[dict size $domains]} {
    error "scan: flops clocked from [dict keys $domains] have no chain"
  }
  connect_chains $chains $ports_in $ports_out
}

# A chain must not end on a synchronizer's first stage, so such a flop
# moves to the chain's start
proc end_off_synchronizer {chain} {
  while {[llength $chain] > 1 && [string match *stage1* [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  return $chain
}

# Split a list into count parts of equal length
proc split_even {items count} {
  set parts {}
  set total [llength $items]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

# Placed flops: chains take columns of equal count, and each chain runs up
# the west half of its column and down the east half, so that both ends lie
# near the south edge where the scan pins are
proc order_by_location {flops count} {
  set located {}
  foreach inst $flops {
    lassign [flop_centre $inst] x y
    lappend located [list $x $y [$inst getName] $inst]
  }
  set chains {}
  foreach column [split_even [lsort -integer -index 0 $located] $count] {
    lassign [split_even $column 2] up down
    set order {}
    foreach entry [lsort -integer -index 1 $up] { lappend order [lindex $entry 3] }
    foreach entry [lsort -integer -decreasing -index 1 $down] { lappend order [lindex $entry 3] }
    lappend chains $order
  }
  return $chains
}

proc order_by_name {flops count} {
  set named {}
  foreach inst $flops {
    lappend named [list [$inst getName] $inst]
  }
  set chains {}
  foreach part [split_even [lsort -index 0 $named] $count] {
    set order {}
    foreach entry $part { lappend order [lindex $entry 1] }
    lappend chains $order
  }
  return $chains
}
