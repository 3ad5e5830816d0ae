# Asynchronous crossings and inputs, in every mode

# fab_clk and host_clk are asynchronous. Gray pointers and handshakes must cross within
# one fabric period, whatever the trees' latencies, and have no hold relation.
set_max_delay $max_delay_ns -ignore_clock_latency -from [get_clocks $fab_clocks] -to [get_clocks $host_clocks]
set_max_delay $max_delay_ns -ignore_clock_latency -from [get_clocks $host_clocks] -to [get_clocks $fab_clocks]
set_false_path -hold -from [get_clocks $fab_clocks] -to [get_clocks $host_clocks]
set_false_path -hold -from [get_clocks $host_clocks] -to [get_clocks $fab_clocks]

# scan_clk is asynchronous to both functional clocks. The controllers' synchronizers
# cross between them, and before the tree so do the paths behind each mux.
set_max_delay $max_delay_ns -ignore_clock_latency -from [get_clocks $scan_clocks] -to [get_clocks $fab_clocks]
set_max_delay $max_delay_ns -ignore_clock_latency -from [get_clocks $fab_clocks] -to [get_clocks $scan_clocks]
set_max_delay $max_delay_ns -ignore_clock_latency -from [get_clocks $scan_clocks] -to [get_clocks $host_clocks]
set_max_delay $max_delay_ns -ignore_clock_latency -from [get_clocks $host_clocks] -to [get_clocks $scan_clocks]
set_false_path -hold -from [get_clocks $scan_clocks] -to [get_clocks $fab_clocks]
set_false_path -hold -from [get_clocks $fab_clocks] -to [get_clocks $scan_clocks]
set_false_path -hold -from [get_clocks $scan_clocks] -to [get_clocks $host_clocks]
set_false_path -hold -from [get_clocks $host_clocks] -to [get_clocks $scan_clocks]

# Resets are asserted asynchronously and released through each domain's synchronizer,
# and scan_domain changes only between patterns. All three are bounded like crossings.
# Their input delays only name the clock of the registers that they reach first.
set_input_delay 0.0 -clock fab_clk [get_ports fab_rst_n]
set_input_delay 0.0 -clock host_clk [get_ports host_rst_n]
set_input_delay 0.0 -clock scan_clk [get_ports scan_domain]
set async_inputs [get_ports {fab_rst_n host_rst_n scan_domain}]
set_max_delay $max_delay_ns -from $async_inputs
set_false_path -hold -from $async_inputs
