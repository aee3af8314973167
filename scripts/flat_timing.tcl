# -----------------------------------------------------------------------------
# flat_timing.tcl : flat setup, hold and clock tree across both levels
# -----------------------------------------------------------------------------
# sta -no_init -threads 2 -exit scripts/flat_timing.tcl, one corner and mode a
# session, with FLAT_CORNER (ss or ff), FLAT_MODE, FLAT_SDC, FLAT_TOP_NETLIST,
# FLAT_NODE_NETLIST, FLAT_TOP_SPEF, FLAT_NODE_SPEF and FLAT_REPORTS.
# FLAT_PARASITICS = estimated marks a development run on placement estimates.
# A run fails on setup or hold below zero, insertion delay over 595 ps, skew
# across every sink of both levels over 100 ps, clock slew over a clock-path
# limit of the SDC, a scan input that the functional mode captures, a path
# from rst_n to chan_ready or basis_valid longer than the core period, and on
# anything that does not read. The floorplan's allocations of the clock
# budget (clock_tree.tcl) are printed beside their figures, not counted.
# FLAT_INSERTION_LIMIT_PS and FLAT_SKEW_LIMIT_PS may tighten the limits, never
# relax them.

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
  puts "flat_timing: FAILED"
  exit 1
}

# =============================================================================
# Inputs
# =============================================================================
foreach name {FLAT_CORNER FLAT_MODE FLAT_SDC FLAT_TOP_NETLIST FLAT_NODE_NETLIST
              FLAT_TOP_SPEF FLAT_NODE_SPEF FLAT_REPORTS FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "environment variable $name is unset"
  }
}
foreach name {FLAT_SDC FLAT_TOP_NETLIST FLAT_NODE_NETLIST FLAT_TOP_SPEF FLAT_NODE_SPEF} {
  if {![file isfile $::env($name)]} {
    stop "$name names $::env($name), which does not exist"
  }
}

set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set parasitics extracted
if {[info exists ::env(FLAT_PARASITICS)]} {
  set parasitics $::env(FLAT_PARASITICS)
}
if {$parasitics ni {extracted estimated}} {
  stop "FLAT_PARASITICS is $parasitics, not extracted or estimated"
}

# Placement estimates are written as *.estimated.spef and never count as
# extracted parasitics
if {$parasitics eq "extracted"} {
  foreach name {FLAT_TOP_SPEF FLAT_NODE_SPEF} {
    if {[string match *estimated* [file tail $::env($name)]]} {
      stop "$name is $::env($name), an estimate, in a run on extracted parasitics"
    }
  }
}
set run "$corner $mode"
if {$parasitics eq "estimated"} {
  append run " (development, placement estimates)"
}
puts "flat_timing: $run"

set insertion_limit 595.0
set skew_limit      100.0
foreach {name variable} {FLAT_INSERTION_LIMIT_PS insertion_limit FLAT_SKEW_LIMIT_PS skew_limit} {
  if {![info exists ::env($name)]} continue
  if {![string is double -strict $::env($name)] || $::env($name) > [set $variable]} {
    stop "$name is $::env($name), which does not tighten the limit of [set $variable] ps"
  }
  set $variable $::env($name)
}

set reports $::env(FLAT_REPORTS)
file mkdir $reports

