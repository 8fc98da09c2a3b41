// Lakelet-CDEC top level: ingress, tile buffer, dispatch, four slices,
// output register slices, memory BIST and the TAP.
module cdec_top
  import cdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // L2 stream
  input  logic                 l2_valid,
  output logic                 l2_ready,
  input  logic [BEAT_BITS-1:0] l2_data,
  input  logic                 l2_last,

  // ROP streams
  output logic                 rop0_valid,
  input  logic                 rop0_ready,
  output logic [BEAT_BITS-1:0] rop0_data,
  output logic                 rop0_last,

  output logic                 rop1_valid,
  input  logic                 rop1_ready,
  output logic [BEAT_BITS-1:0] rop1_data,
  output logic                 rop1_last,

  output logic                 rop2_valid,
  input  logic                 rop2_ready,
  output logic [BEAT_BITS-1:0] rop2_data,
  output logic                 rop2_last,

  output logic                 rop3_valid,
  input  logic                 rop3_ready,
  output logic [BEAT_BITS-1:0] rop3_data,
  output logic                 rop3_last,

  // TAP
  input  logic                 tck,
  input  logic                 tms,
  input  logic                 tdi,
  output logic                 tdo,
  input  logic                 trst_n,

  // Scan
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // Resets
  logic       test_mode;
  logic       tap_reset;
  logic       core_rst_n;
  logic [3:0] slice_rst_n;

  cdec_reset_sync u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .slice_rst_n (slice_rst_n)
  );

  // Memory BIST bus. The controller holds mbist_run from the start of a run
  // until core reset, and it halts every stream unit for that time, because
  // the memories then hold test data.
  logic                                mbist_run;
  logic                                mbist_clear;
  logic                                mbist_write;
  logic                                mbist_read;
  logic [6:0]                          mbist_addr;
  logic                                mbist_value;
  logic [MACROS-1:0]                   mbist_fail;
  logic [MACROS*SIGNATURE_BITS-1:0]    mbist_signature;
  logic                                mbist_start;
  logic                                mbist_done;
  logic [MACROS-1:0]                   mbist_pass;
  logic [3:0]                          mbist_select;
  logic [44:0]                         mbist_result;

  // Ingress
  logic                       slot_free;
  logic                       write_valid;
  logic [2:0]                 write_beat;
  logic [BEAT_BITS-1:0]       write_data;
  logic                       write_commit;
  logic [DESCRIPTOR_BITS-1:0] write_descriptor;
  logic [7:0]                 error_count_gray;

  cdec_ingress u_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .halt             (mbist_run),
    .scan_en          (scan_en),
    .l2_valid         (l2_valid),
    .l2_ready         (l2_ready),
    .l2_data          (l2_data),
    .l2_last          (l2_last),
    .slot_free        (slot_free),
    .write_valid      (write_valid),
    .write_beat       (write_beat),
    .write_data       (write_data),
    .write_commit     (write_commit),
    .write_descriptor (write_descriptor),
    .error_count_gray (error_count_gray)
  );

  // Tile buffer and descriptors
  logic [3:0]                 write_slot;
  logic                       tile_available;
  logic [3:0]                 head_slot;
  logic [DESCRIPTOR_BITS-1:0] head_descriptor;
  logic                       take;
  logic                       read_valid;
  logic [3:0]                 read_slot;
  logic [2:0]                 read_beat;
  logic                       read_last;
  logic [BEAT_BITS-1:0]       read_data;

  cdec_tile_buffer u_tile_buf (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .write_valid     (write_valid),
    .write_beat      (write_beat),
    .write_data      (write_data),
    .write_commit    (write_commit),
    .write_slot      (write_slot),
    .slot_free       (slot_free),
    .tile_available  (tile_available),
    .head_slot       (head_slot),
    .take            (take),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_beat       (read_beat),
    .read_last       (read_last),
    .read_data       (read_data),
    .mbist_run       (mbist_run),
    .mbist_clear     (mbist_clear),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_value     (mbist_value),
    .mbist_fail      (mbist_fail[3:0]),
    .mbist_signature (mbist_signature[4*SIGNATURE_BITS-1:0])
  );

  cdec_descriptor_array u_desc (
    .clk          (clk),
    .write_enable (write_valid && write_commit),
    .write_slot   (write_slot),
    .write_value  (write_descriptor),
    .read_slot    (head_slot),
    .read_value   (head_descriptor)
  );

  // Dispatch
  logic [SLICES-1:0]    beat_valid;
  logic [SLICES-1:0]    beat_ready;
  logic [BEAT_BITS-1:0] beat_data;
  logic [1:0]           beat_config;

  cdec_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .halt            (mbist_run),
    .tile_available  (tile_available),
    .head_slot       (head_slot),
    .head_descriptor (head_descriptor),
    .take            (take),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .read_beat       (read_beat),
    .read_last       (read_last),
    .read_data       (read_data),
    .slice_ready     (beat_ready),
    .slice_valid     (beat_valid),
    .slice_data      (beat_data),
    .slice_config    (beat_config)
  );

  // Slices
  logic [SLICES-1:0]    out_valid;
  logic [SLICES-1:0]    out_ready;
  logic [BEAT_BITS-1:0] out_data [SLICES];
  logic [SLICES-1:0]    out_last;

  cdec_slice u_slice0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .in_valid        (beat_valid[0]),
    .in_ready        (beat_ready[0]),
    .in_data         (beat_data),
    .in_config       (beat_config),
    .out_valid       (out_valid[0]),
    .out_ready       (out_ready[0]),
    .out_data        (out_data[0]),
    .out_last        (out_last[0]),
    .mbist_run       (mbist_run),
    .mbist_clear     (mbist_clear),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_value     (mbist_value),
    .mbist_fail      (mbist_fail[5:4]),
    .mbist_signature (mbist_signature[191:128])
  );

  cdec_slice u_slice1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .in_valid        (beat_valid[1]),
    .in_ready        (beat_ready[1]),
    .in_data         (beat_data),
    .in_config       (beat_config),
    .out_valid       (out_valid[1]),
    .out_ready       (out_ready[1]),
    .out_data        (out_data[1]),
    .out_last        (out_last[1]),
    .mbist_run       (mbist_run),
    .mbist_clear     (mbist_clear),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_value     (mbist_value),
    .mbist_fail      (mbist_fail[7:6]),
    .mbist_signature (mbist_signature[255:192])
  );

  cdec_slice u_slice2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .in_valid        (beat_valid[2]),
    .in_ready        (beat_ready[2]),
    .in_data         (beat_data),
    .in_config       (beat_config),
    .out_valid       (out_valid[2]),
    .out_ready       (out_ready[2]),
    .out_data        (out_data[2]),
    .out_last        (out_last[2]),
    .mbist_run       (mbist_run),
    .mbist_clear     (mbist_clear),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_value     (mbist_value),
    .mbist_fail      (mbist_fail[9:8]),
    .mbist_signature (mbist_signature[319:256])
  );

  cdec_slice u_slice3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .in_valid        (beat_valid[3]),
    .in_ready        (beat_ready[3]),
    .in_data         (beat_data),
    .in_config       (beat_config),
    .out_valid       (out_valid[3]),
    .out_ready       (out_ready[3]),
    .out_data        (out_data[3]),
    .out_last        (out_last[3]),
    .mbist_run       (mbist_run),
    .mbist_clear     (mbist_clear),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_value     (mbist_value),
    .mbist_fail      (mbist_fail[11:10]),
    .mbist_signature (mbist_signature[383:320])
  );

  // Output register slices
  cdec_output_slice u_out0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .halt        (mbist_run),
    .scan_en     (scan_en),
    .slice_valid (out_valid[0]),
    .slice_ready (out_ready[0]),
    .slice_data  (out_data[0]),
    .slice_last  (out_last[0]),
    .rop_valid   (rop0_valid),
    .rop_ready   (rop0_ready),
    .rop_data    (rop0_data),
    .rop_last    (rop0_last)
  );

  cdec_output_slice u_out1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .halt        (mbist_run),
    .scan_en     (scan_en),
    .slice_valid (out_valid[1]),
    .slice_ready (out_ready[1]),
    .slice_data  (out_data[1]),
    .slice_last  (out_last[1]),
    .rop_valid   (rop1_valid),
    .rop_ready   (rop1_ready),
    .rop_data    (rop1_data),
    .rop_last    (rop1_last)
  );

  cdec_output_slice u_out2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .halt        (mbist_run),
    .scan_en     (scan_en),
    .slice_valid (out_valid[2]),
    .slice_ready (out_ready[2]),
    .slice_data  (out_data[2]),
    .slice_last  (out_last[2]),
    .rop_valid   (rop2_valid),
    .rop_ready   (rop2_ready),
    .rop_data    (rop2_data),
    .rop_last    (rop2_last)
  );

  cdec_output_slice u_out3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .halt        (mbist_run),
    .scan_en     (scan_en),
    .slice_valid (out_valid[3]),
    .slice_ready (out_ready[3]),
    .slice_data  (out_data[3]),
    .slice_last  (out_last[3]),
    .rop_valid   (rop3_valid),
    .rop_ready   (rop3_ready),
    .rop_data    (rop3_data),
    .rop_last    (rop3_last)
  );

  // Memory BIST controller
  cdec_mbist_controller u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .start_tck   (mbist_start),
    .mbist_run   (mbist_run),
    .mbist_clear (mbist_clear),
    .mbist_write (mbist_write),
    .mbist_read  (mbist_read),
    .mbist_addr  (mbist_addr),
    .mbist_value (mbist_value),
    .fail        (mbist_fail),
    .done        (mbist_done),
    .pass        (mbist_pass)
  );

  // TAP
  cdec_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .test_mode        (test_mode),
    .tap_reset        (tap_reset),
    .mbist_start      (mbist_start),
    .mbist_select     (mbist_select),
    .mbist_result     (mbist_result),
    .error_count_gray (error_count_gray)
  );

  cdec_tap_results u_tap_results (
    .tck        (tck),
    .trst_n     (trst_n),
    .tap_reset  (tap_reset),
    .done       (mbist_done),
    .pass       (mbist_pass),
    .signatures (mbist_signature),
    .select     (mbist_select),
    .result     (mbist_result)
  );

endmodule
