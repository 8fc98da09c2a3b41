# modes of cdec_slice, the port budgets that follow the core period and the workload for power, 1.2 GHz speed grade (833 ps)

# Modes, functional first. Each SDC holds the mode's case analysis on scan_en and test_mode.
[[mode]]
name = "func"
sdc = ["constraints/cdec_slice/func.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/cdec_slice/shift.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "capture"
sdc = ["constraints/cdec_slice/capture.sdc"]
vars = { CORE_PERIOD_PS = "833" }

[[mode]]
name = "mbist"
sdc = ["constraints/cdec_slice/mbist.sdc"]
vars = { CORE_PERIOD_PS = "833" }

# Port budgets, split from the 565 ps of a boundary path as ports.sdc derives them, the same
# in every mode.
# Registered data, handshake and MBIST ports: 150 ps inside the slice, 415 ps of top wire.
[[timing.port]]
name = ["in_*", "mbist_*"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# out_ready drives the skid buffer's enables directly and its source register sits just below the slice.
[[timing.port]]
name = "out_*"
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.515]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The synchronous reset fans out to every functional flop: 350 ps inside, 215 ps at the top.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.390]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Power over the workload's traffic, without its resets and TAP reads, with clk at the grade's period
[power]
workload = "test=workload +period_ns=0.833"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