# =============================================================================
# Libraries
# =============================================================================
# The standard-cell lists are the platform's own for each corner
set platform $::env(FLOW_HOME)/platforms/asap7
switch $corner {
  ss      { set list_name WC_NLDM_LIB_FILES }
  ff      { set list_name BC_NLDM_LIB_FILES }
  default { stop "FLAT_CORNER is $corner, not ss or ff" }
}
if {[catch {exec make -s -f - libraries << "
PLATFORM_DIR = $platform
ASAP7_USE_VT = LVT RVT SLVT
include \$(PLATFORM_DIR)/config.mk
libraries: ; @echo \$($list_name)
"} library_list] || [llength $library_list] != 15} {
  stop "no list of 15 $list_name from $platform/config.mk: $library_list"
}
lappend library_list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
foreach lib $library_list {
  if {![file isfile $lib]} {
    stop "library $lib does not exist"
  }
}
sta::redirect_file_begin $reports/liberty.log
set read_error [catch {
  foreach lib $library_list {
    read_liberty $lib
  }
} message]
sta::redirect_file_end
if {$read_error} {
  stop "libraries do not read: $message"
}

# =============================================================================
# Netlists
# =============================================================================
foreach name {FLAT_NODE_NETLIST FLAT_TOP_NETLIST} {
  if {[catch {read_verilog $::env($name)} message]} {
    stop "$::env($name) does not read: $message"
  }
}
if {[catch {link_design -no_black_boxes svd_top} message] || [get_cells -quiet *] eq ""} {
  stop "svd_top does not link: $message"
}

set node_count 0
for {set index 0} {$index < 8} {incr index} {
  set node [get_cells -quiet u_node_$index]
  if {$node eq "" || [$node is_leaf] || [get_property $node ref_name] ne "svd_node"} {
    fail "u_node_$index is not an expanded svd_node"
    continue
  }
  incr node_count
}
set leaf_count [sta::network_leaf_instance_count]
if {$node_count != 8} {
  stop "only $node_count of 8 nodes are expanded"
}
pass "svd_top linked with 8 expanded nodes, $leaf_count leaf cells"

# =============================================================================
# Parasitics
# =============================================================================
sta::redirect_file_begin $reports/spef.log
set read_error [catch {
  read_spef $::env(FLAT_TOP_SPEF)
  for {set index 0} {$index < 8} {incr index} {
    read_spef -path u_node_$index $::env(FLAT_NODE_SPEF)
  }
} message]
sta::redirect_file_end
if {$read_error} {
  stop "parasitics do not read: $message"
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# A driver without parasitics counts only where its net has a load
set unannotated 0
set partial     0
set loaded      {}
foreach line [split $annotation "\n"] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set partial $count
  } else {
    set driver [get_pins -quiet $line]
    if {$driver eq "" && [get_ports -quiet $line] ne ""} {
      set driver [[sta::top_instance] find_pin $line]
    }
    if {$driver eq "" || $driver eq "NULL"} {
      stop "unparsed line in the parasitic annotation report: $line"
    }
    set loads 0
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
        incr loads
      }
    }
    $pins finish
    if {$loads} {
      lappend loaded $line
    }
  }
}
set handle [open $reports/spef.log]
set spef_warnings [regexp -all -line {^Warning} [read $handle]]
close $handle
set message "$unannotated drivers without parasitics, [llength $loaded] of them with loads; $partial partly annotated; $spef_warnings SPEF warnings (spef.log)"
if {$parasitics eq "extracted" && ([llength $loaded] || $partial)} {
  stop "$message, first [lindex $loaded 0]"
} else {
  pass $message
}

# =============================================================================
# Constraints
# =============================================================================
# Clock slew limits are recorded as the SDC sets them, so that the clock tree
# check can hold every clock pin to them
set clock_slew_limits {}
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_recorded
proc ::sta::set_slew_limit_clk {clock transition path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    lappend ::clock_slew_limits [list [sta::get_name $clock] $transition [sta::time_sta_ui $slew]]
  }
  ::sta::set_slew_limit_clk_recorded $clock $transition $path_type $min_max $slew
}

# The tree is built, so the SDC's budgets count from the registers' mean
# clock arrival
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  stop "$::env(FLAT_SDC) does not read: $message"
}
set_propagated_clock [all_clocks]

# The ICG's rising arc is its default arc, which OpenSTA disables once SE is
# held at 1, so in shift mode the registers behind a gate would get no clock.
# SE of such a gate is left unknown, which passes the clock as SE high does.
set opened {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
  set enable [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    lappend opened $enable
  }
}
if {[llength $opened]} {
  set_logic_dc $opened
  puts "     [llength $opened] clock gates held open by SE: SE left unknown so that OpenSTA passes their rising edge"
}

# =============================================================================
# Scan inputs in the functional mode
# =============================================================================
# The functional SDC takes setup off the paths from the core clock's scan
# inputs, scan_in[0] to scan_in[18], since scan_en is held at 0 and no scan
# flop then takes its SI. Here every path from those inputs must end on the
# SI pin of a scan flop whose SE is held at 0 by the mode's case analysis.
if {$mode eq "func"} {
  set scan_paths 0
  set scan_misses {}
  for {set chain 0} {$chain < 19} {incr chain} {
    set name "scan_in\[$chain\]"
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      fail "scan input $name not found"
      continue
    }
    set paths [find_timing_paths -from $port -path_delay min -group_path_count 1000 \
                 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
      fail "scan input $name starts no timed path"
      continue
    }
    foreach path $paths {
      incr scan_paths
      set endpoint [get_property $path endpoint]
      set endpoint_name [get_full_name $endpoint]
      if {[get_property $endpoint is_port]} {
        lappend scan_misses "$name reaches the port $endpoint_name"
        continue
      }
      set cell [get_cells -of_objects $endpoint]
      set cell_type [get_property $cell ref_name]
      if {[get_property $endpoint lib_pin_name] ne "SI" || ![string match SDFH* $cell_type]} {
        lappend scan_misses "$name reaches $endpoint_name ($cell_type), not a scan flop's SI"
        continue
      }
      set enable [get_pins [get_full_name $cell]/SE]
      set value  [sta::pin_sim_logic_value $enable]
      if {$value ne "0"} {
        lappend scan_misses "$name reaches $endpoint_name, whose SE is $value, not held at 0"
      }
    }
  }
  if {[llength $scan_misses]} {
    fail "[llength $scan_misses] of $scan_paths paths from the scan inputs are functional, first: [lindex $scan_misses 0]"
  } else {
    pass "$scan_paths paths from scan_in\[0\] to scan_in\[18\] end on SI pins whose SE is held at 0"
  }
}

