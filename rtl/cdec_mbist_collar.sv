// MBIST collar of one SRAM with range check, comparator and MISR.
// A read taken in cycle t returns data in t+1, where it is compared with the
// background and folded to 32 bits. Both results are registered, and the fail
// flag and the MISR update in t+2. Group k of the read word is multiplied by
// x^k mod P(x) before the groups are XORed, so solid backgrounds do not cancel.

module cdec_mbist_collar #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             mbist_run,
  input  logic             mbist_clear,
  input  logic             mbist_write,
  input  logic             mbist_read,
  input  logic [6:0]       mbist_addr,
  input  logic             mbist_value,
  input  logic [WIDTH-1:0] read_data,
  output logic             bist_write,
  output logic             bist_read,
  output logic [WIDTH-1:0] bist_wdata,
  output logic             mbist_fail,
  output logic [31:0]      mbist_signature
);

  localparam int GROUPS = WIDTH / 32;
  localparam logic [31:0] TAPS = 32'h0040_0007;

  // Operations inside the macro
  logic in_range;

  assign in_range   = 32'(mbist_addr) < DEPTH;
  assign bist_write = mbist_run & mbist_write & in_range;
  assign bist_read  = mbist_run & mbist_read & in_range;
  assign bist_wdata = {WIDTH{mbist_value}};

  // Read in flight
  logic read_pending;
  logic expected_value;

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_clear) begin
      read_pending   <= 1'b0;
      expected_value <= 1'b0;
    end else begin
      read_pending   <= bist_read;
      expected_value <= mbist_value;
    end
  end

  // Compare and weighted fold
  logic        mismatch;
  logic [31:0] folded;

  assign mismatch = read_data != {WIDTH{expected_value}};

  always_comb begin
    logic [31:0] term;
    folded = '0;
    for (int k = 0; k < GROUPS; k++) begin
      term = read_data[32*k +: 32];
      for (int j = 0; j < k; j++) begin
        term = {term[30:0], 1'b0} ^ (term[31] ? TAPS : 32'd0);
      end
      folded = folded ^ term;
    end
  end

  logic        mismatch_q;
  logic        folded_valid;
  logic [31:0] folded_q;

  always_ff @(posedge clk) begin
    if (!rst_n || mbist_clear) begin
      mismatch_q   <= 1'b0;
      folded_valid <= 1'b0;
      folded_q     <= '0;
    end else begin
      mismatch_q   <= read_pending & mismatch;
      folded_valid <= read_pending;
      if (read_pending) begin
        folded_q <= folded;
      end
    end
  end

  // Sticky fail flag
  always_ff @(posedge clk) begin
    if (!rst_n || mbist_clear) begin
      mbist_fail <= 1'b0;
    end else if (mismatch_q) begin
      mbist_fail <= 1'b1;
    end
  end

  cdec_misr u_misr (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (mbist_clear),
    .enable    (folded_valid),
    .data      (folded_q),
    .signature (mbist_signature)
  );

endmodule
