# Release 1.4: the timer floor and the new ID, a metal-only revision of release 1.3 made by
# rewiring its spare cells, with the patched copy of the RTL and bench that make metal-src writes
include = ["signoff/lonavala_niu.limits.toml", "signoff/block.toml", "signoff/modes.toml", "signoff/crossings.toml",
           "signoff/ready_crossings.toml"]
name = "lonavala_niu_metal"
design = "$build/metal_eco/src/design.json"
patience = 3

[vars]
build = "build"

# Root gate checks, on the patched copy
[[extra_bench]]
top = "tb_lonavala_niu_gating"
files = ["model/niu_ref_pkg.sv", "model/niu_ref_fabric.sv", "model/niu_ref_axi_master.sv",
         "$build/metal_eco/src/tb/tb_lonavala_niu_gating.sv"]
plusargs = ["+test=idle", "+test=resets", "+test=capture", "+test=reset_phases"]
