{
  "top": "cdec_top",
  "files": [
    "build/eco/src/rtl/cdec_pkg.sv",
    "build/eco/src/rtl/cdec_misr.sv",
    "build/eco/src/rtl/cdec_mbist_collar.sv",
    "build/eco/src/rtl/cdec_ram_128x64.sv",
    "build/eco/src/rtl/cdec_ram_64x256.sv",
    "build/eco/src/rtl/cdec_clock_gate.sv",
    "build/eco/src/rtl/cdec_color_assembly.sv",
    "build/eco/src/rtl/cdec_color_rebuild.sv",
    "build/eco/src/rtl/cdec_decode_sequencer.sv",
    "build/eco/src/rtl/cdec_header_decode.sv",
    "build/eco/src/rtl/cdec_index_unpack.sv",
    "build/eco/src/rtl/cdec_input_buffer.sv",
    "build/eco/src/rtl/cdec_residual_aligner.sv",
    "build/eco/src/rtl/cdec_slice_decode.sv",
    "build/eco/src/rtl/cdec_gather.sv",
    "build/eco/src/rtl/cdec_list_load.sv",
    "build/eco/src/rtl/cdec_output_skid.sv",
    "build/eco/src/rtl/cdec_register_file.sv",
    "build/eco/src/rtl/cdec_slice_gather.sv",
    "build/eco/src/rtl/cdec_slice.sv",
    "build/eco/src/rtl/cdec_descriptor_array.sv",
    "build/eco/src/rtl/cdec_dispatch.sv",
    "build/eco/src/rtl/cdec_ingress.sv",
    "build/eco/src/rtl/cdec_sync.sv",
    "build/eco/src/rtl/cdec_mbist_controller.sv",
    "build/eco/src/rtl/cdec_output_slice.sv",
    "build/eco/src/rtl/cdec_reset_sync.sv",
    "build/eco/src/rtl/cdec_sync_async_reset.sv",
    "build/eco/src/rtl/cdec_tap.sv",
    "build/eco/src/rtl/cdec_tap_results.sv",
    "build/eco/src/rtl/cdec_tile_buffer.sv",
    "build/eco/src/rtl/cdec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdec_top_tb",
    "files": [
      "build/eco/src/tb/cdec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=random",
      "+test=config",
      "+test=errors +saturation",
      "+test=reset,back_to_back,input_gap",
      "+test=reset +seed=2",
      "+test=tms_power_up,tap_reset +verilator+rand+reset+2",
      "+test=mbist",
      "+test=mbist_fault +stuck=u_slice2.u_index_ram.u_macro,u_tile_buf.u_ram1.u_macro,u_slice1.u_color_ram.u_macro",
      "+test=mbist_fault +stuck=u_slice0.u_color_ram.u_macro,u_tile_buf.u_ram3.u_macro,u_slice3.u_index_ram.u_macro",
      "+test=tap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdec_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "cdec_slice"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "tile_cycles_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
