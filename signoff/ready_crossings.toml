# Crossings of the READY flops of release 1.1 on, shared by releases 1.1 and 1.2 and the grade

# Outputs in shift, from the registers that drive them
[[crossing]]
scheme = "other"
from = ["u_fab.u_replay.link_out_flit", "u_fab.u_config.fault", "u_host.u_slave.aw_ready_out", "u_host.u_slave.w_ready_out",
        "u_host.u_slave.ar_ready_out", "u_host.u_slave.r_main_valid", "u_host.u_slave.r_main", "u_host.u_slave.b_main_valid",
        "u_host.u_slave.b_main"]
to = ["link_out_flit", "fault_link", "fault_shadow", "axi_awready", "axi_wready", "axi_bid", "axi_bresp", "axi_bvalid",
      "axi_arready", "axi_rid", "axi_rdata", "axi_rresp", "axi_rlast", "axi_rvalid"]
modes = ["shift"]
reason = "these outputs follow the scan data in shift, and the host, the fabric and the safety manager ignore them through test"

# The AW and AR READY flops' copy of the host root gate's enable, for the table-full flags. These controller registers sit in
# front of the mux, which the search takes as another clock. The scan side of the mux is held
# cleared while scan_mode or scan_en is low, so in func and capture both ends run on the same
# host_clk edges and the paths are timed as ordinary paths of that clock.
[[crossing]]
scheme = "other"
from = ["u_host_occ.fast_sel", "u_host_occ.u_fast_sync.g_bit[*].u_second", "u_host_occ.window"]
to = ["u_host.u_slave.aw_ready_out", "u_host.u_slave.ar_ready_out"]
modes = ["func", "capture"]
reason = "controller registers into the READY flops, which the always-on branch clocks on the same host_clk edges while the scan side of the mux is held cleared"

[[crossing]]
scheme = "other"
from = ["u_host_occ.fast_sel", "u_host_occ.u_fast_sync.g_bit[*].u_second", "u_host_occ.window"]
to = ["u_host.u_slave.aw_ready_out", "u_host.u_slave.ar_ready_out"]
modes = ["shift"]
reason = "in shift the READY flops take their chains' data while scan_en is 1, so nothing that these paths carry is captured"
