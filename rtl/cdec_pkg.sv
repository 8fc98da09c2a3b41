// Constants shared by the Lakelet-CDEC RTL
package cdec_pkg;

  // Stream and tile sizes
  localparam int BEAT_BITS = 256;
  localparam int SLICES = 4;
  localparam int SLOTS = 16;
  localparam int RAMS = 4;
  localparam int RAM_BITS = BEAT_BITS / RAMS;
  localparam int RAM_ADDR_BITS = 7;

  // Header fields
  localparam int KIND_LSB = 0;
  localparam int BEATS_M1_LSB = 2;
  localparam int CONFIG_LSB = 32;

  localparam logic [1:0] KIND_TILE = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;

  // Descriptor entry: {beats_m1, force_alpha, swap_rb}
  localparam int DESCRIPTOR_BITS = 5;

  // Memory BIST
  localparam int MACROS = 12;
  localparam int SIGNATURE_BITS = 32;

  // Dispatch waits this many cycles after starting a tile on a slice before
  // it looks at that slice's credit again, which covers the beat pipeline
  // (3 cycles), the slice's credit update (3) and the credit register (1).
  localparam int CREDIT_HOLDOFF = 6;

endpackage
