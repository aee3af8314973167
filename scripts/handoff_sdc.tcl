# -----------------------------------------------------------------------------
# handoff_sdc.tcl : mode SDC with port budgets written as numbers
# -----------------------------------------------------------------------------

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
  puts "handoff_sdc: FAILED"
  exit 1
}

# =============================================================================
# Inputs
# =============================================================================
foreach name {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC HANDOFF_TOP HANDOFF_CORNER
              HANDOFF_OUT HANDOFF_REPORTS FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "environment variable $name is unset"
  }
}
foreach name {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC} {
  if {![file isfile $::env($name)]} {
    stop "$name names $::env($name), which does not exist"
  }
}
set extra_libs {}
if {[info exists ::env(HANDOFF_EXTRA_LIBS)]} {
  set extra_libs $::env(HANDOFF_EXTRA_LIBS)
}
foreach lib $extra_libs {
  if {![file isfile $lib]} {
    stop "HANDOFF_EXTRA_LIBS names $lib, which does not exist"
  }
}

set top     $::env(HANDOFF_TOP)
set corner  $::env(HANDOFF_CORNER)
set reports $::env(HANDOFF_REPORTS)
file mkdir $reports

# The check runs in a second session of this script, which reads only the
# written SDC and finds the first session's slacks in the reports folder
set checked ""
if {[info exists ::env(HANDOFF_CHECK)]} {
  set checked $::env(HANDOFF_CHECK)
  if {![file isfile $checked]} {
    stop "HANDOFF_CHECK names $checked, which does not exist"
  }
}
set reference $reports/mode_sdc.slack
if {$checked ne "" && ![file isfile $reference]} {
  stop "no slacks of the mode SDC in $reference"
}

# =============================================================================
# Libraries
# =============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
switch $corner {
  ss      { set list_name WC_NLDM_LIB_FILES }
  ff      { set list_name BC_NLDM_LIB_FILES }
  default { stop "HANDOFF_CORNER is $corner, not ss or ff" }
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
foreach lib [concat $library_list $extra_libs] {
  if {![file isfile $lib]} {
    stop "library $lib does not exist"
  }
}
sta::redirect_file_begin $reports/liberty.log
set read_error [catch {
  foreach lib [concat $library_list $extra_libs] {
    read_liberty $lib
  }
} message]
sta::redirect_file_end
if {$read_error} {
  stop "libraries do not read: $message"
}

# =============================================================================
# Netlist and parasitics
# =============================================================================
if {[catch {read_verilog $::env(HANDOFF_NETLIST)} message]} {
  stop "$::env(HANDOFF_NETLIST) does not read: $message"
}
if {[catch {link_design -no_black_boxes $top} message] || [get_cells -quiet *] eq ""} {
  stop "$top does not link: $message"
}

sta::redirect_file_begin $reports/spef.log
set read_error [catch {read_spef $::env(HANDOFF_SPEF)} message]
sta::redirect_file_end
if {$read_error} {
  stop "$::env(HANDOFF_SPEF) does not read: $message"
}

# =============================================================================
# Constraints
# =============================================================================
# Foreign references in the written SDC
if {$checked ne ""} {
  set handle [open $checked]
  set lines [split [read $handle] "\n"]
  close $handle
  set foreign_pattern {/opt/signoff|sdc\.tcl|(^|[^-\w])source\M|clock_arrival|at_mean_arrival|clock_tree_built|-reference_pin}
  set number  0
  set foreign 0
  foreach line $lines {
    incr number
    if {[regexp $foreign_pattern $line word]} {
      fail "[file tail $checked] line $number refers to '$word': [string trim $line]"
      incr foreign
    }
  }
  if {!$foreign} {
    pass "[file tail $checked]: [llength $lines] lines, no source command, reference pin or sign-off file"
  }
  set sdc $checked
} else {
  set ::clock_tree_built 1
  set sdc $::env(HANDOFF_SDC)
}

# Warnings count as findings
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc} message]
set sdc_log [sta::redirect_string_end]
if {$read_error} {
  stop "$sdc does not read: $message"
}
set warnings [regexp -all -line -inline {^(Warning|Error).*$} $sdc_log]
if {[llength $warnings]} {
  fail "$sdc reads with [llength $warnings] warnings, first: [lindex $warnings 0]"
}

# =============================================================================
# Slacks
# =============================================================================
# Files of the session
set session [list $top $corner]
foreach name {HANDOFF_NETLIST HANDOFF_SPEF} {
  set file $::env($name)
  lappend session [file normalize $file] [file size $file] [file mtime $file]
}

