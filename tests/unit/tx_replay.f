rtl/niu_pkg.sv
rtl/niu_replay.sv
rtl/niu_sram_512x96.sv
model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v
tests/unit/tx_expect_pkg.sv
tests/unit/tx_replay_tb.sv
