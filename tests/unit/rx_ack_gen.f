rtl/niu_pkg.sv
rtl/niu_ack_gen.sv
tests/unit/rx_link_pkg.sv
tests/unit/rx_ack_gen_tb.sv
