# Scan shift

set sdc_mode shift
source constraints/clocks.sdc

# Controllers pass scan_clk, resets bypass their synchronizers, clock gates are open
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free, so both data inputs of every scan flop are timed at scan_clk,
# and so is the scan-enable tree itself (the shift budget of the scan ports)

source constraints/environment.sdc
source /opt/signoff/sdc.tcl
source constraints/fabric.sdc
source constraints/host.sdc
source constraints/test.sdc
source constraints/crossings.sdc

# scan_en also reaches each controller's fast-side synchronizer, which takes it at any
# phase. The tester's 16 ns on top of the tree leave no bound within a fast period that
# means anything there: the pulse check holds each gap of the sequence against the tree's
# latest arrival instead, so the first stage's check is off in this mode as in the others.
set_disable_timing -from CLK -to D [get_cells {u_fab_occ/u_fast_sync/g_bit\[2\].u_first u_host_occ/u_fast_sync/g_bit\[2\].u_first}]
