// L2 ingress with skid buffer, header parse, framing check and settings.
// Beats land in a two-entry skid buffer whose l2_ready is a register, and the
// oldest entry is parsed one beat a cycle against the header length and
// l2_last. Beats of tile packets go to the tile buffer's write register, and a
// tile is committed on its correct last beat. Broken and reserved packets are
// dropped and counted once in a Gray-coded counter, which holds at 255.
module cdec_ingress
  import cdec_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       halt,
  input  logic                       scan_en,

  // L2 stream
  input  logic                       l2_valid,
  output logic                       l2_ready,
  input  logic [BEAT_BITS-1:0]       l2_data,
  input  logic                       l2_last,

  // Tile buffer write
  input  logic                       slot_free,
  output logic                       write_valid,
  output logic [2:0]                 write_beat,
  output logic [BEAT_BITS-1:0]       write_data,
  output logic                       write_commit,
  output logic [DESCRIPTOR_BITS-1:0] write_descriptor,

  output logic [7:0]                 error_count_gray
);

  // Skid buffer
  logic [BEAT_BITS:0] entry [2];
  logic               write_pointer;
  logic               read_pointer;
  logic               skid_ready;
  logic               skid_valid;

  logic               push;
  logic               pop;
  logic [BEAT_BITS:0] head;
  logic [BEAT_BITS-1:0] head_data;
  logic               head_last;

  assign push = l2_valid && skid_ready;
  assign head = entry[read_pointer];
  assign head_data = head[BEAT_BITS-1:0];
  assign head_last = head[BEAT_BITS];

  // The entry under the write pointer is always free while l2_ready is high,
  // so it is clocked on l2_ready alone, through its own clock gate, and
  // l2_valid only moves the pointers. The L2 beat goes straight into flops.
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clock;
    logic [BEAT_BITS:0] stored;

    cdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_ready && write_pointer == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {l2_last, l2_data};
    end

    assign entry[i] = stored;
  end

  // Occupancy as two flags: skid_valid (one or two) and skid_ready (not two)
  logic one_entry;
  logic two_entries;
  assign one_entry = skid_valid && skid_ready;
  assign two_entries = skid_valid && !skid_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      skid_ready <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      skid_ready <= !(two_entries && !pop) && !(one_entry && push && !pop);
      skid_valid <= !(!skid_valid && !push) && !(one_entry && pop && !push);
    end
  end

  assign l2_ready = skid_ready;

  // Framing state
  logic       in_packet;
  logic [2:0] packet_beat;
  logic [2:0] packet_beats_m1;
  logic [1:0] packet_kind;
  logic       dropping;
  logic [1:0] pending_config;
  logic [1:0] config_value;

  // Header fields of the beat at the head
  logic       first;
  logic [1:0] kind;
  logic [2:0] beats_m1;
  logic [2:0] beat;
  logic       reserved;
  logic       at_end;
  logic       early_last;
  logic       missing_last;
  logic       accept;
  logic       error;
  logic       tile_beat;

  assign first = !in_packet;
  assign kind = first ? head_data[KIND_LSB +: 2] : packet_kind;
  assign beats_m1 = first ? head_data[BEATS_M1_LSB +: 3] : packet_beats_m1;
  assign beat = first ? 3'd0 : packet_beat;
  assign reserved = kind[1];
  assign at_end = beat == beats_m1;
  assign early_last = head_last && !at_end;
  assign missing_last = at_end && !head_last;
  assign accept = !dropping && !reserved && head_last && at_end;
  assign error = !dropping && (reserved || early_last || missing_last);
  assign tile_beat = !dropping && kind == KIND_TILE;

  // A tile starts only when the tile buffer has a slot for it, while other
  // packets need none.
  assign pop = skid_valid && !halt
               && !(first && head_data[KIND_LSB +: 2] == KIND_TILE && !slot_free);

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      in_packet <= 1'b0;
      dropping <= 1'b0;
    end else if (pop) begin
      in_packet <= !head_last;
      dropping <= !head_last && (dropping || reserved || missing_last);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_beat <= 3'd0;
      packet_beats_m1 <= 3'd0;
      packet_kind <= KIND_TILE;
      pending_config <= 2'b00;
    end else if (pop) begin
      packet_beat <= beat + 3'd1;
      packet_beats_m1 <= beats_m1;
      packet_kind <= kind;
      if (first) begin
        pending_config <= head_data[CONFIG_LSB +: 2];
      end
    end
  end

  // Configuration in force
  logic [1:0] next_config;
  assign next_config = first ? head_data[CONFIG_LSB +: 2] : pending_config;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_value <= 2'b00;
    end else if (pop && accept && kind == KIND_CONFIG) begin
      config_value <= next_config;
    end
  end

  // Tile buffer write register
  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      write_valid <= 1'b0;
      write_commit <= 1'b0;
    end else begin
      write_valid <= pop && tile_beat;
      write_commit <= pop && tile_beat && accept;
    end
  end

  // The data register loads in every cycle, since the tile buffer takes it
  // only with write_valid.
  always_ff @(posedge clk) begin
    if (pop) begin
      write_beat <= beat;
      write_descriptor <= {beats_m1, config_value};
    end
    write_data <= head_data;
  end

  // Error counter, Gray-coded so the TAP can sample it bit by bit
  logic [7:0] error_count;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      error_count[i] = ^(error_count_gray >> i);
    end
  end

  // The count holds at 255 until rst_n, so that a full count can't be read
  // as a low one. Gray 255 is 8'h80, which then stays still.
  logic error_count_full;
  assign error_count_full = error_count == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_count_gray <= 8'd0;
    end else if (pop && error && !error_count_full) begin
      error_count_gray <= (error_count + 8'd1) ^ ((error_count + 8'd1) >> 1);
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !skid_ready));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !skid_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(write_commit && !write_valid));

endmodule
