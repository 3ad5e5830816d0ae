# Clock arrivals and slews of one mode at one corner on the final database, for
# scripts/clock_check.py. Each domain's sinks are the flops and SRAM clock pins that its
# controller's branches reach through buffers and inverters; the controller's gate on
# the other source is held closed, as the mode holds it.

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source scripts/final_views.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set source_port [dict create fab $::env(FAB_SOURCE) host $::env(HOST_SOURCE)]
set out [open $::env(OUT) w]

read_final_views $corner $mode $::env(SPEF_DIR)/$corner.spef

set block [ord::get_db_block]

proc is_repeater {inst} {
  return [regexp {__(clk)?(buf|inv|dlygate|dlybuf|bufinv|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Port that drives a net through repeaters, or none
proc driving_port {net} {
  while {$net ne "NULL"} {
    if {[$net getBTermCount] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return ""
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }] 0]
    set net [$input getNet]
  }
  return ""
}

# Clock pins of the controllers' trunks: every pin from a clock port to its controller
set network_pins {}
foreach port {fab_clk host_clk scan_clk} {
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      lappend network_pins [pin_name $iterm]
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
        lappend network_pins [pin_name [[output_net [$iterm getInst]] getFirstOutput]]
        lappend nets [output_net [$iterm getInst]]
      }
    }
  }
}

foreach {domain prefix} $controllers {
  # Gates on the other source stay closed in this mode
  set wanted [dict get $source_port $domain]
  foreach inst [instances_under $block $prefix] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} {
      continue
    }
    set port [driving_port [[$inst findITerm CLK] getNet]]
    if {$port eq ""} {
      error "no clock port drives [$inst getName]"
    }
    if {$port ne $wanted} {
      set_disable_timing [get_cells [$inst getName]]
      puts $out "closed $domain [$inst getName] $port"
    } else {
      puts $out "open $domain [$inst getName] $port"
    }
    lappend network_pins [$inst getName]/CLK [$inst getName]/GCLK
  }

  # Branch nets: outputs of the controller's cells behind its clock gates (the ORs) that
  # leave the controller
  set gate_outputs {}
  foreach inst [instances_under $block $prefix] {
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      lappend gate_outputs [[$inst findITerm GCLK] getNet]
    }
  }
  set branches {}
  foreach inst [instances_under $block $prefix] {
    set net [output_net $inst]
    if {$net eq "NULL" || [string match *dlclkp* [[$inst getMaster] getName]]} {
      continue
    }
    set behind_gate 0
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] in $gate_outputs} {
        set behind_gate 1
      }
    }
    if {!$behind_gate} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match $prefix/* [[$iterm getInst] getName]]} {
        lappend branches $net
        foreach pin [$inst getITerms] {
          if {[$pin getSigType] ni {POWER GROUND} && [$pin getNet] ne "NULL"} {
            lappend network_pins [pin_name $pin]
          }
        }
        break
      }
    }
  }
  if {![llength $branches]} {
    error "$prefix drives no clock branch"
  }

  # Sinks behind the branches
  set nets $branches
  set sinks 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [pin_name $iterm]
      lappend network_pins $name
      if {[string match *__diode_* [$master getName]]} {
        continue
      } elseif {([$master isBlock] && [regexp {^clk[0-9]*$} [[$iterm getMTerm] getName]])
          || ([$master isSequential] && [get_property [get_pins $name] is_register_clock])} {
        set pin [get_pins $name]
        set arrival [get_property $pin arrival_max_rise]
        puts $out "sink $domain [$net getName] $name $arrival"
        incr sinks
      } elseif {[is_repeater $inst]} {
        set next [output_net $inst]
        lappend network_pins [pin_name [$next getFirstOutput]]
        lappend nets $next
      } else {
        puts $out "other $domain $name [$master getName]"
      }
    }
  }
  puts "$domain: [llength $branches] branches, $sinks sinks"
}

foreach name [lsort -unique $network_pins] {
  set pin [get_pins $name]
  puts $out "slew $name [get_property $pin slew_max]"
}
close $out
