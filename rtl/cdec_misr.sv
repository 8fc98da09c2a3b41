// 32-bit MISR on P(x) = x^32 + x^22 + x^2 + x + 1

module cdec_misr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        enable,
  input  logic [31:0] data,
  output logic [31:0] signature
);

  localparam logic [31:0] TAPS = 32'h0040_0007;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      signature <= '0;
    end else if (enable) begin
      signature <= {signature[30:0], 1'b0} ^ (signature[31] ? TAPS : 32'd0) ^ data;
    end
  end

endmodule
