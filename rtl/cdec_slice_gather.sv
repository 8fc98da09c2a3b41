// Gather side of the slice. Index words are read from the index-map SRAM one a cycle, held in a
// two-entry index queue, expanded to colors by the gather lanes and sent through the output skid
// buffer. A read is issued only while at most four beats are in flight between the SRAM and the
// port, so every read has a register of its own to land in however the output stalls.
module cdec_slice_gather #(
  parameter int GATHER_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tile_decoded,
  output logic         tile_released,
  output logic         cl_re,
  output logic [5:0]   cl_raddr,
  input  logic         cl_grant,
  input  logic [255:0] cl_rdata,
  output logic         im_re,
  output logic [6:0]   im_raddr,
  /* verilator lint_off UNUSEDSIGNAL */
  // bits 63:40 of an index word are never written
  input  logic [63:0]  im_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last
);

  logic [1:0]    bank_ready;
  logic [1:0]    bank_taken;
  logic [1:0]    bank_released;
  logic          write_enable;
  logic          write_bank;
  logic [1:0]    write_word;
  logic [1023:0] colors;

  logic [1:0]    tile;
  logic [4:0]    word;
  logic          tile_end;
  logic          issue_bank;
  logic [2:0]    in_flight;
  logic          queue_room;

  logic          read_valid;
  logic          read_bank;
  logic          read_last;

  logic          head_valid;
  logic [39:0]   head_word;
  logic          head_bank;
  logic          head_last;
  logic          tail_valid;
  logic [39:0]   tail_word;
  logic          tail_bank;
  logic          tail_last;
  logic          index_pop;

  logic          beat_valid;
  logic          beat_ready;
  logic [255:0]  beat_data;
  logic          beat_last;

  // list load
  cdec_list_load u_list_load (
    .clk           (clk),
    .rst_n         (rst_n),
    .tile_decoded  (tile_decoded),
    .bank_taken    (bank_taken),
    .bank_released (bank_released),
    .bank_ready    (bank_ready),
    .cl_re         (cl_re),
    .cl_raddr      (cl_raddr),
    .cl_grant      (cl_grant),
    .write_enable  (write_enable),
    .write_bank    (write_bank),
    .write_word    (write_word)
  );

  cdec_register_file u_register_file (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_bank   (write_bank),
    .write_word   (write_word),
    .write_data   (cl_rdata),
    .read_bank    (head_bank),
    .read_colors  (colors)
  );

  // Beats in flight: the SRAM read, both index entries, the beat register and the two
  // output entries. Six places for at most five beats keeps one free for every read.
  assign in_flight = 3'(read_valid) + 3'(head_valid) + 3'(tail_valid)
                   + 3'(beat_valid) + 3'(out_valid) + 3'(!beat_ready);

  // An index word stays at the head for several cycles when there are fewer than eight lanes,
  // so a read then also needs the read stage and the queue to hold at most one word.
  if (GATHER_LANES < 8) begin : g_phased_room
    assign queue_room = 2'(read_valid) + 2'(head_valid) + 2'(tail_valid) <= 2'd1;
  end else begin : g_room
    assign queue_room = 1'b1;
  end

  // index read
  assign issue_bank = tile[0];
  assign tile_end   = word == 5'd31;
  assign im_re      = bank_ready[issue_bank] && in_flight <= 3'd4 && queue_room;
  assign im_raddr   = {tile, word};
  assign bank_taken = {im_re && tile_end && issue_bank, im_re && tile_end && !issue_bank};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile          <= '0;
      word          <= '0;
      read_valid    <= 1'b0;
      tile_released <= 1'b0;
    end else begin
      if (im_re) begin
        word <= word + 1'b1;
        if (tile_end) begin
          tile <= tile + 1'b1;
        end
      end
      read_valid    <= im_re;
      tile_released <= im_re && tile_end;
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= issue_bank;
    read_last <= tile_end;
  end

  // Index queue. The SRAM holds its read data for one cycle only, so the word lands in the
  // head entry, or in the tail entry while the head waits on the beat register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (index_pop) begin
      head_valid <= tail_valid || read_valid;
      tail_valid <= tail_valid && read_valid;
    end else if (head_valid) begin
      tail_valid <= tail_valid || read_valid;
    end else begin
      head_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (index_pop || !head_valid) begin
      head_word <= tail_valid ? tail_word : im_rdata[39:0];
      head_bank <= tail_valid ? tail_bank : read_bank;
      head_last <= tail_valid ? tail_last : read_last;
    end
  end

  always_ff @(posedge clk) begin
    if (index_pop || !tail_valid) begin
      tail_word <= im_rdata[39:0];
      tail_bank <= read_bank;
      tail_last <= read_last;
    end
  end

  assign bank_released = {index_pop && head_last && head_bank, index_pop && head_last && !head_bank};

  // gather lanes and output
  cdec_gather #(
    .GATHER_LANES (GATHER_LANES)
  ) u_gather (
    .clk         (clk),
    .rst_n       (rst_n),
    .index_valid (head_valid),
    .index_pop   (index_pop),
    .index_word  (head_word),
    .index_last  (head_last),
    .colors      (colors),
    .beat_valid  (beat_valid),
    .beat_ready  (beat_ready),
    .beat_data   (beat_data),
    .beat_last   (beat_last)
  );

  cdec_output_skid u_output_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   (beat_data),
    .in_last   (beat_last),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_last  (out_last)
  );

  index_queue_room: assert property (@(posedge clk) !rst_n || !read_valid || !tail_valid || index_pop);

endmodule
