rtl/niu_pkg.sv
rtl/niu_packetizer.sv
rtl/niu_txn_tracker.sv
tests/unit/tx_expect_pkg.sv
tests/unit/tx_tracker_tb.sv
