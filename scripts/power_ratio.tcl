# Power of the final layout at the slow corner under one activity file, for
# scripts/power_ratio.py: one line per group of cells, in watts

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

set_thread_count $threads
define_corners slow
read_liberty $slow_lib
read_liberty $sram_lib
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $::env(SPEF)

set window {}
if {$::env(BEGIN_PS) ne ""} {
  lappend window -begin_time $::env(BEGIN_PS) -end_time $::env(END_PS)
}
if {[string match *.saif $::env(ACTIVITY)]} {
  read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
} else {
  read_vcd -scope $::env(SCOPE) {*}$window $::env(ACTIVITY)
}

report_power > $::env(OUT).txt
report_power -format json > $::env(OUT).json
