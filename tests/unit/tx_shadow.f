rtl/niu_pkg.sv
rtl/niu_packetizer.sv
rtl/niu_shadow_check.sv
tests/unit/tx_shadow_tb.sv
