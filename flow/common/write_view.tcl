# -----------------------------------------------------------------------------
# write_view.tcl : timing view of a hardened level at one corner, and its LEF
# -----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

set source_stage $::env(ABSTRACT_SOURCE)
set view_corner  $::env(CORNERS)
if {[llength $view_corner] != 1} {
  error "write_view: one corner a session, not '$view_corner'"
}

# The routed level is read from its ECO run, the earlier stages from this one
set source_dir $::env(RESULTS_DIR)
if {[info exists ::env(VIEW_SOURCE_DIR)] && $::env(VIEW_SOURCE_DIR) ne ""} {
  set source_dir $::env(VIEW_SOURCE_DIR)
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source_dir/$source_stage.odb

# A port's driving cell would be counted into its arcs (the clock port's into
# every arc), while the level that reads the view times its own drivers.
# set_drive does not take a driving cell off, so the constraints are read
# without their set_driving_cell lines.
set sdc_in [open $source_dir/$source_stage.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set view_sdc $::env(OBJECTS_DIR)/write_view_$view_corner.sdc
set sdc_out [open $view_sdc w]
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_out
puts "write_view: $dropped set_driving_cell lines left out of the constraints"
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

set spef $source_dir/$source_stage.spef
if {[file exists $spef]} {
  read_spef $spef
} elseif {[string match 6_* $source_stage]} {
  error "write_view: no $spef for the routed level"
} else {
  estimate_parasitics -placement
}

if {![string match {[123]_*} $source_stage]} {
  set_propagated_clock [all_clocks]
}

# Arcs of the view, with ideal input drivers and without derates, which the
# level that reads the view applies itself
set_drive 0 [all_inputs]
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
