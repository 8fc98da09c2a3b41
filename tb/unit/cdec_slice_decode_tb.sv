// Unit testbench of the slice decode side
//
// The bench builds tiles from colors and sample indices that it chooses
// itself, packs them into the tile format, and sends them through a port
// register as dispatch would, taking the credit on in_ready. A gather stand-in
// keeps the written color-list and index-map words, checks each tile against
// the chosen values on tile_decoded, and releases tiles after a delay that
// varies by phase. The throughput phase checks that 32-color tiles with 8-bit
// residuals finish exactly 32 cycles apart.

module cdec_slice_decode_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TILES = 96;
  localparam int DIRECTED = 8;
  localparam int THROUGHPUT_FIRST = 8;
  localparam int THROUGHPUT_LAST = 27;
  localparam int BACKPRESSURE_FIRST = 28;
  localparam int BACKPRESSURE_LAST = 55;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic         port_valid = 1'b0;
  logic [255:0] port_data = '0;
  logic [1:0]   port_config = '0;
  logic         in_valid;
  logic [255:0] in_data;
  logic [1:0]   in_config;
  logic         in_ready;
  logic         cl_we;
  logic [5:0]   cl_waddr;
  logic [255:0] cl_wdata;
  logic         im_we;
  logic [6:0]   im_waddr;
  logic [39:0]  im_wdata;
  logic         tile_decoded;
  logic         tile_released = 1'b0;

  always #0.5 clk = !clk;

  // Slice port register
  always_ff @(posedge clk) begin
    in_valid <= port_valid;
    in_data <= port_data;
    in_config <= port_config;
  end

  cdec_slice_decode u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_config     (in_config),
    .in_ready      (in_ready),
    .cl_we         (cl_we),
    .cl_waddr      (cl_waddr),
    .cl_wdata      (cl_wdata),
    .im_we         (im_we),
    .im_waddr      (im_waddr),
    .im_wdata      (im_wdata),
    .tile_decoded  (tile_decoded),
    .tile_released (tile_released)
  );

  // Tiles and expected results
  logic [2047:0] packet [TILES];
  int            beats [TILES];
  int            colors [TILES];
  logic [1:0]    settings [TILES];
  logic [31:0]   expected_color [TILES][32];
  logic [39:0]   expected_word [TILES][32];
  int            release_delay [TILES];
  int            dispatch_gap [TILES];
  int            plan_colors [TILES];
  int            plan_code [TILES][4];
  int            plan_shared [TILES];
  bit            plan_full [TILES];

  const int width_of_code [8] = '{0, 1, 2, 3, 4, 5, 6, 8};

  int errors = 0;
  int cycle = 0;

  always_ff @(posedge clk) cycle <= cycle + 1;

  task automatic put(inout logic [2047:0] bits, inout int position, input logic [31:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      if (position + i < 2048) bits[position + i] = value[i];
    end
    position += width;
  endtask

  // Tile builder: codes of -1 are chosen at random, shared_percent of the pixels share one index
  task automatic make_tile(input int number);
    int color_count;
    int shared_percent;
    logic [1:0] tile_settings;
    int codes [4];
    int width [4];
    int position;
    logic [2047:0] bits;
    logic [7:0] channel_value [4];
    logic [31:0] raw_color [32];
    logic [4:0] sample_index [256];

    color_count = plan_colors[number];
    shared_percent = plan_shared[number];
    tile_settings = settings[number];
    codes = plan_code[number];
    for (int channel = 0; channel < 4; channel++) begin
      if (codes[channel] < 0) codes[channel] = $urandom_range(7, 0);
      width[channel] = width_of_code[codes[channel]];
    end

    // Colors from residuals
    raw_color[0] = $urandom;
    for (int channel = 0; channel < 4; channel++) channel_value[channel] = raw_color[0][8 * channel +: 8];
    bits = '0;
    for (int i = 0; i < 64; i++) bits[i] = 1'($urandom_range(1, 0));
    position = 0;
    bits[1:0] = 2'd0;
    bits[9:5] = 5'(color_count - 1);
    for (int channel = 0; channel < 4; channel++) bits[10 + 3 * channel +: 3] = 3'(codes[channel]);
    bits[63:32] = raw_color[0];
    position = 64;
    for (int c = 1; c < color_count; c++) begin
      for (int channel = 0; channel < 4; channel++) begin
        int residual;
        residual = 0;
        if (width[channel] > 0) begin
          residual = int'($urandom_range((1 << width[channel]) - 1, 0)) - (1 << (width[channel] - 1));
        end
        put(bits, position, 32'(residual), width[channel]);
        channel_value[channel] = channel_value[channel] + 8'(residual);
        raw_color[c][8 * channel +: 8] = channel_value[channel];
      end
    end

    // Index map
    for (int pixel = 0; pixel < 64; pixel++) begin
      bit shared;
      shared = $urandom_range(99, 0) < shared_percent;
      if (position + 21 + 6 * (63 - pixel) > 2048) shared = 1'b1;
      put(bits, position, 32'(shared), 1);
      for (int sample = 0; sample < 4; sample++) begin
        if (!shared || sample == 0) begin
          sample_index[4 * pixel + sample] = 5'($urandom_range(color_count - 1, 0));
          put(bits, position, 32'(sample_index[4 * pixel + sample]), 5);
        end else begin
          sample_index[4 * pixel + sample] = sample_index[4 * pixel];
        end
      end
    end
    if (position > 2048) $fatal(1, "tile %0d does not fit: %0d bits", number, position);

    // Length, with random bits after the last field
    beats[number] = plan_full[number] ? 8 : (position + 255) / 256;
    for (int i = position; i < 2048; i++) bits[i] = 1'($urandom_range(1, 0));
    bits[4:2] = 3'(beats[number] - 1);
    packet[number] = bits;
    colors[number] = color_count;

    // Expected words
    for (int c = 0; c < 32; c++) begin
      logic [31:0] value;
      value = raw_color[c < color_count ? c : 0];
      if (tile_settings[0]) begin
        value = {value[31:24], value[7:0], value[15:8], value[23:16]};
      end
      if (tile_settings[1]) value[31:24] = 8'hff;
      expected_color[number][c] = value;
    end
    for (int word = 0; word < 32; word++) begin
      for (int j = 0; j < 8; j++) expected_word[number][word][5 * j +: 5] = sample_index[8 * word + j];
    end
  endtask

  // Test plan
  task automatic plan(input int number, input int color_count, input int code_r, input int code_g,
                      input int code_b, input int code_a, input int shared_percent,
                      input logic [1:0] tile_settings, input bit full_length);
    plan_colors[number] = color_count;
    plan_code[number] = '{code_r, code_g, code_b, code_a};
    plan_shared[number] = shared_percent;
    settings[number] = tile_settings;
    plan_full[number] = full_length;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    plan(0, 32, 7, 7, 7, 7, 100, 2'd0, 1'b0);
    plan(1, 1, 0, 0, 0, 0, 70, 2'd1, 1'b0);
    plan(2, 10, -1, -1, -1, -1, 50, 2'd2, 1'b0);
    plan(3, 4, 2, 3, 1, 0, 0, 2'd3, 1'b0);
    plan(4, 32, 7, 7, 7, 7, 37, 2'd0, 1'b1);
    plan(5, 17, 0, 0, 0, 0, 50, 2'd1, 1'b0);
    plan(6, 32, -1, -1, -1, -1, 60, 2'd0, 1'b0);
    plan(7, 2, 7, 0, 7, 0, 20, 2'd2, 1'b1);
    for (int n = 0; n < TILES; n++) begin
      if (n < DIRECTED) begin
        release_delay[n] = n;
        dispatch_gap[n] = 0;
      end else if (n <= THROUGHPUT_LAST) begin
        plan(n, 32, 7, 7, 7, 7, 100, 2'($urandom_range(3, 0)), 1'b1);
        release_delay[n] = 1;
        dispatch_gap[n] = 0;
      end else begin
        plan(n, $urandom_range(32, 1), -1, -1, -1, -1, $urandom_range(100, 0), 2'($urandom_range(3, 0)), 1'($urandom_range(1, 0)));
        release_delay[n] = n <= BACKPRESSURE_LAST ? $urandom_range(160, 0) : $urandom_range(40, 0);
        dispatch_gap[n] = (n <= BACKPRESSURE_LAST || $urandom_range(1, 0) != 0) ? 0 : $urandom_range(60, 0);
      end
    end
    for (int n = 0; n < TILES; n++) begin
      make_tile(n);
    end
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
  end

  // Dispatch stand-in: a tile starts only on in_ready, at least 4 cycles after the last start
  initial begin
    int since_start;
    since_start = 100;
    wait (rst_n);
    for (int n = 0; n < TILES; n++) begin
      for (int gap = 0; gap < dispatch_gap[n]; gap++) begin
        @(negedge clk);
        port_valid = 1'b0;
        since_start++;
      end
      forever begin
        @(negedge clk);
        if (in_ready && since_start >= 4) break;
        port_valid = 1'b0;
        since_start++;
      end
      since_start = 0;
      for (int beat = 0; beat < beats[n]; beat++) begin
        if (beat > 0) begin
          @(negedge clk);
          since_start++;
        end
        port_valid = 1'b1;
        port_data = packet[n][256 * beat +: 256];
        port_config = settings[n];
      end
    end
    @(negedge clk);
    port_valid = 1'b0;
  end

  // Memories
  logic [255:0] color_list [64];
  logic [39:0]  index_map [128];
  int           map_tiles_started = 0;
  int           tiles_released = 0;

  always @(posedge clk) begin
    if (cl_we) color_list[cl_waddr] <= cl_wdata;
    if (im_we) begin
      index_map[im_waddr] <= im_wdata;
      if (im_waddr[4:0] == 5'd0) begin
        if (im_waddr[6:5] != 2'(map_tiles_started)) begin
          $display("ERROR: index map tile %0d written to slot %0d", map_tiles_started, im_waddr[6:5]);
          errors++;
        end
        if (map_tiles_started >= tiles_released + 4) begin
          $display("ERROR: tile %0d written with %0d tiles unreleased", map_tiles_started, map_tiles_started - tiles_released);
          errors++;
        end
        map_tiles_started++;
      end
    end
  end

  // Gather stand-in: check on tile_decoded, release in order after a delay
  int decoded_count = 0;
  int decoded_cycle [TILES];
  int release_queue [$];
  int release_time [$];

  always @(negedge clk) begin
    tile_released = 1'b0;
    if (rst_n && tile_decoded) begin
      int n;
      int tile_errors;
      n = decoded_count;
      tile_errors = 0;
      decoded_cycle[n] = cycle;
      for (int c = 0; c < colors[n]; c++) begin
        logic [31:0] got;
        got = color_list[{4'(n), 2'(c / 8)}][32 * (c % 8) +: 32];
        if (got !== expected_color[n][c]) begin
          if (tile_errors < 4) $display("ERROR: tile %0d color %0d is %08x, expected %08x", n, c, got, expected_color[n][c]);
          tile_errors++;
        end
      end
      for (int word = 0; word < 32; word++) begin
        logic [39:0] got;
        got = index_map[{2'(n), 5'(word)}];
        if (got !== expected_word[n][word]) begin
          if (tile_errors < 4) $display("ERROR: tile %0d index word %0d is %010x, expected %010x", n, word, got, expected_word[n][word]);
          tile_errors++;
        end
      end
      errors += tile_errors;
      decoded_count++;
      release_queue.push_back(n);
      release_time.push_back(cycle + release_delay[n]);
    end
    if (release_queue.size() > 0 && cycle >= release_time[0]) begin
      void'(release_queue.pop_front());
      void'(release_time.pop_front());
      tile_released = 1'b1;
      tiles_released++;
    end
  end

  // End of test
  initial begin
    int interval;
    int throughput_errors;
    wait (rst_n);
    fork
      wait (decoded_count == TILES);
      begin
        repeat (40000) @(posedge clk);
        $display("ERROR: time-out with %0d of %0d tiles decoded", decoded_count, TILES);
        errors++;
      end
    join_any
    throughput_errors = 0;
    for (int n = THROUGHPUT_FIRST + 4; n <= THROUGHPUT_LAST; n++) begin
      interval = decoded_cycle[n] - decoded_cycle[n - 1];
      if (interval != 32) begin
        $display("ERROR: tiles %0d and %0d decoded %0d cycles apart", n - 1, n, interval);
        throughput_errors++;
      end
    end
    errors += throughput_errors;
    $display("tiles decoded %0d, steady interval %0d cycles, errors %0d",
             decoded_count, decoded_cycle[THROUGHPUT_LAST] - decoded_cycle[THROUGHPUT_LAST - 1], errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
