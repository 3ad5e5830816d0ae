# Setup slack at ss of the paths into the eligibility registers (REGISTERS), and of the
# worst path of the design, in one mode (MODE), on one final database (DB) with its slow
# extraction (SPEF)

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source scripts/final_views.tcl

set mode $::env(MODE)
set out [open $::env(OUT) w]
read_final_views slow $mode $::env(SPEF)
set block [ord::get_db_block]

foreach name $::env(REGISTERS) {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "$name\$*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] registers named $name"
  }
  set pin [get_pins [[lindex $found 0] getName]/D]
  set paths [find_timing_paths -to $pin -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no timed path ends at $name in $mode"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  puts $out [format "%s %s %.3f %s" $mode [file tail $name] [get_property $path slack] $start]
}

# The worst setup path, wherever it ends
set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts $out [format "%s worst %.3f %s %s" $mode [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
close $out
