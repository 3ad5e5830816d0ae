# Release 1.4: the timer floor and the new ID on release 1.3's spare cells, by rewiring alone

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/eco_common.tcl
read_stage_corners spares_eco

set block [ord::get_db_block]
set report_dir $build_dir/metal_eco
file mkdir $report_dir

foreach {corner name} {slow slow fast fast} {
  read_spef -corner $corner $build_dir/spares_eco/$name.spef
}
report_corners "Release 1.3"

# Every cell with its master and place, fill included, which the ECO may not change
proc cell_record {} {
  global block
  set record [dict create]
  foreach inst [$block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $record
}
set start_cells [cell_record]

proc iterm_of {path} {
  global block
  set split [string last / $path]
  set name [string range $path 0 [expr {$split - 1}]]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  set iterm [$inst findITerm [string range $path [expr {$split + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $path"
  }
  return $iterm
}

# Connection list
set connections {}
set handle [open eco/timer_floor_spares.txt]
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
    continue
  }
  if {[llength $line] != 3} {
    error "line not read: $line"
  }
  lappend connections {*}$line
}
close $handle

global_route -start_incremental

# Rewiring: a pin moves only from the net that the list expects, and a spare output that was
# open gets a net of its own
set touched [dict create]
set spares_used [dict create]
set new_nets {}
foreach {pin from to} $connections {
  set load [iterm_of $pin]
  set old_net [$load getNet]
  if {![$load isInputSignal] || $old_net eq "NULL" || $old_net ne [[iterm_of $from] getNet]} {
    error "$pin is not an input on the net of $from"
  }
  set driver [iterm_of $to]
  if {![$driver isOutputSignal]} {
    error "$to drives nothing"
  }
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {/ _} $to]]
    $driver connect $net
    lappend new_nets $net
  }
  $load disconnect
  $load connect $net
  touch $old_net
  touch $net
  foreach end [list $pin $to] {
    set cell [[[iterm_of $end] getInst] getName]
    if {[string match spare_* $cell] && ![string match *_tie $cell]} {
      dict set spares_used $cell [[[[iterm_of $end] getInst] getMaster] getName]
    }
  }
}
foreach net $new_nets {
  if {[llength [driven_loads $net]] == 0} {
    error "[$net getName] drives nothing"
  }
}
puts "Rewired: [expr {[llength $connections] / 3}] pins, [dict size $spares_used] spare cells, [llength $new_nets] new nets"
write_verilog $report_dir/rewired.v

# Pins and places of the spare cells used
set spare_report [open $report_dir/spares_used.txt w]
foreach name [lsort [dict keys $spares_used]] {
  set inst [$block findInst $name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "open" : [$net getName]}]
  }
  lassign [place_of $inst] x y
  puts $spare_report [format "%s %s %.2f %.2f %s" $name [dict get $spares_used $name] $x $y $pins]
}
close $spare_report

# Changed nets and the tie nets that lost a pin, with neighbours as the router needs
set rerouted [dict create]
set changed_nets [dict keys $touched]
route_touched "Metal ECO"

# The router cures antenna violations by changing layers, and any left fail the run
set antenna_violations [check_antennas -report_file $report_dir/antennas.txt]
if {$antenna_violations > 0} {
  error "$antenna_violations antenna violations left, see $report_dir/antennas.txt"
}

# Cells, places and fill as in release 1.3
set changed_cells {}
set final_cells [cell_record]
foreach name [lsort -unique [concat [dict keys $start_cells] [dict keys $final_cells]]] {
  if {![dict exists $start_cells $name] || ![dict exists $final_cells $name]
      || [dict get $start_cells $name] ne [dict get $final_cells $name]} {
    lappend changed_cells $name
  }
}
if {[llength $changed_cells]} {
  error "[llength $changed_cells] cells added, removed, moved or resized: [lrange $changed_cells 0 19]"
}
check_placement

write_stage metal_eco
write_verilog $build_dir/metal_eco/$top.v
extract_corners $report_dir
report_corners "Final"
puts "Metal ECO: [dict size $rerouted] nets routed again, [llength $changed_nets] of them changed"

# Routed length of each changed net
set lengths [open $report_dir/changed_nets.txt w]
foreach name [lsort $changed_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : [um [$wire getLength]]}]
  puts $lengths [format "%s %.1f %d" $name $length [llength [driven_loads $net]]]
}
close $lengths

report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.txt
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/hold.txt
