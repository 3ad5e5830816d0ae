# The 100 MHz fabric grade of release 1.2: a new layout of release 1.2's patched sources with
# fab_clk at 10.0 ns (make grade-gds), on release 1.2's outline, pins and pin order
include = ["signoff/lonavala_niu_100.limits.toml", "signoff/block.toml", "signoff/modes_100.toml",
           "signoff/crossings.toml", "signoff/ready_crossings.toml"]
name = "lonavala_niu_100"
design = "$build/grade_100/design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/grade_100/synth/lonavala_niu.v"
def = "$build/grade_100/eco/lonavala_niu.def"
gds = "$build/grade_100/gds/lonavala_niu.gds"

# Root gate checks, on release 1.2's patched copy
[[extra_bench]]
top = "tb_lonavala_niu_gating"
files = ["model/niu_ref_pkg.sv", "model/niu_ref_fabric.sv", "model/niu_ref_axi_master.sv",
         "$build/window_eco/src/tb/tb_lonavala_niu_gating.sv"]
plusargs = ["+test=idle", "+test=resets", "+test=capture", "+test=reset_phases"]

# A drop-in for release 1.2: its final layout's pins, pin order and outline. The grade is
# placed anew, so placement is not kept.
[frozen]
start = "$build/window_eco/lonavala_niu.def"
keep = ["pins", "pin_order", "outline"]
reason = "the grade replaces release 1.2 in the same SoC slot, wired to the same pins"
