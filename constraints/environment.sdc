# Drivers, loads, derates and pin limits of every mode

# Ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own delays get twice the derate
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# The SRAM view limits address and mask slew to 0.04 ns, the edge of its tables, which
# no cell can drive. The layout reads a copy of the view without that limit, and every
# pin, those of the SRAMs included, is held to this one instead.
set_max_transition 1.0 [current_design]
