rtl/niu_pkg.sv
rtl/niu_rx_buffer.sv
rtl/niu_sram_512x96.sv
model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v
tests/unit/rx_link_pkg.sv
tests/unit/rx_sram_model.sv
tests/unit/rx_buffer_tb.sv
