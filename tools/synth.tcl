# Synthesis of the block: gatesyn tools/synth.tcl DESIGN_JSON OUT_DIR SRAM_LIB THREADS [SDC]
# SDC is the placement constraints, constraints/flow.sdc unless a grade gives its own

lassign $argv design_json out_dir sram_lib threads sdc
if {$sdc eq ""} {
  set sdc constraints/flow.sdc
}

# RTL of the design description
set text [read [open $design_json]]
regexp {"top"\s*:\s*"([^"]+)"} $text -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> files
regexp {"inc"\s*:\s*\[([^\]]*)\]} $text -> includes
set files [regexp -all -inline {[^",\s]+} $files]
set includes [regexp -all -inline {[^",\s]+} $includes]

set_thread_count $threads

# Slow corner first, as it sets the units; the SRAM view last
set platform $env(FLOW_HOME)/platforms/sky130hd
read_liberty $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $sram_lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
flow_source $platform/setRC.tcl

# Probe, power-domain and enable flops stay out. An enable flop would become a scan flop
# with an enable (sedfxtp), which costs twice the setup of a plain one.
set_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

# Registers pair by name with the RTL, constant and equal ones included, and store the
# RTL's value, so the equivalence and RTL checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Units stay as modules, so the layout finds them by name and places the shadow apart,
# while logic is still optimised across their borders. The clock controllers keep their
# exact borders, so that the mux outputs keep their top-level net names.
set_flatten_separator /
set_keep_hierarchy -all -across
set_keep_hierarchy niu_occ

set rtl_options [list -top $top]
foreach dir $includes {
  lappend rtl_options -include $dir
}
read_rtl {*}$rtl_options {*}$files

# A grade's constraints source the part's from constraints/
read_sdc -read_dir constraints -read_dir /opt/signoff $sdc

# The controllers' branch nets keep their names, by which the constraints find the
# mux outputs once the tree is built
set_dont_touch [get_nets {fab_clk_on fab_clk_gated host_clk_on host_clk_gated}]

# Clock gates stay, even where synthesis could prove one always open
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*dlclkp_*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort high -stages $out_dir/stages

file mkdir $out_dir
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/$top.v

# Logic cells of the first synthesis: buffers, ties and macros aside
set logic 0
set buffers 0
set ties 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[get_property $cell is_macro]} {
    continue
  } elseif {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match *__conb_* $master]} {
    incr ties
  } else {
    incr logic
  }
}
set count [open $out_dir/synth_count.txt w]
puts $count "logic_cells $logic"
puts $count "buffers $buffers"
puts $count "ties $ties"
close $count
puts "logic cells $logic, buffers $buffers, ties $ties"
