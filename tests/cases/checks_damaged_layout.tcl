# Damage to a loaded layout: the second replay macro moved onto the first and turned,
# and one tap cell's ground pin taken off its net
set block [ord::get_db_block]
set first [$block findInst u_fab/u_replay_ram/u_macro0]
set second [$block findInst u_fab/u_replay_ram/u_macro1]
lassign [$first getLocation] x y
$second setPlacementStatus PLACED
$second setOrient MX
$second setLocation [expr {$x + 100000}] $y
$second setPlacementStatus FIRM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__tapvpwrvgnd_1"} {
    [$inst findITerm VGND] disconnect
    break
  }
}
