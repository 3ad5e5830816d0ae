# Power of the final layout at the slow corner under one activity file, for
# scripts/power_ratio.py: one line per group of cells, in watts

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source scripts/final_views.tcl

read_final_views slow func $::env(SPEF)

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
