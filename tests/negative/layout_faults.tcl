# -----------------------------------------------------------------------------
# layout_faults.tcl : one fault in a copy of a layout database
# -----------------------------------------------------------------------------

foreach name {FAULT FAULT_INPUT FAULT_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "layout_faults: environment variable $name is unset"
  }
}
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "layout_faults: no instance $name in [[ord::get_db_block] getName]"
  }
  return $inst
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "layout_faults: no master $name"
  }
  return $master
}

proc scan_flop {} {
  set inst [find_inst {u_chain_ports/reduce_out_data\[5\]$_DFF_P_}]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    error "layout_faults: [$inst getName] is no scan flop"
  }
  return $inst
}

switch $::env(FAULT) {
  node_west {
    # Node 0 three microns west of its place, so that its channel to node 1
    # widens to about 13 um
    set inst   [find_inst u_node_0]
    set x      [[$inst getBBox] xMin]
    set y      [[$inst getBBox] yMin]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x - 3 * $units}] $y
    $inst setPlacementStatus $status
    puts "layout_faults: u_node_0 moved from x [expr {$x / double($units)}] um to [expr {[[$inst getBBox] xMin] / double($units)}] um"
  }

  top_slvt {
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} {
        $inst swapMaster [find_master $twin]
        incr swapped
      }
    }
    puts "layout_faults: $swapped RVT cells of the top swapped to SLVT"
  }

  node_upsized {
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regsub {^SDFHx1_} $name {SDFHx4_} twin]} {
        $inst swapMaster [find_master $twin]
        incr swapped
      }
    }
    puts "layout_faults: $swapped scan flops of the node upsized from x1 to x4"
  }

  scan_in_swapped {
    set inst  [find_inst u_node_2]
    set first [$inst findITerm {scan_in[0]}]
    set other [$inst findITerm {scan_in[1]}]
    set first_net [$first getNet]
    set other_net [$other getNet]
    $first disconnect
    $other disconnect
    $first connect $other_net
    $other connect $first_net
    puts "layout_faults: u_node_2 scan_in\[0\] on [$other_net getName], scan_in\[1\] on [$first_net getName]"
  }

  si_open {
    set inst [scan_flop]
    set iterm [$inst findITerm SI]
    puts "layout_faults: SI of [$inst getName] taken off [[$iterm getNet] getName]"
    $iterm disconnect
  }

  se_tied_low {
    set tie ""
    foreach inst [$block getInsts] {
      if {[string match TIELO* [[$inst getMaster] getName]]} {
        set tie $inst
        break
      }
    }
    if {$tie eq ""} {
      error "layout_faults: no tie-low cell in [$block getName]"
    }
    set low   [[$tie findITerm L] getNet]
    set inst  [scan_flop]
    set iterm [$inst findITerm SE]
    $iterm disconnect
    $iterm connect $low
    puts "layout_faults: SE of [$inst getName] on [$low getName], driven by [$tie getName]"
  }

  macro_flipped {
    set inst [find_inst u_basis_store/u_basis_ram_0/u_macro]
    set x    [[$inst getBBox] xMin]
    set y    [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "layout_faults: [$inst getName] turned to R0 in place"
  }

  clock_pin_south {
    # The pin keeps its width and moves onto M5 at the south edge, a quarter
    # of the way along
    set bterm [$block findBTerm clk]
    set bpin  [lindex [$bterm getBPins] 0]
    set box   [lindex [$bpin getBoxes] 0]
    set size  [$box getDY]
    set layer [[[ord::get_db] getTech] findLayer M5]
    set x     [expr {[[$block getDieArea] xMin] + [[$block getDieArea] dx] / 4}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x [[$block getDieArea] yMin] [expr {$x + $size}] [expr {[[$block getDieArea] yMin] + 240}]
    puts "layout_faults: clk pin moved to M5 at x [expr {$x / double($units)}] um on the south edge"
  }

  supply_open {
    set inst [scan_flop]
    set iterm [$inst findITerm VDD]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "layout_faults: [$inst getName] has no connected VDD pin"
    }
    $iterm disconnect
    puts "layout_faults: VDD of [$inst getName] left open"
  }

  cell_off_site {
    # Half a site east, as a hand edit might leave a flop
    set inst [scan_flop]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 27}] $y
    puts "layout_faults: [$inst getName] moved from x [expr {$x / double($units)}] um to [expr {($x + 27) / double($units)}] um"
  }

  macro_unfixed {
    set inst [find_inst u_channel_store/u_chan_ram_2/u_macro]
    $inst setPlacementStatus PLACED
    puts "layout_faults: [$inst getName] left PLACED"
  }

  trunk_guide_m4 {
    # The longest M6 or M7 guide of a trunk net copied onto M4, as global
    # routing left the trunk before the layer range was set
    set longest ""
    set length  0
    foreach net [$block getNets] {
      if {![string match clock_trunk_* [$net getName]]} continue
      foreach guide [$net getGuides] {
        if {[[$guide getLayer] getName] ni {M6 M7}} continue
        set box [$guide getBox]
        if {max([$box dx], [$box dy]) > $length} {
          set length  [expr {max([$box dx], [$box dy])}]
          set longest [list $net $box]
        }
      }
    }
    if {$longest eq ""} {
      error "layout_faults: no trunk net has a guide on M6 or M7"
    }
    lassign $longest net box
    set m4 [[ord::get_db_tech] findLayer M4]
    odb::dbGuide_create $net $m4 $m4 $box 0
    puts "layout_faults: guide of [$net getName] copied onto M4, [expr {$length / double($units)}] um"
  }

  top_die_wide {
    # The die 30 um wider than its outline goal allows
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {int([$die xMax] + 30 * $units)}] [$die yMax]]
    puts "layout_faults: die widened to [expr {[[$block getDieArea] dx] / double($units)}] um"
  }

  default {
    error "layout_faults: no fault named $::env(FAULT)"
  }
}

write_db $::env(FAULT_OUTPUT)
