# RTL of the slice partition, package first
cdec_slice_RTL := \
  rtl/cdec_pkg.sv \
  rtl/cdec_clock_gate.sv \
  rtl/cdec_misr.sv \
  rtl/cdec_mbist_collar.sv \
  rtl/cdec_ram_64x256.sv \
  rtl/cdec_ram_128x64.sv \
  rtl/cdec_input_buffer.sv \
  rtl/cdec_header_decode.sv \
  rtl/cdec_decode_sequencer.sv \
  rtl/cdec_residual_aligner.sv \
  rtl/cdec_color_rebuild.sv \
  rtl/cdec_color_assembly.sv \
  rtl/cdec_index_unpack.sv \
  rtl/cdec_slice_decode.sv \
  rtl/cdec_list_load.sv \
  rtl/cdec_register_file.sv \
  rtl/cdec_gather.sv \
  rtl/cdec_output_skid.sv \
  rtl/cdec_slice_gather.sv \
  rtl/cdec_slice.sv
