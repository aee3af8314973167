# -----------------------------------------------------------------------------
# placed_timing.tcl : setup and hold of a placed level at SS
# -----------------------------------------------------------------------------
# openroad -exit -no_init scripts/placed_timing.tcl, with TIMING_ODB,
# TIMING_SDC and, for the top, TIMING_EXTRA_LIBS (the node's slow view).

foreach name {TIMING_ODB TIMING_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL $name is unset or names no file"
    exit 1
  }
}
read_db $::env(TIMING_ODB)

# Slow corner libraries
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
if {[info exists ::env(TIMING_EXTRA_LIBS)]} {
  foreach lib $::env(TIMING_EXTRA_LIBS) {
    read_liberty $lib
  }
}

read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Report
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout} -digits 1