# =============================================================================
# Setup and hold
# =============================================================================
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/hold.rpt
report_checks -path_delay max -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/setup_violators.rpt
report_checks -path_delay min -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/hold_violators.rpt

set figures {}
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {![string is double -strict $slack] || ![string is double -strict $total]} {
    stop "$check slack reads '$slack' and TNS '$total'"
  }
  # OpenSTA gives an infinite slack when nothing is constrained
  if {abs($slack) >= 1e6} {
    fail "$check: no constrained path"
    continue
  }
  dict set figures ${check}_slack $slack
  dict set figures ${check}_tns   $total
  set message [format "%s worst slack %.1f ps, TNS %.1f ps (%s.rpt)" $check $slack $total $check]
  if {$slack < 0} {
    fail $message
  } else {
    pass $message
  }
}

# =============================================================================
# Reset to the handshake outputs
# =============================================================================
# rst_n clears chan_ready and basis_valid through the preset of the reset
# synchronizer's stages. Each output must follow within one core period, with
# its output budget on top, so the delay from rst_n at zero to the port, its
# driving cell included, is held to the period of clk. OpenSTA traces no path
# through preset and clear arcs by default. They are enabled for this check
# alone and disabled again before any other figure is taken. Only a mode
# other than the functional one may hold rst_n at 1 and so have no path.
set reset_name  rst_n
set reset_port  [get_ports -quiet $reset_name]
set reset_value X
if {$reset_port ne ""} {
  set reset_value [sta::pin_sim_logic_value [[sta::top_instance] find_pin $reset_name]]
}
if {$reset_port eq ""} {
  fail "port $reset_name not found"
} elseif {$mode ne "func" && $reset_value eq "1"} {
  foreach output {chan_ready basis_valid} {
    pass "$reset_name to $output: no path, $reset_name is held at 1 by the $mode mode's case analysis"
  }
} else {
  if {[get_clocks -quiet clk] eq ""} {
    stop "the SDC defines no clock clk"
  }
  set reset_period [get_property [get_clocks clk] period]
  set arcs_before $::sta_preset_clear_arcs_enabled
  set ::sta_preset_clear_arcs_enabled 1
  set handle [open $reports/reset.rpt w]
  puts $handle "Worst path from $reset_name to each output, $run, with preset and clear arcs (ps)"
  foreach output {chan_ready basis_valid} {
    set port [get_ports -quiet $output]
    if {$port eq ""} {
      fail "port $output not found"
      continue
    }

    # Worst arrival over both edges and every way through the synchronizer
    set worst ""
    set worst_arrival -1e9
    foreach path [find_timing_paths -from $reset_port -to $port -path_delay max -unconstrained \
                    -group_path_count 32 -endpoint_path_count 32] {
      set arrival [get_property [lindex [get_property $path points] end] arrival]
      if {[string is double -strict $arrival] && $arrival > $worst_arrival} {
        set worst $path
        set worst_arrival $arrival
      }
    }
    if {$worst eq ""} {
      fail "no path from $reset_name to $output is traced"
      continue
    }

    # Path listing, and the preset or clear pin that it passes
    set preset ""
    puts $handle "\n$reset_name to $output"
    foreach point [get_property $worst points] {
      set pin  [get_property $point pin]
      set name [get_full_name $pin]
      set type port
      if {![$pin is_top_level_port]} {
        set type [get_property [get_cells -of_objects $pin] ref_name]
        if {[get_property $pin lib_pin_name] in {SETN RESETN}} {
          set preset $name
        }
      }
      puts $handle [format "%9.1f  %-60s %s" [get_property $point arrival] $name $type]
    }
    if {$preset eq ""} {
      fail [format "worst path from %s to %s (%.1f ps) passes no preset or clear pin (reset.rpt)" \
        $reset_name $output $worst_arrival]
      continue
    }

    set slack [expr {$reset_period - $worst_arrival}]
    dict set figures reset_${output}_slack $slack
    set message [format "%s to %s %.1f ps through %s, bound %.1f ps, slack %.1f ps (reset.rpt)" \
      $reset_name $output $worst_arrival $preset $reset_period $slack]
    if {$slack < 0} {
      fail $message
    } else {
      pass $message
    }
  }
  close $handle
  set ::sta_preset_clear_arcs_enabled $arcs_before
}

# =============================================================================
# Clock tree
# =============================================================================
source [file join [file dirname [info script]] clock_tree.tcl]

# =============================================================================
# Verdict
# =============================================================================
set handle [open $reports/figures.txt w]
dict for {key value} $figures {
  puts $handle [format "%-22s %.1f" $key $value]
}
close $handle

if {$failures} {
  puts "flat_timing: $run FAILED with $failures findings"
  exit 1
}
puts "flat_timing: $run passed"
exit 0
