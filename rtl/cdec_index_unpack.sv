// Index-map unpack: two pixel records a cycle into one index-map word
//
// A 128-bit window of two aligned 64-bit words and a bit offset walk the
// records of the tile, two a cycle, and the window takes the next word of the
// half whenever the offset passes 64. Each half has its own word address, so
// the first word of the next tile is prefetched into a staging register while
// the current tile still reads the other half, and at the tile change the
// window loads that word and the one after it in a single cycle. The records
// are then expanded to eight 5-bit sample indices.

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
  logic [1:0][4:0]        word_address;
  logic                   read_half;
  logic [63:0]            staging;
  logic [127:0]           window;
  logic [5:0]             offset;
  logic                   record_valid;
  logic [41:0]            record;
  logic [6:0]             record_address;

  logic [1:0][63:0]       port_data;
  logic [63:0]            fetched;
  logic [63:0]            prefetched;
  logic [63:0]            flag_candidates;
  logic [63:0]            shared_candidates;
  logic [63:0]            split_candidates;
  logic                   first_shared;
  logic                   second_shared;
  logic [6:0]             offset_next;
  logic                   crossing;

  // One read port a half
  assign half_words = rows;
  assign port_data[0] = half_words[0][word_address[0]];
  assign port_data[1] = half_words[1][word_address[1]];
  assign fetched = port_data[read_half];
  assign prefetched = port_data[prefetch_half];

  // Pair length
  assign flag_candidates = window[63:0];
  assign shared_candidates = window[69:6];
  assign split_candidates = window[84:21];
  assign first_shared = flag_candidates[offset];
  assign second_shared = first_shared ? shared_candidates[offset] : split_candidates[offset];

  always_comb begin
    case ({first_shared, second_shared})
      2'b11: offset_next = 7'(offset) + 7'd12;
      2'b00: offset_next = 7'(offset) + 7'd42;
      default: offset_next = 7'(offset) + 7'd27;
    endcase
  end

  assign crossing = offset_next[6];

  // Word addresses
  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (prefetch_address_valid && prefetch_half == half[0]) begin
        word_address[half] <= prefetch_word;
      end else if ((prefetch_data_valid && prefetch_half == half[0]) || (read_half == half[0] && (switch_tile || (active && crossing)))) begin
        word_address[half] <= word_address[half] + 5'd1;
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
    end else if (active) begin
      if (crossing) begin
        window <= {fetched, window[127:64]};
      end
      offset <= offset_next[5:0];
    end
  end

  // Record of the pixel pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= active;
    end
    record <= 42'(window >> offset);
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

endmodule
