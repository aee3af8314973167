# -----------------------------------------------------------------------------
# post_global_place.tcl : top reset placement, then scan stitching
# -----------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/top/reset_places.tcl
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# =============================================================================
# Scan hops off the node reset copies
# =============================================================================
# A reset copy's next scan flop can lie hundreds of microns away, and repair
# would then buffer its output net as one long line with the node's reset pin
# at the far end. A buffer beside the copy takes the hop off that net.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set node 0} {$node < 8} {incr node} {
  set copy   [$block findInst "u_reset/g_node\\\[$node\\\].node_reset_q\$_DFF_P_"]
  set output [[$copy findITerm QN] getNet]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] ne "SI"} continue
    set buffer [odb::dbInst_create $block $buffer_master "scan_hop_buffer_$node"]
    set hop    [odb::dbNet_create $block "scan_hop_$node"]
    $iterm disconnect
    $iterm connect $hop
    [$buffer findITerm A] connect $output
    [$buffer findITerm Y] connect $hop
    lassign [$copy getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# =============================================================================
# Node reset branch off the synchronizer's output
# =============================================================================
# The synchronizer's output feeds the eight node reset copies, spread along
# the south margin, and the gates of chan_ready and basis_valid beside the
# top's column. Buffered as one net, it runs as one line through the copies,
# and the output gates come last, about 750 ps late. A buffer beside the
# synchronizer takes the copies onto a branch of their own.
set sync_net  [$block findNet sync_rst_n]
set sync_cell [$block findInst u_reset/u_reset_sync/_08_]
if {$sync_net eq "NULL" || $sync_cell eq "NULL"} {
  error "post_global_place: net sync_rst_n or its driver u_reset/u_reset_sync/_08_ not found"
}

set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] node_reset_branch_buffer]
set branch_net    [odb::dbNet_create $block node_reset_branch]
set moved 0
foreach iterm [$sync_net getITerms] {
  if {![string match "u_reset/g_node*node_reset_q*" [[$iterm getInst] getName]]} continue
  $iterm disconnect
  $iterm connect $branch_net
  incr moved
}
if {$moved != 8} {
  error "post_global_place: $moved node reset copies on sync_rst_n, 8 expected"
}
[$branch_buffer findITerm A] connect $sync_net
[$branch_buffer findITerm Y] connect $branch_net
lassign [$sync_cell getLocation] x y
$branch_buffer setLocation [expr {$x - [[$branch_buffer getMaster] getWidth]}] $y
$branch_buffer setPlacementStatus PLACED
puts "post_global_place: 8 node reset copies on their own branch"
estimate_parasitics -placement
