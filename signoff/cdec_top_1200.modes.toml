# modes of cdec_top and the workload for power, 1.2 GHz speed grade (833 ps)

# Modes, functional first. Each SDC holds the mode's case analysis on scan_en, the TAP's
# test_mode register and, in capture, rst_n.
[[mode]]
name = "func"
sdc = ["constraints/cdec_top/func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/cdec_top/shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "capture"
sdc = ["constraints/cdec_top/capture.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "mbist"
sdc = ["constraints/cdec_top/mbist.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "tap"
sdc = ["constraints/cdec_top/tap.sdc"]
vars = { CORE_PERIOD_PS = "833" }

# Power over the workload's traffic, without its resets and TAP reads, with clk at the grade's period
[power]
workload = "test=workload +period_ns=0.833"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
