# Release 1.6: the next answer's lookup on the R and B paths and the end of a packet at its
# length. Release 1.5's sources with one more patch, laid out anew by release 1.0's stages, with
# spare modules added to the final database as in release 1.3 (make responses-spares-gds)
include = ["signoff/lonavala_niu.limits.toml", "signoff/block.toml", "signoff/modes.toml", "signoff/crossings.toml",
           "signoff/ready_crossings.toml"]
name = "lonavala_niu_responses"
design = "$build/responses/src/design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/responses/synth/lonavala_niu.v"
def = "$build/responses/spares_eco/lonavala_niu.def"
gds = "$build/responses/spares_eco/gds/lonavala_niu.gds"

# Root gate checks, on the patched copy
[[extra_bench]]
top = "tb_lonavala_niu_gating"
files = ["model/niu_ref_pkg.sv", "model/niu_ref_fabric.sv", "model/niu_ref_axi_master.sv",
         "$build/responses/src/tb/tb_lonavala_niu_gating.sv"]
plusargs = ["+test=idle", "+test=resets", "+test=capture", "+test=reset_phases"]

# Reads alone and the mixed phase of the workload run, at the rated clocks and FIFO_DEPTH 20.
# A 16-beat read answer is 17 flits toward the block and the fabric's ACKs take at most one slot
# in 16, so reads alone can reach the host rate, one beat per host_clk cycle; half a cycle a
# burst is allowed for the crossing (0.951). A write and a read together take 20 slots of the
# link toward the fabric, 16/20 of a beat per fab_clk cycle or 0.889 per host_clk cycle, with
# 10% for control flits waiting at packet ends (0.800). FIFO_DEPTH 8 and 24 are run by
# make responses-depths.
[[goal]]
figure = "bench_read_beats_per_host_cycle"
min = 0.95

[[goal]]
figure = "bench_mixed_write_beats_per_host_cycle"
min = 0.80

[[goal]]
figure = "bench_mixed_read_beats_per_host_cycle"
min = 0.80

# Reads with one ID: AXI lets a read's first beat follow the last beat of the read before it with
# the same ID in the next cycle, so one ID has the bound of different IDs
[[goal]]
figure = "bench_one_id_read_beats_per_host_cycle"
min = 0.95

# Drained B responses: no idle B cycle while answers wait in the block, over two rounds of 16
[[goal]]
figure = "bench_drained_write_gaps"
max = 0

# Single-beat writes at the rated clocks: BVALID never low while an answer has waited in the block
[[goal]]
figure = "bench_single_write_b_idle_waiting"
max = 0
