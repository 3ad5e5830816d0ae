# At-speed capture, one domain pulsed at its functional period

set sdc_mode capture
source constraints/clocks.sdc

# Controllers pass two fast pulses, resets bypass their synchronizers, clock gates are open
set_case_analysis 1 [get_ports scan_mode]
# Scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/fabric.sdc
source constraints/host.sdc
source constraints/test.sdc
source constraints/crossings.sdc
