// Register slice between a slice's out_ stream and its rop pins.
// Two entries with a registered ready toward the slice, so the stream keeps
// full rate. The entry under the write pointer is clocked whenever ready is
// high, through its own clock gate, so the incoming beat goes straight into
// its flops. rop_ready only moves pointers and flags, and rop_valid comes
// straight from a flop.
module cdec_output_slice
  import cdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 halt,
  input  logic                 scan_en,

  // From the slice
  input  logic                 slice_valid,
  output logic                 slice_ready,
  input  logic [BEAT_BITS-1:0] slice_data,
  input  logic                 slice_last,

  // ROP port
  output logic                 rop_valid,
  input  logic                 rop_ready,
  output logic [BEAT_BITS-1:0] rop_data,
  output logic                 rop_last
);

  logic [BEAT_BITS:0] entry [2];
  logic               write_pointer;
  logic               read_pointer;
  logic               push;
  logic               pop;
  logic               one_entry;
  logic               two_entries;

  assign push = slice_valid && slice_ready;
  assign pop = rop_valid && rop_ready;
  assign one_entry = rop_valid && slice_ready;
  assign two_entries = rop_valid && !slice_ready;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clock;
    logic [BEAT_BITS:0] stored;

    cdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_ready && write_pointer == 1'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {slice_last, slice_data};
    end

    assign entry[i] = stored;
  end

  // Occupancy as two flags: rop_valid (one or two) and slice_ready (not two)
  always_ff @(posedge clk) begin
    if (!rst_n || halt) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      slice_ready <= 1'b0;
      rop_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      slice_ready <= !(two_entries && !pop) && !(one_entry && push && !pop);
      rop_valid <= !(!rop_valid && !push) && !(one_entry && pop && !push);
    end
  end

  assign {rop_last, rop_data} = entry[read_pointer];

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) !(push && !slice_ready));

endmodule
