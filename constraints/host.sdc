# AXI4 slave, west edge, on host_clk

set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_ready [get_ports {axi_awready axi_wready axi_arready}]
set axi_responses [get_ports {axi_b* axi_r*} -filter "direction == output"]

if {$sdc_mode ne "shift"} {
  # Input slices and their READY registers, always-on branch
  set axi_on_ref [at_mean_arrival [branch_clock host_clk host_clk_on]]
  set_input_delay {*}$axi_on_ref -max 4.7 $axi_inputs
  set_input_delay {*}$axi_on_ref -min 0.0 $axi_inputs
  set_output_delay {*}$axi_on_ref -max 4.7 $axi_ready
  set_output_delay {*}$axi_on_ref -min 0.0 $axi_ready

  # Response slices, gated branch
  set axi_gated_ref [at_mean_arrival [branch_clock host_clk host_clk_gated]]
  set_output_delay {*}$axi_gated_ref -max 4.7 $axi_responses
  set_output_delay {*}$axi_gated_ref -min 0.0 $axi_responses
} else {
  # The bus is idle while the chains shift: its ports are bounded like asynchronous
  # ones and have no hold check, and their delays only name the clock
  set axi_outputs [concat $axi_ready $axi_responses]
  set_input_delay 0.0 -clock host_clk $axi_inputs
  set_output_delay 0.0 -clock host_clk $axi_outputs
  set_max_delay $max_delay_ns -from $axi_inputs
  set_max_delay $max_delay_ns -to $axi_outputs
  set_false_path -hold -from $axi_inputs
  set_false_path -hold -to $axi_outputs
}