proc slack_text {slack} {
  if {$slack eq "INF"} {
    return unconstrained
  }
  return [format "%.4f ps" $slack]
}

# The worst path to every endpoint. OpenSTA's own list of endpoints depends
# on the order in which the session was built, and can miss an endpoint of a
# path delay exception that a constant cuts off.
sta::redirect_file_begin $reports/[expr {$checked eq "" ? "mode_sdc" : "written_sdc"}].paths.log
set slacks {}
foreach {side index} {max 0 min 1} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
               -unique_paths_to_endpoint]
  foreach path $paths {
    set name "endpoint [get_full_name [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $slacks $name]} {
      dict set slacks $name {INF INF}
    }
    set values [dict get $slacks $name]
    if {[lindex $values $index] eq "INF" || $slack < [lindex $values $index]} {
      dict set slacks $name [lreplace $values $index $index $slack]
    }
  }
}

# The worst path from every input port but a clock or a port held by case
# analysis
foreach port [all_inputs -no_clocks] {
  set pin [[sta::top_instance] find_pin [get_full_name $port]]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
  set values {}
  foreach side {max min} {
    set port_worst INF
    foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$port_worst eq "INF" || $slack < $port_worst} {
        set port_worst $slack
      }
    }
    lappend values $port_worst
  }
  if {$values ne {INF INF}} {
    dict set slacks "input [get_full_name $port]" $values
  }
}
sta::redirect_file_end

# Worst slacks
set worst {}
foreach {check side} {setup max hold min} {
  set slack [worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) >= 1e6} {
    stop "$check: no constrained path with $sdc"
  }
  dict set worst $check $slack
}

# =============================================================================
# Check of the written SDC
# =============================================================================
if {$checked ne ""} {
  set handle [open $reports/written_sdc.slack w]
  dict for {name values} $slacks {
    puts $handle [list $name $values]
  }
  close $handle

  # Slacks of the mode SDC
  set handle [open $reference]
  set header [gets $handle]
  set reference_worst [gets $handle]
  set reference_slacks [read $handle]
  close $handle
  if {$header ne $session} {
    stop "$reference holds the slacks of '$header', not of '$session'"
  }

  # Worst slack and constrained endpoints
  set tolerance 0.1
  foreach {check index} {setup 0 hold 1} {
    set before [dict get $reference_worst $check]
    set after  [dict get $worst $check]
    set count_before 0
    set count_after  0
    foreach {name values} $reference_slacks {
      if {[lindex $values $index] ne "INF" && [string match endpoint* $name]} { incr count_before }
    }
    dict for {name values} $slacks {
      if {[lindex $values $index] ne "INF" && [string match endpoint* $name]} { incr count_after }
    }
    set message [format "%s worst slack %.4f ps with the mode SDC, %.4f ps written;" $check $before $after]
    append message " $count_before constrained endpoints with the mode SDC, $count_after written"
    if {abs($after - $before) > $tolerance || $count_before != $count_after} {
      fail $message
    } else {
      pass $message
    }
  }

  # Every endpoint and input port, so that a budget changed on one port shows
  # even where it sets no worst slack
  set largest 0.0
  set largest_name ""
  set differences {}
  set names [lsort -unique [concat [dict keys $reference_slacks] [dict keys $slacks]]]
  foreach name $names {
    set values_before {INF INF}
    set values_after  {INF INF}
    if {[dict exists $reference_slacks $name]} { set values_before [dict get $reference_slacks $name] }
    if {[dict exists $slacks $name]}           { set values_after  [dict get $slacks $name] }
    foreach check {setup hold} before $values_before after $values_after {
      set message "$name $check slack [slack_text $before] with the mode SDC, [slack_text $after] written"
      if {$before eq "INF" || $after eq "INF"} {
        if {$before ne $after} {
          lappend differences $message
        }
        continue
      }
      set difference [expr {abs($after - $before)}]
      if {$difference > $largest} {
        set largest $difference
        set largest_name "$name $check"
      }
      if {$difference > $tolerance} {
        lappend differences $message
      }
    }
  }
  set compared [llength $names]
  if {[llength $differences]} {
    foreach difference [lrange $differences 0 9] {
      fail $difference
    }
    fail "[llength $differences] slacks of $compared endpoints and input ports differ by more than $tolerance ps"
  } else {
    pass [format "%d endpoints and input ports within %.1f ps, largest difference %.4f ps (%s)" \
            $compared $tolerance $largest $largest_name]
  }

  # Verdict
  if {$failures} {
    puts "handoff_sdc: [file tail $checked] FAILED with $failures findings"
    exit 1
  }
  puts "handoff_sdc: [file tail $checked] stands alone"
  exit 0
}

