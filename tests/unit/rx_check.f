rtl/niu_pkg.sv
rtl/niu_rx_check.sv
rtl/niu_rx_buffer.sv
rtl/niu_ack_gen.sv
rtl/niu_wake.sv
tests/unit/rx_link_pkg.sv
tests/unit/rx_sram_model.sv
tests/unit/rx_check_tb.sv
