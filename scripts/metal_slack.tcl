# Worst slack into the D pin of each register in REGISTERS, setup at ss or hold at ff (CORNER),
# in one mode (MODE), on one final database (DB) with that corner's extraction (SPEF), and
# the routed length of each net in NETS

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source scripts/final_views.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set check [dict get {slow setup fast hold} $corner]
set out [open $::env(OUT) w]
read_final_views $corner $mode $::env(SPEF)
set block [ord::get_db_block]

# Registers by the name before synthesis's suffix, brackets unescaped
set by_name [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set split [string first \$ $name]
  if {$split > 0} {
    dict lappend by_name [string range $name 0 [expr {$split - 1}]] $inst
  }
}

foreach name $::env(REGISTERS) {
  if {![dict exists $by_name $name] || [llength [dict get $by_name $name]] != 1} {
    error "no single register named $name"
  }
  set inst [lindex [dict get $by_name $name] 0]
  set pin [get_pins [$inst getName]/D]
  set paths [find_timing_paths -to $pin -path_delay [dict get {setup max hold min} $check] \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no timed path ends at $name in $mode"
  }
  set path [lindex $paths 0]
  puts $out [format "%s %s %s %.3f %s" $mode $check $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]]]
}

foreach name [expr {[info exists ::env(NETS)] ? $::env(NETS) : {}}] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $out "length $name absent"
  } elseif {[$net getWire] eq "NULL"} {
    puts $out "length $name unrouted"
  } else {
    puts $out [format "length %s %.1f" $name [um [[$net getWire] getLength]]]
  }
}
close $out
