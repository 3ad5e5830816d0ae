# Checks of a placed checkpoint in one mode: constraints, macros and supplies. Any
# failure ends the session with an error.

source flow/settings.tcl
source flow/common.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set failures {}

set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$sdc_dir/$mode.sdc"}]
read_stage $stage $sdc
set block [ord::get_db_block]

# A test case may damage the loaded design, to see the checks fail
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# Every endpoint and port constrained
with_output_to_variable setup_report {check_setup -verbose}
puts $setup_report
foreach line [split $setup_report "\n"] {
  if {[regexp {unconstrained|missing set_(input|output)_delay|no clock} $line]} {
    lappend failures "$mode: $line"
  }
}

# Macros inside the core, on the manufacturing grid, fixed, in their orientation and
# clear of each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# Every supply pin on its net, and each net's grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? $power_net : $ground_net}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid of $net: $message"
  }
}

# Legal placement
if {[catch {check_placement} message]} {
  lappend failures "placement: $message"
}

if {[llength $failures]} {
  foreach failure [lsort -unique $failures] {
    puts "FAIL $failure"
  }
  error "[llength [lsort -unique $failures]] checks failed on $stage in mode $mode"
}
puts "Checks of $stage in mode $mode passed"
