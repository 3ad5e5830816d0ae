include = ["signoff/lonavala_niu.limits.toml", "signoff/block.toml", "signoff/modes.toml", "signoff/crossings.toml"]
design = "design.json"
patience = 3

# Another build folder: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/lonavala_niu.v"
def = "$build/eco/lonavala_niu.def"
gds = "$build/gds/lonavala_niu.gds"

# Outputs in shift, from the registers that drive them
[[crossing]]
scheme = "other"
from = ["u_fab.u_replay.link_out_flit", "u_fab.u_config.fault", "u_host.u_slave.w_owed_more", "u_host.u_slave.w_owed_one",
        "u_host.u_slave.w_ready_q", "u_host.u_slave.w_taken", "u_host.u_slave.r_main_valid", "u_host.u_slave.r_main",
        "u_host.u_slave.b_main_valid", "u_host.u_slave.b_main", "u_host.u_slave.aw_ready_q", "u_host.u_slave.ar_ready_q",
        "u_host.u_tracker.wr_valid", "u_host.u_tracker.rd_valid", "u_bridge.host_ready"]
to = ["link_out_flit", "fault_link", "fault_shadow", "axi_awready", "axi_wready", "axi_bid", "axi_bresp", "axi_bvalid",
      "axi_arready", "axi_rid", "axi_rdata", "axi_rresp", "axi_rlast", "axi_rvalid"]
modes = ["shift"]
reason = "these outputs follow the scan data in shift, and the host, the fabric and the safety manager ignore them through test"

# Root gate checks. A probe bound to the controllers' clock gate cells counts their edges, so this bench
# reaches inside the design and runs on the RTL only.
[[extra_bench]]
top = "tb_lonavala_niu_gating"
files = ["model/niu_ref_pkg.sv", "model/niu_ref_fabric.sv", "model/niu_ref_axi_master.sv", "tb/tb_lonavala_niu_gating.sv"]
plusargs = ["+test=idle", "+test=resets", "+test=capture", "+test=reset_phases"]
