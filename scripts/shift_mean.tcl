# -----------------------------------------------------------------------------
# shift_mean.tcl : the mean clock arrival of scan shift, with and without the
#                  registers behind clock gates
# -----------------------------------------------------------------------------
# sta -no_init -threads 2 -exit scripts/shift_mean.tcl, one level and corner
# a session, with SHIFT_TOP (svd_node or svd_top), SHIFT_NETLIST, SHIFT_SPEF,
# SHIFT_SDC, SHIFT_CORNER (ss or ff), SHIFT_EXTRA_LIBS (the node's view at a
# top) and FLOW_HOME.
#
# The shift SDC holds scan_en at 1, and OpenSTA then disables the rising arc
# of every clock gate whose SE is held at 1, so the registers behind such a
# gate receive no clock edge. This report gives the mean late arrival of the
# core clock's rising edge at the register clock pins as the mode leaves
# them, then once more with those SE pins left unknown, so that every gate
# passes the edge, and the difference: the shift of the port budgets'
# reference. It is a measurement without a limit; it fails only where an
# input does not read or no register receives the clock.

proc stop {message} {
  puts "FAIL $message"
  puts "shift_mean: FAILED"
  exit 1
}

foreach name {SHIFT_TOP SHIFT_NETLIST SHIFT_SPEF SHIFT_SDC SHIFT_CORNER FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "environment variable $name is unset"
  }
}
foreach name {SHIFT_NETLIST SHIFT_SPEF SHIFT_SDC} {
  if {![file isfile $::env($name)]} {
    stop "$name names $::env($name), which does not exist"
  }
}
set extra_libs {}
if {[info exists ::env(SHIFT_EXTRA_LIBS)]} {
  set extra_libs $::env(SHIFT_EXTRA_LIBS)
}
set corner $::env(SHIFT_CORNER)

set platform $::env(FLOW_HOME)/platforms/asap7
switch $corner {
  ss      { set list_name WC_NLDM_LIB_FILES }
  ff      { set list_name BC_NLDM_LIB_FILES }
  default { stop "SHIFT_CORNER is $corner, not ss or ff" }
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
sta::redirect_string_begin
set read_error [catch {
  foreach lib [concat $library_list $extra_libs] {
    read_liberty $lib
  }
  read_verilog $::env(SHIFT_NETLIST)
  link_design -no_black_boxes $::env(SHIFT_TOP)
  read_spef $::env(SHIFT_SPEF)
} message]
sta::redirect_string_end
if {$read_error} {
  stop "inputs do not read: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SHIFT_SDC)} message]} {
  stop "$::env(SHIFT_SDC) does not read: $message"
}
set_propagated_clock [all_clocks]

# Mean late arrival of the rising edge of clk over the register clock pins
# that it reaches
proc register_mean {} {
  set values {}
  set dropped 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) >= 1e6} {
      incr dropped
      continue
    }
    lappend values $arrival
  }
  if {![llength $values]} {
    stop "no register receives a rising edge of clk"
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength $values] $dropped]
}

set sdc_mean [mean_clock_arrival clk]
lassign [register_mean] held_mean held_count held_dropped

set gates {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
  set enable [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    lappend gates $enable
  }
}
if {[llength $gates]} {
  sta::redirect_string_begin
  set_logic_dc $gates
  sta::redirect_string_end
}
set opened_sdc_mean [mean_clock_arrival clk]
lassign [register_mean] open_mean open_count open_dropped

puts [format "shift_mean: %s %s, %d clock gates with SE held at 1" $::env(SHIFT_TOP) $corner [llength $gates]]
puts [format "shift_mean: gates as the mode holds them: %d registers clocked, %d without an edge, mean %.1f ps (as the SDC takes it, %.1f ps)" \
  $held_count $held_dropped $held_mean $sdc_mean]
puts [format "shift_mean: gates passing the edge:     %d registers clocked, %d without an edge, mean %.1f ps (as the SDC takes it, %.1f ps)" \
  $open_count $open_dropped $open_mean $opened_sdc_mean]
puts [format "shift_mean: shift of the mean when every gate passes the edge: %+.1f ps (as the SDC takes it), %+.1f ps (registers)" \
  [expr {$opened_sdc_mean - $sdc_mean}] [expr {$open_mean - $held_mean}]]
exit 0
