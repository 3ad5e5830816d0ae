# Release 1.1: the READY outputs from flops, as a functional ECO on release 1.0's final
# database. The cones come from the patched RTL's netlist (scripts/eco_cones.py).

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/eco_common.tcl
read_stage_corners eco

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/ready_eco
file mkdir $report_dir
source $report_dir/cones.tcl

foreach {corner name} {slow slow fast fast} {
  read_spef -corner $corner $build_dir/eco/$name.spef
}
report_corners "Release 1.0"

# Nets whose pins change are routed again; cells that the ECO adds or removes are listed
set touched [dict create]
set added {}
set removed {}

global_route -start_incremental

# Window beside the AXI pins. Its centre follows the cones' leaves, held between the
# READY pins, and it grows from the core's west edge until its fill covers the new
# cells three times over: at twice, the router left shorts between the new cells' pins.
set leaf_ys {}
foreach leaf $eco_leaves {
  lassign $leaf - kind name
  if {$kind eq "register"} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      lappend leaf_ys [lindex [place_of $inst] 1]
    }
  }
}
set pin_ys {}
foreach item $eco_ports {
  set box [[$block findBTerm [lindex $item 0]] getBBox]
  lappend pin_ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centre_y [expr {[tcl::mathop::+ {*}$leaf_ys] / [llength $leaf_ys]}]
set centre_y [expr {max([tcl::mathfunc::min {*}$pin_ys], min([tcl::mathfunc::max {*}$pin_ys], $centre_y))}]

set new_area 0.0
foreach item [concat $eco_registers $eco_cells] {
  set master [$db findMaster [lindex $item 1]]
  set new_area [expr {$new_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set core [$block getCoreArea]
set fill_masters $fill_cells
set x0 [um [$core xMin]]
set size 40.0
while {1} {
  set y0 [expr {$centre_y - $size / 2}]
  set y1 [expr {$centre_y + $size / 2}]
  set x1 [expr {$x0 + $size}]
  set fill [fill_in $x0 $y0 $x1 $y1]
  set fill_area 0.0
  foreach inst $fill {
    set master [$inst getMaster]
    set fill_area [expr {$fill_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {$fill_area >= 3 * $new_area} {
    break
  }
  set size [expr {$size + 10.0}]
  if {$size > 400} {
    error "no window up to 400 um holds three times the new cells' area ($new_area um2)"
  }
}
puts [format "Window %.1f %.1f %.1f %.1f um: %d fill cells, %.0f um2 free for %.0f um2 of new cells" \
  $x0 $y0 $x1 $y1 [llength $fill] $fill_area $new_area]
set window [list $x0 $y0 $x1 $y1]
set window_fill [llength $fill]
foreach inst $fill {
  odb::dbInst_destroy $inst
}

# New registers, as scan flops, and the ports that they take over from release 1.0's ANDs
set registers {}
foreach item $eco_registers {
  lassign $item name master pins
  set inst [odb::dbInst_create $block [$db findMaster [scan_twin $master]] $name]
  lappend added $inst
  lappend registers $inst
}

set dead_seeds {}
foreach item $eco_ports {
  lassign $item port_name register_name old_driver old_net
  lassign [port_driver [$block findBTerm $port_name]] driver net
  if {[[$driver getInst] getName] ne $old_driver || [$net getName] ne $old_net} {
    error "$port_name: the database has [[$driver getInst] getName] on [$net getName], the netlist $old_driver on $old_net"
  }
  $driver disconnect
  [[$block findInst $register_name] findITerm Q] connect $net
  lappend dead_seeds [[$driver getInst] getName]
  touch $net
  puts "$port_name: [$net getName] taken from [[$driver getInst] getName] by $register_name"
}

# Leaves of the cones: register outputs, and input ports after their input buffers
set net_of [dict create]
foreach leaf $eco_leaves {
  lassign $leaf net_name kind name pin
  switch $kind {
    register {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no register $name in the database"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [driven_loads $net]
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[is_buffer $buffer]} {
          set net [[$buffer getFirstOutput] getNet]
        }
      }
    }
    default {
      error "leaf $net_name of kind $kind"
    }
  }
  if {$net eq "NULL"} {
    error "leaf $name/$pin is on no net"
  }
  dict set net_of $net_name $net
  touch $net
}

# Gates of the cones, and their own nets
foreach item $eco_cells {
  lassign $item name master source pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $inst
  foreach pin $pins {
    lassign $pin pin_name net_name
    if {![dict exists $net_of $net_name]} {
      dict set net_of $net_name [odb::dbNet_create $block $net_name]
    }
    set net [dict get $net_of $net_name]
    [$inst findITerm $pin_name] connect $net
    touch $net
  }
}

# Data and reset inputs of the new registers. The reset comes from the nearest
# register on the same reset.
foreach item $eco_registers inst $registers {
  lassign $item name master pins
  foreach pin $pins {
    lassign $pin pin_name how partners
    switch $how {
      net {
        [$inst findITerm $pin_name] connect [dict get $net_of $partners]
        touch [dict get $net_of $partners]
      }
      like {
        set ::partner_pin $pin_name
        set ::partner_names $partners
      }
    }
  }
}

# Registers that the change leaves without loads leave their scan chains
foreach name $eco_removed {
  set inst [$block findInst $name]
  set scan_in [[$inst findITerm SCD] getNet]
  set out [[$inst findITerm Q] getNet]
  lassign [chain_next $out] link
  if {$link eq ""} {
    error "$name feeds no scan chain"
  }
  $link disconnect
  $link connect $scan_in
  foreach iterm [driven_loads $out] {
    lappend dead_seeds [[$iterm getInst] getName]
  }
  touch $scan_in
  touch $out
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
    if {[$iterm getSigType] ni {POWER GROUND}} {
      set fanin [$iterm getNet]
      if {$fanin ne "NULL" && [$iterm isInputSignal]} {
        set driver [$fanin getFirstOutput]
        if {$driver ne "NULL"} {
          lappend dead_seeds [[$driver getInst] getName]
        }
      }
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}

# Gates left without loads go, and then the gates that fed only them
set queue $dead_seeds
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [is_register $inst]} {
    continue
  }
  set outputs 0
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [driven_loads $net]] > 0 || [$net getBTermCount] > 0)} {
        set used 1
      }
    }
  }
  if {$outputs == 0 || $used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    touch $net
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend queue [[$driver getInst] getName]
      }
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts "Removed [llength $removed] cells: [lsort $removed]"

