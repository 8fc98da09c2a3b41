# layout settings of cdec_slice

[files]
synth = "build/flow/cdec_slice/results/asap7/cdec_slice/base/1_2_yosys.v"
def = "build/flow/cdec_slice/results/asap7/cdec_slice/base/6_final.def"
gds = "build/flow/cdec_slice/results/asap7/cdec_slice/base/6_final.gds"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, placed where a chain moves to another clock net and in front of each chain output"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL ties the chain outputs low"