# =============================================================================
# Slacks of the mode SDC
# =============================================================================
if {$failures} {
  stop "$failures findings with the mode SDC, nothing written"
}
set handle [open $reference w]
puts $handle $session
puts $handle $worst
dict for {name values} $slacks {
  puts $handle [list $name $values]
}
close $handle

# =============================================================================
# Written SDC
# =============================================================================
set raw $reports/write_sdc.sdc
write_sdc -no_timestamp -digits 4 $raw
set handle [open $raw]
set raw_lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle

# OpenSTA counts a port delay with a reference pin from that pin's clock
# arrival, late in setup and early in hold, for inputs and outputs alike. The
# arrival is added to an input delay and taken off an output delay.
set delay_pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin (\[get_pins \{[^\}]*\}\]) (.*)$}
set arrivals {}
set converted 0
set body {}
foreach line $raw_lines {
  if {![regexp $delay_pattern $line -> command direction value options reference target]} {
    lappend body $line
    continue
  }
  if {[regexp -- {-clock_fall|-network_latency_included|-source_latency_included} $options flag]} {
    stop "$line: a reference pin with $flag is not converted"
  }
  if {![dict exists $arrivals $reference]} {
    set pin [subst $reference]
    if {[llength $pin] != 1} {
      stop "$reference names [llength $pin] pins"
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) >= 1e6} {
      stop "$reference has no clock arrival (early '$early', late '$late')"
    }
    dict set arrivals $reference [list $early $late]
  }
  lassign [dict get $arrivals $reference] early late
  set sides {}
  if {[regexp -- {(^| )-min( |$)} $options]} { lappend sides min }
  if {[regexp -- {(^| )-max( |$)} $options]} { lappend sides max }
  if {![llength $sides]} {
    set sides {min max}
    set options "$options -min"
  }
  foreach side $sides {
    set arrival [expr {$side eq "min" ? $early : $late}]
    set number [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    if {[llength $sides] == 2 && $side eq "max"} {
      regsub -- {-min} $options {-max} options
    }
    lappend body [format "%s %.4f %s %s" $command $number $options $target]
    incr converted
  }
}
if {!$converted} {
  stop "$::env(HANDOFF_SDC) sets no port delay against a reference pin, so nothing was converted"
}

# Banner and reference registers
set name [file tail $::env(HANDOFF_OUT)]
set written $reports/$name
set handle [open $written w]
puts $handle "# [string repeat - 77]"
puts $handle "# $name : $top, mode SDC with port budgets as numbers"
puts $handle "# [string repeat - 77]"
puts $handle "# Times in ps, loads in fF. The port budgets count from the clock arrival at"
puts $handle "# the register below, early in -min and late in -max, at corner $corner in"
puts $handle "# [file tail $::env(HANDOFF_NETLIST)] with [file tail $::env(HANDOFF_SPEF)]."
set counted {}
dict for {reference times} $arrivals {
  regexp {\{([^\}]*)\}} $reference -> pin_name
  puts $handle [format "#   %-60s early %9.4f  late %9.4f" $pin_name {*}$times]
  lappend counted [format "%s at %.1f to %.1f ps" $pin_name {*}$times]
}
puts $handle ""
puts $handle [join $body "\n"]
close $handle
puts "handoff_sdc: $converted port delays of [file tail $::env(HANDOFF_SDC)] written as numbers,\
  counted from [join $counted {, }]"

# =============================================================================
# Check in a session of its own
# =============================================================================
# Only a checked SDC reaches HANDOFF_OUT
set ::env(HANDOFF_CHECK) $written
set status [catch {
  exec [info nameofexecutable] -no_init -no_splash -threads [sta::thread_count] -exit [info script] \
    >@ stdout 2>@ stderr
}]
if {$status} {
  stop "$written does not stand alone and is not copied to $::env(HANDOFF_OUT)"
}
file mkdir [file dirname $::env(HANDOFF_OUT)]
file copy -force $written $::env(HANDOFF_OUT)
puts "handoff_sdc: wrote $::env(HANDOFF_OUT)"
exit 0
