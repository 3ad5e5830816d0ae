rtl/niu_pkg.sv
rtl/niu_packetizer.sv
tests/unit/tx_expect_pkg.sv
tests/unit/tx_packetizer_tb.sv
