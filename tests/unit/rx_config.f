rtl/niu_pkg.sv
rtl/niu_config.sv
tests/unit/rx_config_tb.sv
