# Constraints of one mode for the hand-off, resolved on the final layout

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_SDC)
set final_dir $build_dir/$::env(HANDOFF_FINAL)

set_thread_count $threads
define_corners slow
read_liberty $slow_lib
read_liberty $sram_lib
read_db $final_dir/$top.odb
source $platform_dir/setRC.tcl
read_spef $final_dir/slow.spef

# Port delays count from the mean clock arrival of the port registers. The written file
# names the register that stands at that mean as the reference pin, so it needs none of
# the procedures that found it.
set ::clock_tree_built 1
read_sdc $sdc_dir/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $out.body

set channel [open $out w]
puts $channel "# Constraints of the $mode mode, written from $sdc_dir/$mode.sdc on the final layout."
puts $channel "# Each exception's reason stands beside it in the constraint files."
set body [open $out.body]
puts -nonewline $channel [read $body]
close $body
close $channel
file delete $out.body
puts "Hand-off constraints $mode: [llength [all_clocks]] clocks"
