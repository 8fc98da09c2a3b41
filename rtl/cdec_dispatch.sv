// Dispatch: committed tiles go round-robin to the four slices, in order.
// The issue register drives the tile buffer's read port one beat a cycle, and
// the next tile starts in the cycle after the current tile's last beat, so
// the read port never idles between tiles. Read data is registered here and
// fans out on one beat bus with a valid per slice. A slice gets a new tile
// only when its registered credit is high and its hold-off has run out.
module cdec_dispatch
  import cdec_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       halt,

  // Tile buffer
  input  logic                       tile_available,
  input  logic [3:0]                 head_slot,
  input  logic [DESCRIPTOR_BITS-1:0] head_descriptor,
  output logic                       take,
  output logic                       read_valid,
  output logic [3:0]                 read_slot,
  output logic [2:0]                 read_beat,
  output logic                       read_last,
  input  logic [BEAT_BITS-1:0]       read_data,

  // Slices
  input  logic [SLICES-1:0]          slice_ready,
  output logic [SLICES-1:0]          slice_valid,
  output logic [BEAT_BITS-1:0]       slice_data,
  output logic [1:0]                 slice_config
);

  // Credits
  logic [SLICES-1:0] credit;
  logic [2:0]        holdoff [SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= slice_ready;
    end
  end

  // Issue
  logic [1:0] next_slice;
  logic [1:0] issue_slice;
  logic [1:0] issue_config;
  logic [2:0] issue_beats_m1;
  logic       tile_done;
  logic       start;
  logic       continue_tile;

  logic [2:0] head_beats_m1;
  logic [1:0] head_config;
  assign head_beats_m1 = head_descriptor[4:2];
  assign head_config = head_descriptor[1:0];

  assign tile_done = !read_valid || read_last;
  assign continue_tile = !halt && read_valid && !read_last;
  assign start = !halt && tile_done && tile_available
                 && credit[next_slice] && holdoff[next_slice] == 3'd0;
  assign take = start;

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      read_valid <= 1'b0;
      read_slot <= 4'd0;
      read_beat <= 3'd0;
      read_last <= 1'b0;
      issue_slice <= 2'd0;
      issue_config <= 2'b00;
      issue_beats_m1 <= 3'd0;
    end else if (continue_tile) begin
      read_beat <= read_beat + 3'd1;
      read_last <= read_beat + 3'd1 == issue_beats_m1;
    end else if (start) begin
      read_valid <= 1'b1;
      read_slot <= head_slot;
      read_beat <= 3'd0;
      read_last <= head_beats_m1 == 3'd0;
      issue_slice <= next_slice;
      issue_config <= head_config;
      issue_beats_m1 <= head_beats_m1;
    end else begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slice <= 2'd0;
    end else if (start) begin
      next_slice <= next_slice + 2'd1;
    end
  end

  // Hold-off after each start, until the slice's credit for the next tile
  // has had time to fall and reach the credit register
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        holdoff[s] <= 3'd0;
      end else if (start && next_slice == 2'(s)) begin
        holdoff[s] <= 3'(CREDIT_HOLDOFF);
      end else if (holdoff[s] != 3'd0) begin
        holdoff[s] <= holdoff[s] - 3'd1;
      end
    end
  end

  // Read data arrives one cycle after the read
  logic       data_valid;
  logic [1:0] data_slice;
  logic [1:0] data_config;

  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      data_valid <= 1'b0;
      data_slice <= 2'd0;
      data_config <= 2'b00;
    end else begin
      data_valid <= read_valid;
      data_slice <= issue_slice;
      data_config <= issue_config;
    end
  end

  // Beat bus register, placed at the dispatch end of the long bus
  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      slice_valid <= '0;
      slice_config <= 2'b00;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        slice_valid[s] <= data_valid && data_slice == 2'(s);
      end
      slice_config <= data_config;
    end
  end

  always_ff @(posedge clk) begin
    slice_data <= read_data;
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) (slice_valid & (slice_valid - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !(start && continue_tile));

endmodule
