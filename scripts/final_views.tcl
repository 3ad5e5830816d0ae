# Final database with one corner's views, one mode's constraints and extracted wires

proc read_final_views {corner mode spef} {
  global slow_lib fast_lib sram_lib threads platform_dir sdc_dir
  set_thread_count $threads
  define_corners $corner
  read_liberty [expr {$corner eq "slow" ? $slow_lib : $fast_lib}]
  read_liberty $sram_lib
  read_db $::env(DB)
  set ::clock_tree_built 1
  read_sdc $sdc_dir/$mode.sdc
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  read_spef $spef
}
