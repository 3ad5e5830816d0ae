# The 100 MHz fabric grade of release 1.2: the fabric period, its setup uncertainty (3% of
# the period) and the longest bound of any set_max_delay (crossings, asynchronous inputs,
# fault outputs, scan_mode and the idle ports' bounds), which no bound may exceed. The
# grade's mode constraints source this file first, and the make rules of the grade hash
# it into every stage and generate the grade's design description from it. host_clk,
# scan_clk and the port budgets are the 83.3 MHz part's: the link keeps 5.4 ns in and out.

set fab_period_ns 10.0
set fab_setup_uncertainty_ns 0.30
set max_delay_ns 10.0

# Layout: the drop-in keeps release 1.2's pins, and the clock and reset pins face the clock
# controllers, so the controllers go where release 1.2's final layout, beside the grade's
# build folder, has them
if {[info exists build_dir]} {
  set controller_reference [file dirname $build_dir]/window_eco/lonavala_niu.def
}

# ECO: the sign-off antenna check reads a met4 side-area ratio of 470.8 (limit 400) at this
# SRAM address pin of the grade's routed layout, which the router's own check passes, as it
# counts the driver's diffusion; the ECO stage puts a diode beside the pin
set antenna_diode_pins {u_fab/u_rx_ram/u_macro2/addr1[1]}
