# Macros, scan, exceptions and power of the block, shared by the releases and the grade

# The run-time copy of the LEF carries antenna gate areas on the inputs, which the kit's lacks
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after the first placement"

# The SRAM Liberty limits these pins to 0.04 ns, the edge of its own tables, which no cell drives
[[timing.macro_pin]]
name = ["u_fab/u_replay_ram/u_macro*/addr0*", "u_fab/u_replay_ram/u_macro*/addr1*", "u_fab/u_replay_ram/u_macro*/wmask0*",
        "u_fab/u_rx_ram/u_macro*/addr0*", "u_fab/u_rx_ram/u_macro*/addr1*", "u_fab/u_rx_ram/u_macro*/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, the edge of its tables"

# Clocks generated on the host controller's outputs and scan_clk's behind both, one for each
# source behind the glitch-free mux; fab_clk's follow the part's or the grade's period
[[timing.clock]]
name = "host_clk_*"
period_ns = 13.33
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "scan_clk_*"
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# The beat count follows AWLEN, as the interface document states, so WLAST is carried but not used
[[allow]]
what = "unread_input"
names = ["axi_wlast"]
reason = "the write beat count follows AWLEN; WLAST is not trusted"

# Power of the sustained workload, in the window that the run prints
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Synthesis keeps every register, but names some entries of the outstanding table by two
# indexes where the RTL reader uses one, so these can't be paired by name
[[retimed]]
registers = ["u_fab.u_tracker.*", "u_fab.u_rx_buffer.*", "u_fab.busy"]
reason = "the outstanding table's entries are named apart from the RTL's flat index; the equivalence checker proves the netlist equal to the RTL (make equiv)"
