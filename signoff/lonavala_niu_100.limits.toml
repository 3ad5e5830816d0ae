# Lonavala-NIU 100 MHz fabric grade: sign-off limits, from the implementation requirements with
# fab_clk at 100 MHz; host_clk and scan_clk as in the 83.3 MHz part

kind = "block"
kit = "sky130hd"

# twice the planned size of about 37,000, as synthesis settings alone move the count by half,
# as in the 83.3 MHz part's limits; the sign-off command allows 1.5 times this setting
cells = 74000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 10.0

# all three clocks run in every mode; setup uncertainty 3% of each period, hold 50 ps
[[timing.clock]]
name = "fab_clk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "host_clk"
modes = ["func", "shift", "capture"]
period_ns = 13.33
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "scan_clk"
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# the SoC's route to the neighbouring register keeps its 5.4 ns at the faster clock
[[timing.port]]
name = "link_*"
modes = ["func", "capture"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

[[timing.port]]
name = "axi_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["scan_in_*", "scan_out_*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# 6 mW per SRAM at 83.3 MHz, scaled to the 100 MHz rate
[power]
corner = "ss_100C_1v60"
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 7.2 }

[routing]
top_layer = "met5"
top_supply_layer = "met5"

# a 16-beat write: header to last data flit on link_out_flit
[[goal]]
figure = "bench_write16_cycles"
max = 17

# the same outline as the 83.3 MHz part: die 2,633.175 x 2,025.52 um
[[goal]]
figure = "die_area_um2"
min = 5333000
max = 5334000
