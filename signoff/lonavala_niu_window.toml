# Release 1.2: the transmit window ECO on release 1.1's final database (flow/window_eco.tcl), with
# the patched copy of the RTL and bench that make window-src writes
include = ["signoff/lonavala_niu.limits.toml", "signoff/block.toml", "signoff/modes.toml", "signoff/crossings.toml",
           "signoff/ready_crossings.toml"]
name = "lonavala_niu_window"
design = "$build/window_eco/src/design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/window_eco/synth/lonavala_niu.v"
def = "$build/window_eco/lonavala_niu.def"
gds = "$build/window_eco/gds/lonavala_niu.gds"

# Root gate checks, on the patched copy
[[extra_bench]]
top = "tb_lonavala_niu_gating"
files = ["model/niu_ref_pkg.sv", "model/niu_ref_fabric.sv", "model/niu_ref_axi_master.sv",
         "$build/window_eco/src/tb/tb_lonavala_niu_gating.sv"]
plusargs = ["+test=idle", "+test=resets", "+test=capture", "+test=reset_phases"]

# Release 1.1's final layout is the start. The ECO hands the inputs of write_ok, read_ok and cfg_ok
# to their new cones and removes what that leaves without loads: the old window compares, the
# AND terms behind them and their repair buffers, all in the fabric core and the tracker. The
# check counts neither the new cells nor the fill, which the ECO takes out of the window among
# the tracker's cells and from under each repair buffer and puts back after routing.
[frozen]
start = "$build/ready_eco/lonavala_niu.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["u_fab/rebuffer9982", "u_fab/u_tracker/_2920_", "u_fab/u_tracker/_2921_", "u_fab/u_tracker/_2923_",
          "u_fab/u_tracker/_2924_", "u_fab/u_tracker/_2925_", "u_fab/u_tracker/_2934_", "u_fab/u_tracker/_2935_",
          "u_fab/u_tracker/_3035_", "u_fab/u_tracker/_5601_", "u_fab/u_tracker/_5602_", "u_fab/u_tracker/_5606_",
          "u_fab/u_tracker/_5607_", "u_fab/u_tracker/_5608_", "u_fab/u_tracker/_5609_", "u_fab/u_tracker/_5610_",
          "u_fab/u_tracker/_5611_", "u_fab/u_tracker/_5612_", "u_fab/u_tracker/_5700_", "u_fab/u_tracker/_5701_",
          "u_fab/u_tracker/_5703_", "u_fab/u_tracker/_5704_", "u_fab/u_tracker/_5710_", "u_fab/u_tracker/_5712_",
          "u_fab/u_tracker/_5713_", "u_fab/u_tracker/_5714_", "u_fab/u_tracker/_5715_", "u_fab/u_tracker/_5716_",
          "u_fab/u_tracker/_5717_", "u_fab/u_tracker/_5718_", "u_fab/u_tracker/_5719_", "u_fab/u_tracker/_5720_",
          "u_fab/u_tracker/_5721_", "u_fab/u_tracker/_5722_", "u_fab/u_tracker/_5723_", "u_fab/u_tracker/_5724_",
          "u_fab/u_tracker/_5725_", "u_fab/u_tracker/_5726_", "u_fab/u_tracker/_5768_", "u_fab/u_tracker/_5769_",
          "u_fab/u_tracker/_5770_", "u_fab/u_tracker/_5771_", "u_fab/u_tracker/rebuffer10095",
          "u_fab/u_tracker/rebuffer3722", "u_fab/u_tracker/rebuffer3723", "u_fab/u_tracker/rebuffer3873",
          "u_fab/u_tracker/rebuffer5800", "u_fab/u_tracker/rebuffer8122", "u_fab/u_tracker/rebuffer8123"]
reason = "gates of release 1.1's cones of write_ok, read_ok and cfg_ok that the new cones leave without loads, removed by the ECO: the compares against tx_window_free on the old margin, the AND terms that joined them to the other start conditions, and the repair buffers on those paths"

# No start cell moves
[[goal]]
figure = "cells_moved"
max = 0

# The ECO itself makes 193 net changes: 78 new nets (the cones' 53 and the 25 slew buffers'
# outputs), 49 nets removed with their gates, and 66 nets whose pins change (the cones' leaf
# nets, the three old inputs of the eligibility registers and the removed gates' inputs).
# Beside them the router moved 52 neighbours among the tracker's cells, so the first run
# counted 241, over the 200 first set here from the ECO's own 144 routed nets. The bound
# leaves about a quarter over that count.
[[goal]]
figure = "nets_rerouted"
max = 300
