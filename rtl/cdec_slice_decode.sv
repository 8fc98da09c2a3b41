// Decode side of the slice
//
// Tiles are received into a two-tile input buffer and decoded one every 32
// cycles. While one tile is decoded the header of the next is read, so the
// residual aligner, the color loop and the index unpacker move to the next
// tile with no idle cycle. Colors go to the color list eight to a word and
// sample indices to the index map eight to a word, and tile_decoded tells the
// gather side when a tile is complete.

module cdec_slice_decode (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic [1:0]   in_config,
  output logic         in_ready,
  output logic         cl_we,
  output logic [5:0]   cl_waddr,
  output logic [255:0] cl_wdata,
  output logic         im_we,
  output logic [6:0]   im_waddr,
  output logic [39:0]  im_wdata,
  output logic         tile_decoded,
  input  logic         tile_released
);

  logic [1:0][7:0][255:0] rows;
  logic [1:0]             half_full;
  logic [1:0][1:0]        half_config;

  logic                   prepare_half;
  logic                   header_start;
  logic                   launch;
  logic                   switch_tile;
  logic                   active;
  logic [4:0]             count;
  logic [3:0]             tile_number;
  logic                   release_valid;

  logic                   header_busy;
  logic                   next_valid;
  logic                   prefetch_address_valid;
  logic [4:0]             prefetch_word;
  logic                   prefetch_data_valid;
  logic [5:0]             next_index_offset;
  logic [4:0]             colors_m1;
  logic [5:0]             residual_bits;
  logic [3:1][4:0]        channel_offset;
  logic [3:0][2:0]        width_code;
  logic [31:0]            base;
  logic [1:0]             tile_config;

  logic                   event_valid;
  logic                   event_first;
  logic                   event_last;
  logic [3:0][7:0]        residual_field;

  logic                   color_valid;
  logic                   color_first;
  logic                   color_last;
  logic [31:0]            color;

  cdec_input_buffer u_input_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_config     (in_config),
    .in_ready      (in_ready),
    .take          (launch),
    .take_half     (prepare_half),
    .release_valid (release_valid),
    .half_full     (half_full),
    .half_config   (half_config),
    .rows          (rows)
  );

  cdec_decode_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .half_full     (half_full),
    .header_busy   (header_busy),
    .next_valid    (next_valid),
    .tile_released (tile_released),
    .prepare_half  (prepare_half),
    .header_start  (header_start),
    .launch        (launch),
    .switch_tile   (switch_tile),
    .active        (active),
    .count         (count),
    .tile_number   (tile_number),
    .release_valid (release_valid),
    .tile_decoded  (tile_decoded)
  );

  cdec_header_decode u_header_decode (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .start                  (header_start),
    .header                 (rows[prepare_half][0][63:0]),
    .tile_config            (half_config[prepare_half]),
    .advance                (switch_tile),
    .busy                   (header_busy),
    .next_valid             (next_valid),
    .prefetch_address_valid (prefetch_address_valid),
    .prefetch_word          (prefetch_word),
    .prefetch_data_valid    (prefetch_data_valid),
    .next_index_offset      (next_index_offset),
    .active_colors_m1       (colors_m1),
    .active_residual_bits   (residual_bits),
    .active_channel_offset  (channel_offset),
    .active_width_code      (width_code),
    .active_base            (base),
    .active_config          (tile_config)
  );

  cdec_residual_aligner u_residual_aligner (
    .clk            (clk),
    .rst_n          (rst_n),
    .rows           (rows),
    .launch         (launch),
    .launch_half    (prepare_half),
    .switch_tile    (switch_tile),
    .active         (active),
    .count          (count),
    .colors_m1      (colors_m1),
    .residual_bits  (residual_bits),
    .channel_offset (channel_offset),
    .event_valid    (event_valid),
    .event_first    (event_first),
    .event_last     (event_last),
    .residual_field (residual_field)
  );

  cdec_color_rebuild u_color_rebuild (
    .clk            (clk),
    .rst_n          (rst_n),
    .event_valid    (event_valid),
    .event_first    (event_first),
    .event_last     (event_last),
    .residual_field (residual_field),
    .base           (base),
    .width_code     (width_code),
    .color_valid    (color_valid),
    .color_first    (color_first),
    .color_last     (color_last),
    .color          (color)
  );

  cdec_color_assembly u_color_assembly (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .color_valid (color_valid),
    .color_first (color_first),
    .color_last  (color_last),
    .color       (color),
    .tile_config (tile_config),
    .tile_list   (tile_number),
    .cl_we       (cl_we),
    .cl_waddr    (cl_waddr),
    .cl_wdata    (cl_wdata)
  );

  cdec_index_unpack u_index_unpack (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .rows                   (rows),
    .prefetch_half          (prepare_half),
    .prefetch_address_valid (prefetch_address_valid),
    .prefetch_word          (prefetch_word),
    .prefetch_data_valid    (prefetch_data_valid),
    .launch                 (launch),
    .launch_half            (prepare_half),
    .switch_tile            (switch_tile),
    .start_offset           (next_index_offset),
    .active                 (active),
    .count                  (count),
    .map_tile               (tile_number[1:0]),
    .im_we                  (im_we),
    .im_waddr               (im_waddr),
    .im_wdata               (im_wdata)
  );

endmodule
