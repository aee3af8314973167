# -----------------------------------------------------------------------------
# reset_paths.tcl : false paths of the flow from rst_n through the preset arcs
# -----------------------------------------------------------------------------
# With the preset and clear arcs enabled (flow.sdc), rst_n reaches through the
# reset synchronizer's output into the data pins of core_rst_n, the node reset
# copies and the registers behind the two output gates, and into the enable of
# the basis FIFO's output clock gate. Each register takes the asserted reset
# in whatever cycle it arrives. The registers behind the output clock gate hold
# no state that the reset defines, and basis_valid stays low until the head is
# loaded again, so the cycle in which their gate sees the reset does not
# matter. These paths are false, and repair must not buffer the long reset
# wires to the nodes for them.
#
# flow.sdc sources this file, and so does the floorplan's hook after the scan
# swap, which recreates the flops and with them drops every exception that
# names their pins.

set reset_port   [get_ports rst_n]
set reset_data   [all_registers -data_pins]
set reset_enable [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICGx*"] \
                      -filter "direction == input && lib_pin_name == ENA"]
if {[llength $reset_data] == 0 || [llength $reset_enable] == 0} {
  error "reset_paths: found [llength $reset_data] register data pins and [llength $reset_enable] clock gate enables"
}
set_false_path -from $reset_port -to $reset_data
set_false_path -from $reset_port -to $reset_enable
puts "reset_paths: false paths from rst_n to [llength $reset_data] register data pins and [llength $reset_enable] clock gate enables"
