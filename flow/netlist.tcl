# Netlist of a checkpoint, the placed one unless STAGE names another, for the
# equivalence check: no supply pins, and no taps, which hold no logic

source flow/settings.tcl
source flow/common.tcl

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_views 0
read_db $build_dir/$stage/$top.odb

write_verilog -remove_cells [list $tap_cell] $build_dir/$stage/$top.v
