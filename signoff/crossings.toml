# Clock-domain crossings and asynchronous inputs, by scheme

# Resets
[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the fabric synchronizer and the two in the fabric clock controller"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the host synchronizer and the two in the host clock controller"

[[crossing]]
scheme = "other"
from = ["fab_rst_n", "host_rst_n"]
modes = ["capture", "shift"]
reason = "scan_mode bypasses the reset synchronizers to the pins, and the tester holds both resets steady through each pattern"

# Root gate enables
# These registers sit behind their controller's mux, which the search takes as live. The scan
# side of the mux is held cleared while scan_mode or scan_en is low, so in func and capture both
# ends run on the same fast clock and the paths are timed as ordinary paths of that clock.
[[crossing]]
scheme = "other"
from = ["u_ar_fifo.rd_code", "u_ar_fifo.wr_seen", "u_aw_fifo.rd_code", "u_aw_fifo.wr_seen",
        "u_bridge.fab_req", "u_bridge.fab_ack", "u_bridge.fab_ready", "u_bridge.u_fab_sync.g_bit[*].u_second",
        "u_fab.busy", "u_fab.u_rx_check.dec_active", "u_fab.u_rx_check.in_flit", "u_fab_wake.holding"]
to = ["u_fab_occ.u_fast_gated_gate.g_plain.u_gate.GATE"]
modes = ["func", "capture"]
reason = "fabric wake terms into the fabric root gate latch, which runs on fab_clk like they do while the scan side of the mux is held cleared"

[[crossing]]
scheme = "other"
from = ["u_b_fifo.rd_code", "u_b_fifo.wr_seen", "u_r_fifo.rd_code", "u_r_fifo.wr_seen",
        "u_bridge.host_req", "u_bridge.host_ack", "u_bridge.host_ready", "u_bridge.u_host_sync.g_bit[*].u_second",
        "u_host.u_slave.*valid*", "u_host.u_slave.write_state", "u_host.u_tracker.r_busy",
        "u_host.u_tracker.rd_valid", "u_host.u_tracker.wr_valid", "u_host_wake.holding"]
to = ["u_host_occ.u_fast_gated_gate.g_plain.u_gate.GATE"]
modes = ["func", "capture"]
reason = "host wake terms into the host root gate latch, which runs on host_clk like they do while the scan side of the mux is held cleared"

# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from = ["u_*_fifo.wr_gray", "u_*_fifo.rd_gray"]
reason = "Gray-coded pointers whose wrap also changes one bit, each taken into a two-stage synchronizer on the other side's always-on clock"

# Flush handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.host_req", "u_bridge.host_ack", "u_bridge.fab_req", "u_bridge.fab_ack"]
reason = "request and acknowledge of the flush handshake, each a level held until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.host_epoch", "u_bridge.fab_epoch"]
reason = "each epoch copy changes only while the receiving side is not ready, and that side samples it until its ready rises"

# Clock controllers
[[crossing]]
scheme = "synchroniser"
from = ["scan_domain"]
reason = "test pin into each controller's fast-side synchronizer, changed by the tester only between patterns"

[[crossing]]
scheme = "synchroniser"
from = ["u_*_occ.scan_sel", "u_*_occ.fast_open"]
reason = "glitch-free mux handshake, in which each side opens its gate only after it has seen the other gate closed"

# FIFO storage
[[crossing]]
scheme = "qualified"
from = ["u_*_fifo.storage"]
reason = "entries written in the source domain and read by the destination only once its synchronized copy of the write pointer has passed them"

# Shift
# In shift every register but the controllers' runs on scan_clk and takes its chain's data
# while scan_en is 1, so nothing that these paths carry is captured. Capture mode times
# them on the fast clocks.
[[crossing]]
scheme = "other"
from = ["axi_araddr", "axi_arburst", "axi_arid", "axi_arlen", "axi_arprot", "axi_arsize", "axi_arvalid",
        "axi_awaddr", "axi_awburst", "axi_awid", "axi_awlen", "axi_awprot", "axi_awsize", "axi_awvalid",
        "axi_wdata", "axi_wstrb", "axi_wvalid", "axi_bready", "axi_rready", "link_in_flit"]
modes = ["shift"]
reason = "the host and the fabric hold these inputs idle through test, and the registers behind them shift their chains' data"

[[crossing]]
scheme = "other"
from = ["u_b_fifo.rd_code", "u_b_fifo.wr_seen", "u_r_fifo.rd_code", "u_r_fifo.wr_seen", "u_bridge.u_host_sync.g_bit[*].u_second",
        "u_bridge.host_req", "u_bridge.host_ack", "u_bridge.host_ready", "u_host.u_slave.*valid*", "u_host.u_slave.valid_seen",
        "u_host.u_slave.write_state", "u_host.u_tracker.r_busy", "u_host.u_tracker.rd_valid", "u_host.u_tracker.wr_valid",
        "u_host_wake.holding",
        "u_ar_fifo.rd_code", "u_ar_fifo.wr_seen", "u_aw_fifo.rd_code", "u_aw_fifo.wr_seen", "u_bridge.u_fab_sync.g_bit[*].u_second",
        "u_bridge.fab_req", "u_bridge.fab_ack", "u_bridge.fab_ready", "u_fab.busy", "u_fab.u_rx_check.dec_active", "u_fab.u_rx_check.in_flit",
        "u_fab_wake.holding"]
to = ["u_host_occ.u_fast_gated_gate.g_plain.u_gate.GATE", "u_fab_occ.u_fast_gated_gate.g_plain.u_gate.GATE"]
modes = ["shift"]
reason = "wake terms into each root gate latch, whose gate the controller keeps closed while scan_en is 1, so the latch's output is not used in shift"
