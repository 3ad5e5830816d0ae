# Slow and fast corners for the stages from the clock tree on

set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules [dict create \
  slow $rc_rules_dir/rules.openrcx.sky130A.max.calibre \
  fast $rc_rules_dir/rules.openrcx.sky130A.min.calibre]
set diode_cell sky130_fd_sc_hd__diode_2
# Clock trees below met5, which is left to the trunks: sharing it, the router took
# whole trunks down to met1 to met3
set tree_routing_layers met3-met4
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# The SRAMs have a typical view only, which stands in at both corners
proc read_corner_views {} {
  global slow_lib fast_lib sram_lib threads
  set_thread_count $threads
  define_corners slow fast
  read_liberty -corner slow $slow_lib
  read_liberty -corner slow $sram_lib
  read_liberty -corner fast $fast_lib
  read_liberty -corner fast $sram_lib
}

proc read_stage_corners {stage {sdc ""}} {
  global build_dir flow_sdc platform_dir dont_use routing_layers tree_routing_layers top
  if {$sdc eq ""} {
    set sdc $flow_sdc
  }
  read_corner_views
  read_db $build_dir/$stage/$top.odb
  set ::clock_tree_built [expr {$stage ni {floorplan pdn scan place}}]
  read_sdc $sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
  set_routing_layers -signal $routing_layers -clock $tree_routing_layers
}

# Routed wires extracted once for each corner, with that corner's rules, and read back
proc extract_corners {spef_dir} {
  global rc_rules
  file mkdir $spef_dir
  foreach corner {slow fast} {
    extract_parasitics -ext_model_file [dict get $rc_rules $corner]
    write_spef $spef_dir/$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
}

# Worst setup and hold slack, and their totals, of each corner
proc report_corners {title} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup WNS %.3f TNS %.2f, hold WNS %.3f TNS %.2f" $title $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}
