# Scan: flops swapped for scan flops, a first global placement, then chains stitched
# by location within each clock domain and scan_en buffered as a tree

source flow/settings.tcl
source flow/common.tcl
read_stage pdn

set block [ord::get_db_block]
set db [ord::get_db]

proc unscanned {name} {
  global scan_unscanned
  foreach pattern $scan_unscanned {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Swap each flop for its scan twin (dfxtp to sdfxtp and so on), keeping its name,
# place, connections and region
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> kind]} {
    continue
  }
  set name [$inst getName]
  if {[unscanned $name]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$twin eq "NULL"} {
    error "no scan flop for [$master getName] ($name)"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# First global placement, only to find where the flops lie
global_placement -density $place_density

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
    set domain($inst) [clock_domain [[$inst findITerm CLK] getNet]]
  }
}

# A flop whose output goes only to the data input of another flop of its domain, as in
# a synchronizer, is followed by that flop in its chain, so that no chain ends on a
# synchronizer's first stage and no stage feeds anything else.
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    continue
  }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] eq "D" && [info exists domain($next)] && $domain($next) eq $domain($inst)
      && $next ne $inst} {
    set follower($inst) $next
    set led($next) 1
  }
}

# Segments of flops that stay together, with the place of their first flop
foreach name [dict keys $scan_chains] {
  set segments($name) {}
}
proc add_segment {first} {
  upvar #0 follower follower placed placed domain domain segments segments
  set segment {}
  set at $first
  while {![info exists placed($at)]} {
    set placed($at) 1
    lappend segment $at
    if {![info exists follower($at)]} {
      break
    }
    set at $follower($at)
  }
  lappend segments($domain($first)) [list {*}[place_of $first] $segment]
}
foreach inst $flops {
  if {![info exists led($inst)]} {
    add_segment $inst
  }
}
# Flops that only feed each other in a ring have no first one: start anywhere
foreach inst $flops {
  if {![info exists placed($inst)]} {
    add_segment $inst
  }
}

# Cells that drive nothing once a port has left them (the tie of a scan output and its
# port buffers) go, and so do the cells that only fed them
proc remove_dead_drivers {net} {
  if {[$net getBTermCount] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} {
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

# Chains of one domain: the flops cut into strips by x with equal counts, each strip
# walked north along its west half and back south along its east half, in rows that
# alternate direction, so that both ends lie near the south edge
proc snake {items rising} {
  global scan_row_height
  set rows {}
  foreach item $items {
    dict lappend rows [expr {int(floor([lindex $item 1] / $scan_row_height))}] $item
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {!$rising} {
    set keys [lreverse $keys]
  }
  set east 1
  foreach key $keys {
    set row [lsort -real -index 0 [dict get $rows $key]]
    lappend order {*}[expr {$east ? $row : [lreverse $row]}]
    set east [expr {!$east}]
  }
  return $order
}

proc chain_order {items} {
  set items [lsort -real -index 0 $items]
  set half [expr {[llength $items] / 2}]
  return [concat [snake [lrange $items 0 $half-1] 1] [snake [lrange $items $half end] 0]]
}

proc segment_flops {items} {
  set flops {}
  foreach item $items {
    lappend flops {*}[lindex $item 2]
  }
  return $flops
}

set scan_out_gate_master [$db findMaster $scan_out_gate]
set scan_enable_net [[$block findBTerm scan_en] getNet]

file mkdir $build_dir/scan
set report [open $build_dir/scan/chains.txt w]
foreach {name count} $scan_chains {
  set items [lsort -real -index 0 $segments($name)]
  set total [llength [segment_flops $items]]
  set per_chain [expr {int(ceil(double($total) / $count))}]
  set needed [expr {int(ceil(double($total) / $scan_chain_target))}]
  if {$per_chain > $scan_chain_limit} {
    error "$name: $total flops in $count chains exceed the limit of $scan_chain_limit a chain"
  } elseif {$per_chain > $scan_chain_target} {
    puts "Warning: $name: $total flops in $count chains of $per_chain exceed the planned $scan_chain_target; $needed chains would keep to it"
  }
  set chains {}
  set chain {}
  set filled 0
  foreach item $items {
    lappend chain $item
    incr filled [llength [lindex $item 2]]
    if {$filled >= $per_chain * ([llength $chains] + 1) && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  lassign [dict get $scan_ports $name] in_name out_name

  # Chains and port pairs both run west to east
  set pairs {}
  for {set index 0} {$index < $count} {incr index} {
    set in_port [$block findBTerm "$in_name\[$index\]"]
    set out_port [$block findBTerm "$out_name\[$index\]"]
    lappend pairs [list [[$in_port getBBox] xMin] $in_port $out_port]
  }
  set pairs [lsort -integer -index 0 $pairs]
  set index 0
  foreach chain $chains {
    set order [segment_flops [chain_order $chain]]
    lassign [lindex $pairs $index] - in_port out_port
    set net [$in_port getNet]
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
      }
    }

    # The output port leaves its tie and takes the last flop through a gate that holds
    # it at 0 unless scan_en shifts. Chains end on data flops, some fed by the SRAMs, so
    # an ungated output would carry unknown values and toggle with traffic. scan_mode
    # would serve as well but is static, so the flow's constraints would need an
    # exception for its path to the scan outputs. The names carry no brackets, which
    # the extraction would read as a bus index.
    set tied [$out_port getNet]
    $out_port disconnect
    set gate [odb::dbInst_create $block $scan_out_gate_master ${out_name}_gate_$index]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable_net
    set out_net [odb::dbNet_create $block ${out_name}_gated_$index]
    [$gate findITerm X] connect $out_net
    $out_port connect $out_net
    lassign [place_of [lindex $order end]] x y
    $gate setLocation [dbu $x] [dbu $y]
    $gate setPlacementStatus PLACED
    remove_dead_drivers $tied
    puts $report "$name $index [$in_port getName] [$out_port getName] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
    incr index
  }
}
close $report

foreach inst $flops {
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    error "[$inst getName] is in no chain"
  }
}
puts "Stitched [llength $flops] scan flops"

# scan_en: the enables cut into groups of at most scan_enable_fanout by halving the
# wider side, a buffer at each group's centre, and so on up to the port
proc halves {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [halves [lrange $items 0 $half-1] $limit] [halves [lrange $items $half end] $limit]]
}

set buffer_master [$db findMaster $scan_enable_buffer]
set items [lmap inst $flops {list {*}[place_of $inst] [$inst findITerm SCE]}]
set level 0
while {[llength $items] > $scan_enable_fanout} {
  set next {}
  set index 0
  foreach group [halves $items $scan_enable_fanout] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$index]
    set net [odb::dbNet_create $block scan_en_${level}_$index]
    [$buffer findITerm X] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "scan_en level $level: $index buffers"
  set items $next
  incr level
}
set enable_net [[$block findBTerm scan_en] getNet]
foreach item $items {
  [lindex $item 2] connect $enable_net
}

global_connect
write_stage scan
