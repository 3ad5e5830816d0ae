# Functional mode

set sdc_mode func
source constraints/clocks.sdc

# Test logic is held off
set_case_analysis 0 [get_ports scan_mode]
# Scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/fabric.sdc
source constraints/host.sdc
source constraints/test.sdc
source constraints/crossings.sdc
