# Release 1.1: the READY ECO on release 1.0's final database (flow/ready_eco.tcl), with the
# patched copy of the RTL and bench that make ready-src writes
include = ["signoff/lonavala_niu.limits.toml", "signoff/block.toml", "signoff/modes.toml", "signoff/crossings.toml",
           "signoff/ready_crossings.toml"]
name = "lonavala_niu_eco"
design = "$build/ready_eco/src/design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/ready_eco/synth/lonavala_niu.v"
def = "$build/ready_eco/lonavala_niu.def"
gds = "$build/ready_eco/gds/lonavala_niu.gds"

# Root gate checks, on the patched copy
[[extra_bench]]
top = "tb_lonavala_niu_gating"
files = ["model/niu_ref_pkg.sv", "model/niu_ref_fabric.sv", "model/niu_ref_axi_master.sv",
         "$build/ready_eco/src/tb/tb_lonavala_niu_gating.sv"]
plusargs = ["+test=idle", "+test=resets", "+test=capture", "+test=reset_phases"]

# Release 1.0's final layout is the start. The ECO removes the gates that drove the READY
# outputs (_6177_, _6189_, _6193_), the W credit decode and its buffers (_6192_, rebuffer3576,
# rebuffer9954, u_host/u_slave/_4450_ to _4453_) and the two W credit flags that it leaves
# without loads. The check counts neither the new cells nor the fill, which the ECO takes out
# of the window beside the AXI pins and from under each repair buffer and puts back after routing.
[frozen]
start = "$build/eco/lonavala_niu.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_6177_", "_6189_", "_6193_", "_6192_", "rebuffer3576", "rebuffer9954", "u_host/u_slave/_4450_",
          "u_host/u_slave/_4451_", "u_host/u_slave/_4452_", "u_host/u_slave/_4453_",
          "u_host/u_slave/w_owed_more$_DFF_PN0_", "u_host/u_slave/w_owed_one$_DFF_PN0_"]
reason = "gates and flops that the READY change leaves without loads, removed by the ECO: the three ANDs that drove axi_awready, axi_arready and axi_wready, the W credit decode with its buffers, and the flags w_owed_one and w_owed_more, whose next value the W READY flop now takes"

# No start cell moves
[[goal]]
figure = "cells_moved"
max = 0

# The ECO itself changes the pins of about 740 nets: the cones' 597 nets and 141 leaf nets,
# the three ports' nets, the clock, reset, scan and scan_en nets of the new flops, and the
# repair's. The router moves some neighbours to fit them (about 70 on the ECO as built);
# the bound leaves a quarter over the ECO's own count for that.
[[goal]]
figure = "nets_rerouted"
max = 1000