# Places: each new cell starts at the mean of its placed neighbours, held inside the
# window, and the legalizer moves only new cells, into the window's free sites
lassign $window x0 y0 x1 y1
set margin 2.0
foreach round {1 2 3} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && ($round > 1 || $neighbour ni $added)} {
          lassign [place_of $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
    } else {
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    }
    set x [expr {max($x0 + $margin, min($x1 - $margin - 5.0, $x))}]
    set y [expr {max($y0 + $margin, min($y1 - $margin - $row_height, $y))}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
  }
}

# Places of the start cells, which none may leave
set places [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $added} {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
}
# A site each side of every new cell keeps room for its pins' wires
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    error "$name moved in legalization"
  }
}
foreach inst $added {
  lassign [place_of $inst] x y
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    error "[$inst getName] was placed at $x $y, outside the window"
  }
  touch [[$inst getFirstOutput] getNet]
}

# Clock: the nearest leaf of the always-on host tree, found from the controller's
# branch net through the tree's buffers and inverters
set leaf_nets {}
set queue [list [$block findNet host_clk_on]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set sinks 0
  foreach iterm [driven_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {__(clk)?(buf|inv|dly)} [[$inst getMaster] getName]]} {
      lappend queue [[$inst getFirstOutput] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [is_register $inst]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaf_nets $net
  }
}
foreach inst $registers {
  lassign [place_of $inst] x y
  set best ""
  foreach net $leaf_nets {
    set driver [[$net getFirstOutput] getInst]
    set d [distance $driver $x $y]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  [$inst findITerm CLK] connect $best
  touch $best
  puts [format "%s: clock from %s, %.0f um away" [$inst getName] [$best getName] $best_distance]
}

# Reset from the nearest register on the same reset
foreach inst $registers {
  lassign [place_of $inst] x y
  set best ""
  foreach name $partner_names {
    set partner [$block findInst $name]
    set d [distance $partner $x $y]
    if {$best eq "" || $d < $best_distance} {
      set best $partner
      set best_distance $d
    }
  }
  set net [[$best findITerm $partner_pin] getNet]
  [$inst findITerm $partner_pin] connect $net
  touch $net
}

# Scan: the host chains, traced from their inputs; each new register goes into its own
# chain after the flop that lengthens the chain least, and takes that flop's scan_en
set chains {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in_host* [$bterm getName]]} {
    lappend chains [list [$bterm getName] [chain_of $bterm]]
  }
}
set used {}
foreach inst $registers {
  lassign [place_of $inst] x y
  set best ""
  foreach chain $chains {
    lassign $chain port order
    if {$port in $used} {
      continue
    }
    foreach flop $order {
      set d [distance $flop $x $y]
      if {$best eq "" || $d < $best_distance} {
        set best [list $port $flop]
        set best_distance $d
      }
    }
  }
  lassign $best port flop
  lappend used $port
  set load [lindex [chain_next [[$flop findITerm Q] getNet]] 0]
  $load disconnect
  $load connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect [[$flop findITerm Q] getNet]
  [$inst findITerm SCE] connect [[$flop findITerm SCE] getNet]
  foreach pin {Q SCE} {
    touch [[$flop findITerm $pin] getNet]
  }
  touch [[$inst findITerm Q] getNet]
  puts [format "%s: chain %s after %s, %.0f um away" [$inst getName] $port [$flop getName] $best_distance]
}

set channel [open $report_dir/chains.txt w]
foreach bterm [lsort [lmap bterm [$block getBTerms] {expr {[string match scan_in_* [$bterm getName]] ? [$bterm getName] : [continue]}}]] {
  set length [llength [chain_of [$block findBTerm $bterm]]]
  puts $channel "$bterm $length"
  puts "Chain $bterm: $length flops"
}
close $channel

finish_eco ready_eco
foreach item $eco_ports {
  report_checks -path_delay max -to [get_ports [lindex $item 0]] -format end >> $report_dir/ready_ports.txt
}
