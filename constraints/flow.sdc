# Placement and repair: every mode at once, with scan_mode and scan_en free

set sdc_mode flow
source constraints/clocks.sdc
source constraints/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/fabric.sdc
source constraints/host.sdc
source constraints/test.sdc
source constraints/crossings.sdc

# scan_mode is static in every mode, so it is bounded like the other asynchronous inputs
set_input_delay 0.0 -clock scan_clk [get_ports scan_mode]
set_max_delay $max_delay_ns -from [get_ports scan_mode]
set_false_path -hold -from [get_ports scan_mode]

# scan_en moves only while the controllers pass scan_clk, and falls several fast cycles
# before the first capture pulse, so only the scan clocks time it.
set_false_path -from [get_ports scan_en] -to [get_clocks "$fab_clocks $host_clocks"]
