# Clocks and case analysis alone, so that no port and no endpoint behind one is timed
set sdc_mode func
source constraints/clocks.sdc

# Test logic is held off
set_case_analysis 0 [get_ports scan_mode]
# Scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]
