# Clocks of every mode

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# The fabric period, its setup uncertainty and the longest bound of any set_max_delay. A
# grade's settings file sets them before its mode constraints source these; otherwise they
# are the 83.3 MHz part's.
foreach {setting value} {fab_period_ns 12.0 fab_setup_uncertainty_ns 0.36 max_delay_ns 12.0} {
  if {![info exists $setting]} {
    set $setting $value
  }
}

create_clock -name fab_clk -period $fab_period_ns [get_ports fab_clk]
create_clock -name host_clk -period 13.33 [get_ports host_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Each controller drives two branches (always-on and gated) from one OR each, whose
# output nets keep the top-level names below.
set clock_branches {
  fab_clk  fab  {fab_clk_on fab_clk_gated}
  host_clk host {host_clk_on host_clk_gated}
}

# Functional and scan clocks by domain, as the crossing bounds use them
set fab_clocks {fab_clk}
set host_clocks {host_clk}
set scan_clocks {scan_clk}

# Behind the controllers' muxes, once the tree is built. Before it the tree builder
# would stop on two clocks at one pin, so the mux outputs carry the port clocks then.
if {$::clock_tree_built} {
  foreach {master domain nets} $clock_branches {
    set fast_names {}
    set scan_names {}
    foreach net $nets {
      set mux_out [get_pins -of_objects [get_nets $net] -filter "direction == output"]
      if {$sdc_mode ne "shift"} {
        create_generated_clock -name $net -source [get_ports $master] -master_clock $master \
          -combinational -add $mux_out
        lappend fast_names $net
      }
      create_generated_clock -name scan_clk_$net -source [get_ports scan_clk] -master_clock scan_clk \
        -combinational -add $mux_out
      lappend scan_names scan_clk_$net
    }
    lappend ${domain}_clocks {*}$fast_names
    lappend scan_clocks {*}$scan_names
    # Each controller passes either its fast clock or scan_clk to both branches, never both
    if {[llength $fast_names]} {
      set_clock_groups -physically_exclusive -group $fast_names -group $scan_names
    }
  }
}

# In shift each controller holds both fast gates closed while scan_en is 1 (the pulse
# check counts no fast pulse there), so only scan_clk passes its muxes. The fast clocks
# still run the controllers' own flops.
if {$sdc_mode eq "shift"} {
  foreach {master domain nets} $clock_branches {
    set_sense -type clock -stop_propagation -clocks [get_clocks $master] \
      [get_pins [list u_${domain}_occ/u_on_or/A u_${domain}_occ/u_gated_or/A]]
  }
}

# Setup uncertainty 3% of each period
set_clock_uncertainty -setup $fab_setup_uncertainty_ns [get_clocks $fab_clocks]
set_clock_uncertainty -setup 0.40 [get_clocks $host_clocks]
set_clock_uncertainty -setup 1.2 [get_clocks $scan_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Clock at the registers of each interface: the port clock before the tree, its
# branch behind the controller after it.
proc branch_clock {master branch} {
  if {!$::clock_tree_built} {
    return $master
  }
  return $branch
}
