# Views, checkpoints and queries that the stages use

proc read_views {from_lef} {
  global tech_lef cell_lef sram_lef slow_lib sram_lib platform_dir threads
  set_thread_count $threads
  if {$from_lef} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
  }
  read_liberty $slow_lib
  read_liberty $sram_lib
}

proc read_stage {stage {sdc ""}} {
  global build_dir flow_sdc platform_dir dont_use routing_layers clock_routing_layers top
  if {$sdc eq ""} {
    set sdc $flow_sdc
  }
  read_views 0
  read_db $build_dir/$stage/$top.odb
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
}

proc write_stage {stage} {
  global build_dir top
  file mkdir $build_dir/$stage
  write_db $build_dir/$stage/$top.odb
  write_def $build_dir/$stage/$top.def
}

# Microns of a database length, and back
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc instances_under {block prefix} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $prefix/* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}

# Clock domain of a clock net: traced back through gates and buffers to the
# controller that drives it
proc clock_domain {net} {
  global controllers domain_of_net
  set seen {}
  set start [$net getName]
  while {$net ne "NULL"} {
    if {[info exists domain_of_net($net)]} {
      set found $domain_of_net($net)
      break
    }
    lappend seen $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set found ""
    foreach {domain prefix} $controllers {
      if {[string match $prefix/* [$inst getName]]} {
        set found $domain
      }
    }
    if {$found ne ""} {
      break
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {![info exists found] || $found eq ""} {
    error "no clock controller drives $start"
  }
  foreach item $seen {
    set domain_of_net($item) $found
  }
  return $found
}
