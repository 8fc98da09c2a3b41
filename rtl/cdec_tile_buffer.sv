// Tile buffer: 16 slots of 8 beats, each beat striped over four macros.
// Slots form a FIFO with three pointers: the slot being written (which moves
// on commit), the next tile for dispatch and the oldest tile still being read.
// A tile that is never committed leaves its slot to the next one.
module cdec_tile_buffer
  import cdec_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // Write side, from the ingress
  input  logic                          write_valid,
  input  logic [2:0]                    write_beat,
  input  logic [BEAT_BITS-1:0]          write_data,
  input  logic                          write_commit,
  output logic [3:0]                    write_slot,
  output logic                          slot_free,

  // Read side, from dispatch
  output logic                          tile_available,
  output logic [3:0]                    head_slot,
  input  logic                          take,
  input  logic                          read_valid,
  input  logic [3:0]                    read_slot,
  input  logic [2:0]                    read_beat,
  input  logic                          read_last,
  output logic [BEAT_BITS-1:0]          read_data,

  // Memory BIST
  input  logic                          mbist_run,
  input  logic                          mbist_clear,
  input  logic                          mbist_write,
  input  logic                          mbist_read,
  input  logic [6:0]                    mbist_addr,
  input  logic                          mbist_value,
  output logic [RAMS-1:0]               mbist_fail,
  output logic [RAMS*SIGNATURE_BITS-1:0] mbist_signature
);

  // Slot pointers, one bit wider than the slot number
  logic [4:0] write_pointer;
  logic [4:0] head_pointer;
  logic [4:0] release_pointer;
  logic [4:0] occupied;
  logic       commit_now;
  logic       release_now;

  assign commit_now = write_valid && write_commit;
  assign release_now = read_valid && read_last;
  assign occupied = write_pointer - release_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      head_pointer <= 5'd0;
      release_pointer <= 5'd0;
    end else begin
      write_pointer <= write_pointer + 5'(commit_now);
      head_pointer <= head_pointer + 5'(take);
      release_pointer <= release_pointer + 5'(release_now);
    end
  end

  assign write_slot = write_pointer[3:0];
  assign head_slot = head_pointer[3:0];
  assign tile_available = write_pointer != head_pointer;

  // The ingress writes a new tile's first beat one cycle after it asks, so a
  // slot read out in this cycle counts as free and a commit in this cycle
  // counts as taken.
  assign slot_free = release_now
                     || occupied < 5'd15
                     || (occupied == 5'd15 && !commit_now);

  // Macros, one 64-bit quarter of the beat each
  logic [RAM_ADDR_BITS-1:0] write_address;
  logic [RAM_ADDR_BITS-1:0] read_address;

  assign write_address = {write_pointer[3:0], write_beat};
  assign read_address = {read_slot, read_beat};

  cdec_ram_128x64 u_ram0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .we              (write_valid),
    .waddr           (write_address),
    .wdata           (write_data[0*RAM_BITS +: RAM_BITS]),
    .re              (read_valid),
    .raddr           (read_address),
    .rdata           (read_data[0*RAM_BITS +: RAM_BITS]),
    .mbist_run       (mbist_run),
    .mbist_clear     (mbist_clear),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_value     (mbist_value),
    .mbist_fail      (mbist_fail[0]),
    .mbist_signature (mbist_signature[0*SIGNATURE_BITS +: SIGNATURE_BITS])
  );

  cdec_ram_128x64 u_ram1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .we              (write_valid),
    .waddr           (write_address),
    .wdata           (write_data[1*RAM_BITS +: RAM_BITS]),
    .re              (read_valid),
    .raddr           (read_address),
    .rdata           (read_data[1*RAM_BITS +: RAM_BITS]),
    .mbist_run       (mbist_run),
    .mbist_clear     (mbist_clear),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_value     (mbist_value),
    .mbist_fail      (mbist_fail[1]),
    .mbist_signature (mbist_signature[1*SIGNATURE_BITS +: SIGNATURE_BITS])
  );

  cdec_ram_128x64 u_ram2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .we              (write_valid),
    .waddr           (write_address),
    .wdata           (write_data[2*RAM_BITS +: RAM_BITS]),
    .re              (read_valid),
    .raddr           (read_address),
    .rdata           (read_data[2*RAM_BITS +: RAM_BITS]),
    .mbist_run       (mbist_run),
    .mbist_clear     (mbist_clear),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_value     (mbist_value),
    .mbist_fail      (mbist_fail[2]),
    .mbist_signature (mbist_signature[2*SIGNATURE_BITS +: SIGNATURE_BITS])
  );

  cdec_ram_128x64 u_ram3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .we              (write_valid),
    .waddr           (write_address),
    .wdata           (write_data[3*RAM_BITS +: RAM_BITS]),
    .re              (read_valid),
    .raddr           (read_address),
    .rdata           (read_data[3*RAM_BITS +: RAM_BITS]),
    .mbist_run       (mbist_run),
    .mbist_clear     (mbist_clear),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_value     (mbist_value),
    .mbist_fail      (mbist_fail[3]),
    .mbist_signature (mbist_signature[3*SIGNATURE_BITS +: SIGNATURE_BITS])
  );

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !(take && !tile_available));
  assert property (@(posedge clk) disable iff (!rst_n) occupied <= 5'd16);
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(write_valid && read_valid && write_address == read_address));

endmodule
