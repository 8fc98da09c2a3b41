// Index-map unpack: two pixel records a cycle into one index-map word
//
// The records are kept in a window register that always starts at the next
// pixel pair, so the pair length (12, 27 or 42 bits) comes straight from two
// flag flops and the window only shifts by one of three amounts. New words are
// merged in above the valid bits whenever fewer than 84 remain, which keeps at
// least 42 bits ready in every cycle. The first word of the next tile is read
// from its own half and aligned ahead of time, while the current tile is
// still being unpacked, so the tiles follow each other with no idle cycle.

module cdec_index_unpack (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [1:0][7:0][255:0] rows,
  input  logic                   prefetch_half,
  input  logic                   prefetch_address_valid,
  input  logic [4:0]             prefetch_word,
  input  logic                   prefetch_data_valid,
  input  logic                   launch,
  input  logic                   launch_half,
  input  logic                   switch_tile,
  input  logic [5:0]             start_offset,
  input  logic                   active,
  input  logic [4:0]             count,
  input  logic [1:0]             map_tile,
  output logic                   im_we,
  output logic [6:0]             im_waddr,
  output logic [39:0]            im_wdata
);

  localparam int WINDOW = 136;
  localparam int PLACED = 148;
  localparam int MERGED = WINDOW + 30;

  logic [1:0][31:0]       word_select;
  logic                   read_half;
  logic [63:0]            first_word;
  logic [63:0]            next_word;
  logic [WINDOW-1:0]      window;
  logic [7:0]             fill;
  logic                   refill;
  logic                   record_valid;
  logic [41:0]            record;
  logic [6:0]             record_address;

  logic [1:0][63:0]       half_port;
  logic [63:0]            fetched;
  logic [63:0]            prefetched;
  logic [63:0]            merge_word;
  logic [PLACED-1:0]      placed;
  logic [WINDOW-1:0]      switch_combined;
  logic [MERGED-1:0]      merged;
  logic                   first_shared;
  logic                   second_shared;
  logic [7:0]             fill_base;
  logic [7:0]             fill_next;
  logic                   active_next;
  logic [WINDOW-1:0]      window_next;
  logic                   window_enable;
  logic                   window_clock;

  // One read port a half
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_port[half] = '0;
      for (int word = 0; word < 32; word++) begin
        half_port[half] |= {64{word_select[half][word]}} & rows[half][word / 4][64 * (word % 4) +: 64];
      end
    end
  end

  assign fetched = half_port[read_half];
  assign prefetched = half_port[prefetch_half];

  // Word selects
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (prefetch_address_valid && prefetch_half == half[0]) begin
        word_select[half] <= 32'd1 << prefetch_word;
      end else if (((prefetch_data_valid || launch) && prefetch_half == half[0]) || (refill && read_half == half[0])) begin
        word_select[half] <= {word_select[half][30:0], word_select[half][31]};
      end
    end
    if (launch) begin
      read_half <= launch_half;
    end
  end

  // First word of the next tile, shifted down to its first record
  always_ff @(posedge clk) begin
    if (prefetch_data_valid) begin
      first_word <= prefetched >> start_offset;
    end
  end

  // Word to merge next, read a cycle ahead; at launch it becomes the second
  // word of the next tile.
  always_ff @(posedge clk) begin
    if (launch) begin
      next_word <= prefetched;
    end else if (refill) begin
      next_word <= fetched;
    end
  end

  // Word merge above the valid bits. At launch the fill is set to the length
  // of the aligned first word, so that at the tile change the second word
  // lands right above it through the same merge.
  assign merge_word = refill ? next_word : 64'd0;
  assign placed = PLACED'(merge_word) << fill[6:0];
  assign switch_combined = WINDOW'(first_word) | placed[WINDOW-1:0];

  // Every pair takes at least 12 bits, so those are dropped here
  assign merged = MERGED'((PLACED - 12)'(window[WINDOW-1:12]) | placed[PLACED-1:12]);

  // Pair length from the two flags: 12, 27 or 42 bits
  assign first_shared = window[0];
  assign second_shared = first_shared ? window[6] : window[21];
  assign fill_base = refill ? fill + 8'd64 : fill;
  assign active_next = switch_tile || (active && count != 5'd31);

  always_comb begin
    if (switch_tile) begin
      window_next = switch_combined;
      fill_next = fill_base;
    end else if (first_shared && second_shared) begin
      window_next = merged[0 +: WINDOW];
      fill_next = fill_base - 8'd12;
    end else if (!first_shared && !second_shared) begin
      window_next = merged[30 +: WINDOW];
      fill_next = fill_base - 8'd42;
    end else begin
      window_next = merged[15 +: WINDOW];
      fill_next = fill_base - 8'd27;
    end
  end

  // Fill and refill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill <= 1'b0;
    end else if (launch) begin
      refill <= 1'b1;
    end else begin
      refill <= active_next && fill_next < 8'd84;
    end
    if (launch) begin
      fill <= 8'd64 - 8'(start_offset);
    end else if (switch_tile || active) begin
      fill <= fill_next;
    end
  end

  // Window, gated while no tile is unpacked
  assign window_enable = switch_tile || active;

  cdec_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window <= window_next;
  end

  // Record of the pixel pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= active;
    end
    record <= window[41:0];
    record_address <= {map_tile, count};
  end

  // Expansion to sample indices
  function automatic logic [19:0] pixel_indices(input logic [20:0] pixel);
    return pixel[0] ? {4{pixel[5:1]}} : pixel[20:1];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      im_we <= 1'b0;
    end else begin
      im_we <= record_valid;
    end
    im_waddr <= record_address;
    im_wdata <= {pixel_indices(record[0] ? record[26:6] : record[41:21]), pixel_indices(record[20:0])};
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && active && !switch_tile) begin
      pair_in_window: assert (fill >= 8'd42 && fill <= 8'(WINDOW));
      refill_when_short: assert (refill == (fill < 8'd84));
    end
  end

endmodule
