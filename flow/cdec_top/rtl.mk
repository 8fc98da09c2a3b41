# RTL of the top level, package first; the slices come in as hardened blocks
cdec_top_RTL := \
  rtl/cdec_pkg.sv \
  rtl/cdec_clock_gate.sv \
  rtl/cdec_sync.sv \
  rtl/cdec_sync_async_reset.sv \
  rtl/cdec_reset_sync.sv \
  rtl/cdec_misr.sv \
  rtl/cdec_mbist_collar.sv \
  rtl/cdec_ram_128x64.sv \
  rtl/cdec_ingress.sv \
  rtl/cdec_tile_buffer.sv \
  rtl/cdec_descriptor_array.sv \
  rtl/cdec_dispatch.sv \
  rtl/cdec_output_slice.sv \
  rtl/cdec_mbist_controller.sv \
  rtl/cdec_tap.sv \
  rtl/cdec_tap_results.sv \
  rtl/cdec_top.sv
