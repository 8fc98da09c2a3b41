#!/bin/sh
# Build and run the top-level unit testbench in Verilator
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
OUT=${OUT:-$ROOT/build/unit/top_units}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$OUT"
cd "$ROOT"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module cdec_top_units_tb -Mdir "$OUT/obj" \
  rtl/cdec_pkg.sv models/cdec_sram_fault_pkg.sv models/fakeregfile_128x64.sv "$CELLS" \
  rtl/cdec_clock_gate.sv rtl/cdec_sync.sv rtl/cdec_sync_async_reset.sv \
  rtl/cdec_misr.sv rtl/cdec_mbist_collar.sv rtl/cdec_ram_128x64.sv \
  rtl/cdec_mbist_controller.sv rtl/cdec_tap.sv rtl/cdec_tap_results.sv \
  rtl/cdec_reset_sync.sv rtl/cdec_ingress.sv rtl/cdec_tile_buffer.sv rtl/cdec_descriptor_array.sv \
  rtl/cdec_dispatch.sv rtl/cdec_output_slice.sv rtl/cdec_top.sv \
  tb/unit/top_units/cdec_slice_standin.sv tb/unit/top_units/cdec_top_units_tb.sv \
  > "$OUT/build.log" 2>&1 || { tail -30 "$OUT/build.log"; exit 1; }

"$OUT/obj/Vcdec_top_units_tb" "$@"
