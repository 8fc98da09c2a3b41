# timing settings of cdec_slice that hold at every speed grade

# Chain pins, between the top's lockup latches, at the 10 ns shift period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock and test controls
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Crossings
[[crossing]]
scheme = "static"
from = ["test_mode"]
modes = ["shift", "mbist"]
reason = "TAP test-mode register, written over the TAP before a scan or MBIST session and constant during it; bounded to 10 ns inside the slice"
