# -----------------------------------------------------------------------------
# pin_bar_nets.tcl : nets on pins with a bar on the lowest routing layer
# -----------------------------------------------------------------------------
# Some cell pins carry a bar on the lowest routing layer, among them the D,
# SI and SE pins of the scan flops (about 1 um on M2). A wire can end
# anywhere on such a bar. Where the router of the top's ECO meets a pin
# through a wire of its net that it keeps, with every access point of the
# pin outside its window, it stops with DRT-1231. In run top-eco-6 it did so
# on two SE pins, each found in a run of its own; with the scan enable nets
# routed again it stopped on an SI pin (run top-eco-7). The ECO therefore
# takes the wires off every net on such a pin, clock nets excepted, and
# routes them again with the nets that it changed: they were routed from
# nothing once, in the routed stage. The list takes the form of routing
# markers, 'net:' and the name, one a line.

set source_dir $::env(ECO_SOURCE_DIR)
if {![file exists $source_dir/6_final.odb]} {
  error "pin_bar_nets: $source_dir/6_final.odb not found"
}
read_db $source_dir/6_final.odb
set block [ord::get_db_block]
set layer_name $::env(MIN_ROUTING_LAYER)
if {[[$block getTech] findLayer $layer_name] eq "NULL"} {
  error "pin_bar_nets: no layer $layer_name"
}

# Pins of a master with a shape on the layer, by master and pin name
proc has_bar {mterm layer_name} {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
        return 1
      }
    }
  }
  return 0
}

set bar [dict create]
set nets [dict create]
set pins 0
set clock_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set mterm [$iterm getMTerm]
    set key "[$master getName]/[$mterm getName]"
    if {![dict exists $bar $key]} {
      dict set bar $key [has_bar $mterm $layer_name]
    }
    if {![dict get $bar $key]} continue
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_pins
      continue
    }
    dict set nets [$net getName] 1
    incr pins
  }
}
if {$pins == 0} {
  error "pin_bar_nets: no pin with a bar on $layer_name in $source_dir/6_final.odb"
}

file mkdir $::env(RESULTS_DIR)
set out [open $::env(RESULTS_DIR)/pin_bar_nets.txt w]
foreach name [lsort [dict keys $nets]] {
  puts $out "net:$name"
}
close $out
set masters [llength [lsearch -all [dict values $bar] 1]]
puts "pin_bar_nets: [dict size $nets] nets on $pins pins with a bar on $layer_name ($masters kinds of pin), $clock_pins clock pins left"
