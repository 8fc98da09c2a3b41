# modes of cdec_slice, the port budgets that follow the core period and the workload for power, base product (943 ps)

# Modes, functional first. Each SDC holds the mode's case analysis on scan_en and test_mode.
[[mode]]
name = "func"
sdc = ["constraints/cdec_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cdec_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/cdec_slice/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/cdec_slice/mbist.sdc"]

# Port budgets, split from the 670 ps of a boundary path as ports.sdc derives them, the same
# in every mode.
# Registered data, handshake and MBIST ports: 150 ps inside the slice, 520 ps of top wire.
[[timing.port]]
name = ["in_*", "mbist_*"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# out_ready drives the skid buffer's enables directly and its source register sits just below the slice.
[[timing.port]]
name = "out_*"
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The synchronous reset fans out to every functional flop: 350 ps inside, 320 ps at the top.
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Power over the workload's traffic, without its resets and TAP reads
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
