// Unit testbench of the gather side: bench-side SRAMs and decoder, random out_ready
module cdec_slice_gather_tb;

  parameter int GATHER_LANES = 8;
  parameter int TILES        = 600;
  parameter int SEGMENT      = 400;

  localparam int CYCLES_PER_TILE = 256 / GATHER_LANES;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         tile_decoded = 1'b0;
  logic         tile_released;
  logic         cl_re;
  logic [5:0]   cl_raddr;
  logic         cl_grant;
  logic [255:0] cl_rdata;
  logic         cl_we = 1'b0;
  logic [5:0]   cl_waddr = '0;
  logic [255:0] cl_wdata = '0;
  logic         im_re;
  logic [6:0]   im_raddr;
  logic [63:0]  im_rdata;
  logic         im_we = 1'b0;
  logic [6:0]   im_waddr = '0;
  logic [63:0]  im_wdata = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [255:0] out_data;
  logic         out_last;

  always #5 clk = !clk;

  cdec_slice_gather #(
    .GATHER_LANES (GATHER_LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tile_decoded  (tile_decoded),
    .tile_released (tile_released),
    .cl_re         (cl_re),
    .cl_raddr      (cl_raddr),
    .cl_grant      (cl_grant),
    .cl_rdata      (cl_rdata),
    .im_re         (im_re),
    .im_raddr      (im_raddr),
    .im_rdata      (im_rdata),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last)
  );

  assign cl_grant = cl_re && !cl_we;

  // tiles, known to the bench
  logic [31:0] tile_colors [TILES][32];
  logic [4:0]  tile_index  [TILES][256];

  // Bench SRAMs. Read data is valid for one cycle only and random otherwise.
  logic [255:0] color_memory [64];
  logic [63:0]  index_memory [128];

  always @(posedge clk) begin
    if (cl_we) color_memory[cl_waddr] <= cl_wdata;
    if (im_we) index_memory[im_waddr] <= im_wdata;
    cl_rdata <= cl_grant ? color_memory[cl_raddr] : {8{$urandom}};
    im_rdata <= im_re ? index_memory[im_raddr] : {$urandom, $urandom};
  end

  int cycle = 0;
  int errors = 0;
  int decoded = 0;
  int released = 0;
  int received = 0;
  int beat = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && tile_released) released <= released + 1;
    if (rst_n && im_re && im_we && im_raddr == im_waddr) begin
      $display("ERROR: index map read and write of one address at cycle %0d", cycle);
      errors++;
    end
  end

  // out_ready patterns, one a segment: 0 high, 1 random, 2 to 4 drops of 2, 3 and 10 cycles,
  // 5 alternate cycles
  int mode;
  int mode_cycle;
  assign mode = (cycle / SEGMENT) % 6;
  assign mode_cycle = cycle % SEGMENT;

  always @(negedge clk) begin
    case (mode)
      0: out_ready <= 1'b1;
      1: out_ready <= ($urandom % 3) != 0;
      2: out_ready <= (mode_cycle % 13) >= 2;
      3: out_ready <= (mode_cycle % 17) >= 3;
      4: out_ready <= (mode_cycle % 29) >= 10;
      default: out_ready <= mode_cycle[0];
    endcase
  end

  bit announce [int];

  always @(negedge clk) begin
    #1;
    tile_decoded <= announce.exists(cycle);
    if (announce.exists(cycle)) decoded++;
  end

  // bench decoder: at most four tiles in the index map that gather has not released
  task automatic decode_tile(input int tile);
    int colors;
    int words;
    int write_cycle [4];
    logic early;
    early = mode == 1;
    colors = ($urandom % 4 == 0) ? 1 + ($urandom % 32) : 32;
    words = (colors + 7) / 8;
    for (int c = 0; c < 32; c++) tile_colors[tile][c] = $urandom;
    for (int s = 0; s < 256; s++) tile_index[tile][s] = 5'($urandom % colors);
    for (int w = 0; w < 4; w++) write_cycle[w] = 8 * w + ($urandom % 8);

    while (tile - released >= 4) @(negedge clk);

    for (int c = 0; c < 32; c++) begin
      im_we    <= 1'b1;
      im_waddr <= {2'(tile), 5'(c)};
      for (int j = 0; j < 8; j++) im_wdata[5*j +: 5] <= tile_index[tile][8*c + j];
      im_wdata[63:40] <= '0;
      cl_we <= 1'b0;
      for (int w = 0; w < words; w++) begin
        if (write_cycle[w] == c) begin
          cl_we    <= 1'b1;
          cl_waddr <= {4'(tile), 2'(w)};
          for (int j = 0; j < 8; j++) cl_wdata[32*j +: 32] <= tile_colors[tile][8*w + j];
        end
      end
      // tile_decoded comes with the last writes or one cycle later
      if (c == 31) announce[cycle + (early ? 0 : 1)] = 1'b1;
      @(negedge clk);
    end
    im_we <= 1'b0;
    cl_we <= 1'b0;
  endtask

  initial begin
    repeat (16) @(negedge clk);
    rst_n <= 1'b1;
    for (int tile = 0; tile < TILES; tile++) begin
      decode_tile(tile);
      // slow decoding in the drop segments leaves the gather side empty now and then
      if (mode == 4) repeat ($urandom % 40) @(negedge clk);
    end
  end

  // read cycle of each index-map word, for the latency figure
  int read_cycle [128];
  int first_seen = -1;
  int latency_max = 0;
  int last_end = -1;
  int interval_min = 1 << 30;
  int interval_max = 0;
  logic backlog = 1'b0;
  logic         held_valid = 1'b0;
  logic [255:0] held_data;
  logic         held_last;

  always @(posedge clk) begin
    if (rst_n && im_re) read_cycle[im_raddr] <= cycle;
  end

  // checker
  always @(posedge clk) begin
    if (rst_n) begin

      if (held_valid && (!out_valid || out_data != held_data || out_last != held_last)) begin
        $display("ERROR: beat changed while refused at cycle %0d", cycle);
        errors++;
      end
      held_valid <= out_valid && !out_ready;
      held_data  <= out_data;
      held_last  <= out_last;

      if (out_valid && first_seen < 0) begin
        first_seen = cycle;
        if (mode == 0 && mode_cycle > 3 * CYCLES_PER_TILE) begin
          if (cycle - read_cycle[{2'(received), 5'(beat)}] > latency_max)
            latency_max = cycle - read_cycle[{2'(received), 5'(beat)}];
        end
      end

      if (out_valid && out_ready) begin
        if (received >= TILES) begin
          $display("ERROR: beat after the last tile at cycle %0d", cycle);
          errors++;
        end else begin
          for (int j = 0; j < 8; j++) begin
            logic [31:0] expected;
            expected = tile_colors[received][tile_index[received][8*beat + j]];
            if (out_data[32*j +: 32] != expected) begin
              if (errors < 20)
                $display("ERROR: tile %0d beat %0d sample %0d: %h, expected %h", received, beat, j, out_data[32*j +: 32], expected);
              errors++;
            end
          end
          if (out_last != (beat == 31)) begin
            $display("ERROR: tile %0d beat %0d: out_last %b", received, beat, out_last);
            errors++;
          end
        end
        first_seen = -1;
        if (beat == 31) begin
          // Tile rate while out_ready stays high, counted only where the next tile had been
          // decoded well ahead, so that the bench decoder does not set the rate.
          if (mode == 0 && mode_cycle > 3 * CYCLES_PER_TILE && last_end >= 0 && backlog) begin
            if (cycle - last_end < interval_min) interval_min = cycle - last_end;
            if (cycle - last_end > interval_max) interval_max = cycle - last_end;
          end
          last_end = cycle;
          backlog = decoded >= received + 3;
          beat = 0;
          received++;
        end else begin
          beat++;
        end
      end
    end
  end

  initial begin
    int limit;
    limit = TILES * CYCLES_PER_TILE * 6 + 10000;
    while (received < TILES && cycle < limit) @(posedge clk);
    repeat (50) @(posedge clk);
    if (received != TILES) begin
      $display("ERROR: %0d of %0d tiles received by cycle %0d", received, TILES, cycle);
      errors++;
    end
    if (interval_min != CYCLES_PER_TILE || interval_max != CYCLES_PER_TILE) begin
      $display("ERROR: cycles per tile %0d to %0d with out_ready high, expected %0d", interval_min, interval_max, CYCLES_PER_TILE);
      errors++;
    end
    if (latency_max > 6 || latency_max == 0) begin
      $display("ERROR: read to output latency %0d cycles", latency_max);
      errors++;
    end
    $display("FIGURE gather_lanes %0d", GATHER_LANES);
    $display("FIGURE cycles_per_tile %0d", interval_max);
    $display("FIGURE read_to_output_cycles %0d", latency_max);
    $display("%0d tiles, %0d cycles, %0d errors", received, cycle, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
