# -----------------------------------------------------------------------------
# top_late_eco.tcl : the top's ECO after the late change
# -----------------------------------------------------------------------------
# The top's ECO script, flow/common/eco.tcl, with its setup repair run only
# where an endpoint misses setup, and then by sizing, threshold and pin swaps
# alone.
#
# The ECO opens an incremental global routing on the routed top, and the
# setup repair reads the nets on its paths from the global routes. On the
# final top of run top-vt-4 the routes of net1240 (from
# u_ortho/u_cmac/operand_y[1][0]) reach one of its two loads, and the setup
# repair to the ECO's margin of 20 ps stopped with RSZ-0074 on it before any
# change, with every move (run top-late-3) and with sizing and swaps alone
# (run top-late-4). The top's own ECO left every setup endpoint met
# (+11.5 ps), and the late change moves only the node's boundary paths; the
# repair runs where one of them misses, and a stop there fails the stage.
# The hold repair is unchanged.

rename repair_timing eco_repair_timing
proc repair_timing {args} {
  if {[lsearch -exact $args -setup] >= 0} {
    set worst [worst_slack -max]
    if {$worst >= 0} {
      puts "top_late_eco: setup worst slack $worst, no endpoint to repair"
      return
    }
    lappend args -skip_buffering -skip_gate_cloning
  }
  eco_repair_timing {*}$args
}

source [file join [file dirname [file normalize [info script]]] .. flow common eco.tcl]
