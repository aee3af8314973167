# -----------------------------------------------------------------------------
# check_placed.tcl : legal placement and connected supplies
# -----------------------------------------------------------------------------
# openroad -exit -no_init scripts/check_placed.tcl, with CHECK_ODB set.

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL CHECK_ODB is unset or names no file"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

# Placement legality, macros included
if {[catch {check_placement -verbose} message]} {
  puts "FAIL check_placement: $message"
  incr failures
}

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro [$inst getName] lies outside the core"
    incr failures
  }
  if {![$inst isFixed]} {
    puts "FAIL macro [$inst getName] is not fixed"
    incr failures
  }
}

# Supply pins
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$open_supplies < 10} {
        puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  puts "FAIL $open_supplies supply pins are unconnected"
  incr failures
}

if {$failures} {
  puts "check_placed: FAILED with $failures findings"
  exit 1
}
puts "check_placed: passed, [llength [$block getInsts]] instances"
exit 0
