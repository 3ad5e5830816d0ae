# Modes and generated clocks of the 83.3 MHz part, shared by its releases

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# fab_clk's branches on the controllers' outputs
[[timing.clock]]
name = "fab_clk_*"
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]
