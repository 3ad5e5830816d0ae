# Release 1.1: the READY ECO on release 1.0's final database (flow/ready_eco.tcl), with the
# patched copy of the RTL and bench that make ready-src writes
include = ["signoff/lonavala_niu.limits.toml", "signoff/block.toml", "signoff/crossings.toml"]
name = "lonavala_niu_eco"
design = "$build/ready_eco/src/design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/ready_eco/synth/lonavala_niu.v"
def = "$build/ready_eco/lonavala_niu.def"
gds = "$build/ready_eco/gds/lonavala_niu.gds"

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

# Root gate checks, on the patched copy
[[extra_bench]]
top = "tb_lonavala_niu_gating"
files = ["model/niu_ref_pkg.sv", "model/niu_ref_fabric.sv", "model/niu_ref_axi_master.sv",
         "$build/ready_eco/src/tb/tb_lonavala_niu_gating.sv"]
plusargs = ["+test=idle", "+test=resets", "+test=capture"]

# Release 1.0's final layout is the start. The ECO adds the READY flops, their cones and the
# repair buffers of the cones' leaf nets (eco_*, and the repair's own names), and removes the
# gates and the two W credit flags that the change leaves without loads. Fill is taken out of
# the window beside the AXI pins, where the new cells go, and from under each repair buffer,
# and put back after routing.
[frozen]
start = "$build/eco/lonavala_niu.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["eco_*", "FILLER_*"]
reason = "eco_* are the new cells; FILLER_* is the fill taken out of the window beside the AXI pins and from under the repair buffers, and put back after routing"

# No start cell moves
[[goal]]
figure = "cells_moved"
max = 0
