# Release 1.4: the timer floor and the new ID, a metal-only revision of release 1.3 made by
# rewiring its spare cells, with the patched copy of the RTL and bench that make metal-src writes
include = ["signoff/lonavala_niu.limits.toml", "signoff/block.toml", "signoff/modes.toml", "signoff/crossings.toml",
           "signoff/ready_crossings.toml"]
name = "lonavala_niu_metal"
design = "$build/metal_eco/src/design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/metal_eco/synth/lonavala_niu.v"
def = "$build/metal_eco/lonavala_niu.def"
gds = "$build/metal_eco/gds/lonavala_niu.gds"

# Root gate checks, on the patched copy
[[extra_bench]]
top = "tb_lonavala_niu_gating"
files = ["model/niu_ref_pkg.sv", "model/niu_ref_fabric.sv", "model/niu_ref_axi_master.sv",
         "$build/metal_eco/src/tb/tb_lonavala_niu_gating.sv"]
plusargs = ["+test=idle", "+test=resets", "+test=capture", "+test=reset_phases"]

# Release 1.3's final layout is the start. Only connections change: spare inputs leave their
# tie cells for functional nets, and the load muxes of the two timers' bits 6:0 and the two
# response registers' data inputs move onto spare outputs.
[frozen]
start = "$build/spares_eco/lonavala_niu.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "a metal-only revision: the masks below the metal keep release 1.3's cells, places and fill"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The ECO routes 47 nets: 22 new spare outputs, the HI and LO tie nets of modules m28, m40 and
# m51, which lose pins, 16 data nets that gain a spare input or lose a load mux, and three nets
# of the response cone. The router moved no neighbour in the first run. The bound leaves about
# a quarter over that count.
[[goal]]
figure = "nets_rerouted"
max = 60
