# Timing of the final layout in one mode at one corner, on its extracted wires

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set stage $::env(STAGE)
set_thread_count $threads
define_corners $corner
read_liberty [expr {$corner eq "slow" ? $slow_lib : $fast_lib}]
read_liberty $sram_lib
read_db $build_dir/$stage/$top.odb
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $build_dir/$stage/$corner.spef

set report $build_dir/$stage/timing_${mode}_$corner.txt
set channel [open $report w]
puts $channel [format "mode %s corner %s setup_wns %.3f setup_tns %.2f hold_wns %.3f hold_tns %.2f slew %d cap %d" \
  $mode $corner [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $channel
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -digits 3 >> $report
report_checks -path_delay min -digits 3 >> $report
puts [exec head -1 $report]
