# Scan and fault pins, south edge

set scan_inputs [get_ports {scan_in_fab* scan_in_host*}]
set scan_outputs [get_ports {scan_out_fab* scan_out_host*}]

if {$sdc_mode in {shift flow}} {
  # Scan chains shift on scan_clk through each controller's gated branch
  set scan_fab_ref [at_mean_arrival [branch_clock scan_clk scan_clk_fab_clk_gated]]
  set scan_host_ref [at_mean_arrival [branch_clock scan_clk scan_clk_host_clk_gated]]
  set_input_delay {*}$scan_fab_ref -max 16.0 [get_ports {scan_in_fab* scan_en}]
  set_input_delay {*}$scan_fab_ref -min 0.0 [get_ports {scan_in_fab* scan_en}]
  set_output_delay {*}$scan_fab_ref -max 16.0 [get_ports scan_out_fab*]
  set_output_delay {*}$scan_fab_ref -min 0.0 [get_ports scan_out_fab*]
  set_input_delay {*}$scan_host_ref -max 16.0 [get_ports scan_in_host*]
  set_input_delay {*}$scan_host_ref -min 0.0 [get_ports scan_in_host*]
  set_output_delay {*}$scan_host_ref -max 16.0 [get_ports scan_out_host*]
  set_output_delay {*}$scan_host_ref -min 0.0 [get_ports scan_out_host*]

  # In the flow's constraints the scan and functional clocks reach the same registers
  # through the controllers' muxes, which pass only scan_clk while the scan ports are in
  # use (the pulse check shows no functional pulse in shift). The crossing bounds would
  # otherwise tie these ports to the fast clocks. Shift stops the fast clocks at the muxes.
  if {$sdc_mode eq "flow"} {
    set fast_clocks [get_clocks {fab_clk* host_clk*}]
    set_false_path -from $scan_inputs -to $fast_clocks
    set_false_path -from $fast_clocks -to $scan_outputs
  }
} else {
  # The chains hold still outside shift: their inputs are bounded like asynchronous
  # ones and have no hold check, and the port delays only name the clock. With scan_en
  # at 0 the outputs' gates hold them at 0, so no path reaches them.
  set_input_delay 0.0 -clock scan_clk $scan_inputs
  set_output_delay 0.0 -clock scan_clk $scan_outputs
  set_max_delay $max_delay_ns -from $scan_inputs
  set_false_path -hold -from $scan_inputs
}

# The safety manager reads the sticky fault flags asynchronously. We bound them at one
# fabric period, tighter than the 16 ns that the SoC allows; their output delay only
# names the clock of the flag registers.
set_output_delay 0.0 -clock fab_clk [get_ports {fault_shadow fault_link}]
set_max_delay $max_delay_ns -to [get_ports {fault_shadow fault_link}]
set_false_path -hold -to [get_ports {fault_shadow fault_link}]
