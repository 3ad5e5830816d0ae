# Fabric link, east edge, on fab_clk

set link_inputs [get_ports link_in_flit*]
set link_outputs [get_ports link_out_flit*]

if {$sdc_mode ne "shift"} {
  # Link input register, always-on branch
  set link_in_ref [at_mean_arrival [branch_clock fab_clk fab_clk_on]]
  set_input_delay {*}$link_in_ref -max 5.4 $link_inputs
  set_input_delay {*}$link_in_ref -min 0.0 $link_inputs

  # Link output register, gated branch
  set link_out_ref [at_mean_arrival [branch_clock fab_clk fab_clk_gated]]
  set_output_delay {*}$link_out_ref -max 5.4 $link_outputs
  set_output_delay {*}$link_out_ref -min 0.0 $link_outputs
} else {
  # The link is idle while the chains shift: its ports are bounded like asynchronous
  # ones and have no hold check, and their delays only name the clock
  set_input_delay 0.0 -clock fab_clk $link_inputs
  set_output_delay 0.0 -clock fab_clk $link_outputs
  set_max_delay $max_delay_ns -from $link_inputs
  set_max_delay $max_delay_ns -to $link_outputs
  set_false_path -hold -from $link_inputs
  set_false_path -hold -to $link_outputs
}
