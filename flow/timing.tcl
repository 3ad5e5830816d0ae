# Timing of one mode on a placed checkpoint, at the slow corner with ideal clocks

source flow/settings.tcl
source flow/common.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
read_stage $stage $sdc_dir/$mode.sdc
estimate_parasitics -placement

set report $build_dir/$stage/timing_$mode.txt
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set channel [open $report w]
puts $channel [format "mode %s corner ss_100C_1v60 setup_wns %.3f setup_tns %.3f hold_wns %.3f hold_tns %.3f" \
  $mode [expr {min($setup_wns, 0.0)}] $setup_tns [expr {min($hold_wns, 0.0)}] $hold_tns]
puts $channel [format "worst setup slack %.3f, worst hold slack %.3f" $setup_wns $hold_wns]
close $channel
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -digits 3 >> $report
report_checks -path_delay min -digits 3 >> $report
puts [exec head -2 $report]
