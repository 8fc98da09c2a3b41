// Per-slot tile descriptor: {beats_m1, force_alpha, swap_rb}
module cdec_descriptor_array
  import cdec_pkg::*;
(
  input  logic                       clk,
  input  logic                       write_enable,
  input  logic [3:0]                 write_slot,
  input  logic [DESCRIPTOR_BITS-1:0] write_value,
  input  logic [3:0]                 read_slot,
  output logic [DESCRIPTOR_BITS-1:0] read_value
);

  logic [DESCRIPTOR_BITS-1:0] entry [SLOTS];

  // An entry is read only after the commit that wrote it, so it needs no reset.
  always_ff @(posedge clk) begin
    if (write_enable) begin
      entry[write_slot] <= write_value;
    end
  end

  assign read_value = entry[read_slot];

endmodule
