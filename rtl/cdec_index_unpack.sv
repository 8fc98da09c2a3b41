// Index-map unpack: two pixel records a cycle into one index-map word
//
// A 128-bit window of two aligned 64-bit words and a bit offset walk the
// records of the tile, two a cycle, and the window takes the next word of the
// half whenever the offset passes 64. Each half has its own one-hot word
// select, so the first word of the next tile is prefetched into a staging
// register while the current tile still reads the other half, and at the tile
// change the window loads that word and the one after it in a single cycle.
// The pair length loop runs on a one-hot copy of the offset, so the flags and
// the crossing come from AND-OR trees instead of the record shifter. The
// records are then expanded to eight 5-bit sample indices.

module cdec_index_unpack (
  input  logic                   clk,
  input  logic                   rst_n,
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

  logic [1:0][31:0][63:0] half_words;
  logic [1:0][31:0]       word_select;
  logic                   read_half;
  logic [63:0]            staging;
  logic [127:0]           window;
  logic [5:0]             offset;
  logic [63:0]            offset_select;
  logic                   record_valid;
  logic [41:0]            record;
  logic [6:0]             record_address;

  logic [1:0][63:0]       half_port;
  logic [63:0]            fetched;
  logic [63:0]            prefetched;
  logic [41:0]            pair;
  logic [72:0]            shifted_32;
  logic [56:0]            shifted_16;
  logic [48:0]            shifted_8;
  logic [44:0]            shifted_4;
  logic [42:0]            shifted_2;
  logic                   first_shared;
  logic                   second_shared;
  logic [1:0]             pair_shape;
  logic [6:0]             offset_next;
  logic [63:0]            offset_select_next;
  logic                   crossing;

  // One read port a half
  assign half_words = rows;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      half_port[half] = '0;
      for (int word = 0; word < 32; word++) begin
        half_port[half] |= {64{word_select[half][word]}} & half_words[half][word];
      end
    end
  end

  assign fetched = half_port[read_half];
  assign prefetched = half_port[prefetch_half];

  // Pair extraction, one shift stage an offset bit
  assign shifted_32 = offset[5] ? window[104:32] : window[72:0];
  assign shifted_16 = offset[4] ? shifted_32[72:16] : shifted_32[56:0];
  assign shifted_8 = offset[3] ? shifted_16[56:8] : shifted_16[48:0];
  assign shifted_4 = offset[2] ? shifted_8[48:4] : shifted_8[44:0];
  assign shifted_2 = offset[1] ? shifted_4[44:2] : shifted_4[42:0];
  assign pair = offset[0] ? shifted_2[42:1] : shifted_2[41:0];

  // Pair length: 12, 27 or 42 bits
  assign first_shared = |(offset_select & window[63:0]);
  assign second_shared = first_shared ? |(offset_select & window[69:6]) : |(offset_select & window[84:21]);
  assign pair_shape = {first_shared, second_shared};

  always_comb begin
    case (pair_shape)
      2'b11: begin
        offset_next = 7'(offset) + 7'd12;
        offset_select_next = {offset_select[51:0], offset_select[63:52]};
        crossing = |offset_select[63:52];
      end
      2'b00: begin
        offset_next = 7'(offset) + 7'd42;
        offset_select_next = {offset_select[21:0], offset_select[63:22]};
        crossing = |offset_select[63:22];
      end
      default: begin
        offset_next = 7'(offset) + 7'd27;
        offset_select_next = {offset_select[36:0], offset_select[63:37]};
        crossing = |offset_select[63:37];
      end
    endcase
  end

  // Word selects
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (prefetch_address_valid && prefetch_half == half[0]) begin
        word_select[half] <= 32'd1 << prefetch_word;
      end else if ((prefetch_data_valid && prefetch_half == half[0]) || (read_half == half[0] && (switch_tile || (active && crossing)))) begin
        word_select[half] <= {word_select[half][30:0], word_select[half][31]};
      end
    end
    if (launch) begin
      read_half <= launch_half;
    end
    if (prefetch_data_valid) begin
      staging <= prefetched;
    end
  end

  // Window and offset
  always_ff @(posedge clk) begin
    if (switch_tile) begin
      window <= {fetched, staging};
      offset <= start_offset;
      offset_select <= 64'd1 << start_offset;
    end else if (active) begin
      if (crossing) begin
        window <= {fetched, window[127:64]};
      end
      offset <= offset_next[5:0];
      offset_select <= offset_select_next;
    end
  end

  // Record of the pixel pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= active;
    end
    record <= pair;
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
    if (rst_n && active) begin
      offset_copies_agree: assert (offset_select == 64'd1 << offset);
      crossing_matches_offset: assert (crossing == offset_next[6]);
    end
  end

endmodule
