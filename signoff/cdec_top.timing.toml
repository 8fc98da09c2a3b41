# timing settings of cdec_top that hold at every speed grade

# Port delays outside the specification's modes. The functional ports keep their at-speed budgets
# in shift, and the scan pins keep their shift budgets at speed, where only their hold is timed.
[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "rop*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Crossings

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode is live in shift, and with it high the reset synchronizer is bypassed so that the tester drives the core reset from rst_n at shift speed; the tester holds rst_n steady around every shift clock pulse"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "capture", "mbist", "tap"]
reason = "chain inputs, which reach only the shift inputs of the slices' first scan flops; scan_en is held at 0 in these modes, so those flops take their functional inputs, and the tester holds scan_in steady outside shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asserted asynchronously into the two-flop synchronizer of u_reset and released on clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset, clearing every TAP register directly; TMS is held high while it is released, so the controller stays in Test-Logic-Reset and no register changes at that edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start*"]
to = ["u_mbist.u_start_sync.meta*"]
reason = "MBIST start, a one-tck pulse from the TAP into a two-flop synchronizer on clk with an edge detector after it"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done*"]
to = ["u_tap_results.u_done_sync.meta*"]
reason = "MBIST done, a level on clk into a two-flop synchronizer on tck, reset by trst_n"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass*", "u_tile_buf.u_ram*.u_collar.u_misr.signature*", "u_slice*"]
to = ["u_tap_results.pass_copy*", "u_tap_results.signature_copy*"]
reason = "pass flags and signatures, stable from the clk edge that sets done; the tck copy is enabled only from the second tck cycle after the synchronized done rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.error_count_gray*"]
to = ["u_tap.g_error_sync*u_sync.meta*"]
reason = "error count, Gray-coded on clk so that one bit changes per increment, one two-flop synchronizer on tck a bit, bounded to one clk period so successive codes do not overtake"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode*"]
reason = "test-mode register on tck, written over the TAP before scan or MBIST and constant while they run; bounded to 10 ns at the top and 10 ns inside a slice"
