# Setup slack at ss of the paths into the READY outputs against their output budget, in
# one mode (MODE), on one final database (DB) with its slow extraction (SPEF)

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source scripts/final_views.tcl

set mode $::env(MODE)
set out [open $::env(OUT) w]
read_final_views slow $mode $::env(SPEF)
foreach port {axi_awready axi_wready axi_arready} {
  set paths [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed path ends at $port in $mode"
  }
  set path [lindex $paths 0]
  set start [get_full_name [get_property $path startpoint]]
  puts $out [format "%s %s %.3f %s" $mode $port [get_property $path slack] $start]
}
close $out
