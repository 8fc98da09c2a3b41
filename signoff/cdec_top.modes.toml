# modes of cdec_top and the workload for power, base product (943 ps)

# Modes, functional first. Each SDC holds the mode's case analysis on scan_en, the TAP's
# test_mode register and, in capture, rst_n.
[[mode]]
name = "func"
sdc = ["constraints/cdec_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdec_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cdec_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cdec_top/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/cdec_top/tap.sdc"]

# Power over the workload's traffic, without its resets and TAP reads
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
