# Abstract and timing view of the final layout at one corner

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

set corner $::env(HANDOFF_CORNER)
set final_dir $build_dir/$::env(HANDOFF_FINAL)
set handoff_dir $::env(HANDOFF_DIR)
set out_dir $handoff_dir/work/$corner
file mkdir $out_dir

# Cell library and wires of each corner. The typical corner has no extraction of the
# ECO's own, so its wires are extracted here with the nominal rules.
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_views [dict create \
  ss_100C_1v60 [list $slow_lib $final_dir/slow.spef] \
  tt_025C_1v80 [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib ""] \
  ff_n40C_1v95 [list $fast_lib $final_dir/fast.spef]]
lassign [dict get $corner_views $corner] cell_lib spef

set_thread_count $threads
define_corners $corner
read_liberty $cell_lib
read_liberty $sram_lib
read_db $final_dir/$top.odb
source $platform_dir/setRC.tcl

if {$spef eq ""} {
  extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.nom.calibre
  set spef $out_dir/$corner.spef
  write_spef $spef
}
read_spef $spef

# Functional constraints without the input driving cell, which the timing model would
# otherwise add to every arc from an input
set model_sdc $out_dir/func_model.sdc
set source_channel [open $handoff_dir/func.sdc]
set model_channel [open $model_sdc w]
foreach line [split [read $source_channel] \n] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $model_channel $line
  }
}
close $source_channel
close $model_channel

set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
puts [format "Hand-off %s: setup WNS %.3f, hold WNS %.3f" $corner [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name ${top}_$corner -corner $corner $out_dir/${top}_$corner.lib
write_abstract_lef -bloat_occupied_layers $out_dir/$top.lef
