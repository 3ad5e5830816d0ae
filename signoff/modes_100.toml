# Modes and generated clocks of the 100 MHz fabric grade: its mode constraints, and fab_clk's
# branches at the grade's period and setup uncertainty

[[mode]]
name = "func"
sdc = ["constraints/grade_100/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_100/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade_100/capture.sdc"]

# fab_clk's branches on the controllers' outputs
[[timing.clock]]
name = "fab_clk_*"
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]
