# Routing: global routes, antennas, repair on the global routes, detailed routes, fill

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl

# The SRAM view must give every input pin a gate area, or the antenna checks see no
# gate behind the nets into the macros and pass them unrepaired.
set lef_text [read [open $sram_lef]]
set missing {}
foreach {- pin body} [regexp -all -inline {PIN (\S+)(.*?)END \1} $lef_text] {
  if {[regexp {DIRECTION INPUT} $body] && ![regexp {ANTENNAGATEAREA} $body]} {
    lappend missing $pin
  }
}
if {[llength $missing]} {
  error "$sram_lef gives no ANTENNAGATEAREA on [llength $missing] input pins: [lrange $missing 0 9]"
}

read_stage_corners cts
set block [ord::get_db_block]
set report_dir $build_dir/route
file mkdir $report_dir

set trunk_nets {}
foreach inst [$block getInsts] {
  if {[string match *_trunk_driver [$inst getName]]} {
    lappend trunk_nets [[[$inst getFirstOutput] getNet] getName]
  }
}
if {[info exists ::env(CLOCK_HOOKS)]} {
  source $::env(CLOCK_HOOKS)
  trunk_layers $trunk_nets
}

# Global routes. Lower layers keep more room for the pins of the dense rows. met5 is
# counted at half its tracks: a gcell row that a strap crosses keeps one track on
# paper that the detailed router cannot use, and the trunks then left met5.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-met4 0.10
set_global_routing_layer_adjustment met5 0.50
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[catch {global_route -guide_file $report_dir/route.guide \
    -congestion_report_file $report_dir/congestion.rpt} message]} {
  error "global routing overflows ($message), see $report_dir/congestion.rpt"
}

if {[llength [info commands trunk_check]]} {
  foreach line [trunk_check $trunk_nets] {
    error "global routes take a trunk off its layers: $line"
  }
}

# Antennas, with a margin, since later repair and detailed routing lengthen some nets
repair_antennas $diode_cell -ratio_margin 30
check_placement
check_antennas -report_file $report_dir/antennas_global.txt

# Repair on the global routes at both corners
estimate_parasitics -global_routing
report_corners "Global routes"
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_corners "Repaired on global routes"

# Detailed routes
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# A trunk that detailed routing took off its layers still works, only slower, so it is
# written down rather than stopping the stage. Routing it again alone did not help.
if {[llength [info commands trunk_check]]} {
  set channel [open $report_dir/trunks.txt w]
  foreach line [trunk_check $trunk_nets] {
    puts "WARNING clock trunk $line"
    puts $channel $line
  }
  close $channel
}

# Fill, and supplies of the new cells
filler_placement $fill_cells
check_placement
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}

# Database, DEF and netlist before extraction, which drops the router's patches
write_stage route
write_verilog $build_dir/route/$top.v
check_antennas -report_file $report_dir/antennas.txt

extract_corners $report_dir
report_corners "Routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.txt
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/hold.txt
