# Release 1.3: spare modules on release 1.2's final database (flow/spares_eco.tcl), with release
# 1.2's sources, modes and crossings unchanged
include = ["signoff/lonavala_niu.limits.toml", "signoff/block.toml", "signoff/modes.toml", "signoff/crossings.toml",
           "signoff/ready_crossings.toml"]
name = "lonavala_niu_spares"
design = "$build/window_eco/src/design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/window_eco/synth/lonavala_niu.v"
def = "$build/spares_eco/lonavala_niu.def"
gds = "$build/spares_eco/gds/lonavala_niu.gds"

# Root gate checks, on release 1.2's patched copy
[[extra_bench]]
top = "tb_lonavala_niu_gating"
files = ["model/niu_ref_pkg.sv", "model/niu_ref_fabric.sv", "model/niu_ref_axi_master.sv",
         "$build/window_eco/src/tb/tb_lonavala_niu_gating.sv"]
plusargs = ["+test=idle", "+test=resets", "+test=capture", "+test=reset_phases"]

# Release 1.2's final layout is the start. The spare cells are new, and the spare flops count as
# new cells of the clock tree since they have a clock pin. The check counts neither the fill
# taken out under the modules nor the fill put back around them.
[frozen]
start = "$build/window_eco/lonavala_niu.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "spare modules added for later metal-only fixes, every input tied to the module's own tie cell and every output open; no start cell moves and the clock tree keeps its cells and sinks"

# No start cell moves
[[goal]]
figure = "cells_moved"
max = 0

# The ECO routes 148 new nets, a HI and a LO tie net in each of the 74 modules, and changes no
# other net's pins. Beside them the router moved 59 neighbours of the modules, so the first run
# counted 207. The bound leaves about a quarter over that count.
[[goal]]
figure = "nets_rerouted"
max = 260
