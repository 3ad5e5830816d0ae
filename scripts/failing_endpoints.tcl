# Every setup endpoint with negative slack at ss in one mode (MODE), on one final database
# (DB) with its slow extraction (SPEF), under the constraints of SDC_DIR: one line each with
# the mode, the slack, the start and end points and their clocks, worst first
# (scripts/endpoint_classes.py counts them by class). The last line gives the count and the
# worst slack, so that a file cut short can be told from one with nothing failing.

source scripts/slow_session.tcl

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return "-"
  }
  return [get_name $clock]
}

set out [open $::env(OUT) w]
set count 0
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 \
  -sort_by_slack]
foreach path $paths {
  puts $out [format "%s %.3f %s %s %s %s" $mode [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]]]
  incr count
}
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts $out [format "end %s %d failing endpoints, worst %.3f" $mode $count [get_property $worst slack]]
close $out
puts "Failing endpoints $mode: $count"
