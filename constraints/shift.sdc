# Scan shift

set sdc_mode shift
source constraints/clocks.sdc

# Controllers pass scan_clk, resets bypass their synchronizers, clock gates are open
set_case_analysis 1 [get_ports scan_mode]
# Scan flops take the chain's data
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/fabric.sdc
source constraints/host.sdc
source constraints/test.sdc
source constraints/crossings.sdc
