// tck-domain copy of the MBIST results.
// done is synchronized into tck, and the pass flags and the selected signature
// are copied from the second tck cycle after it rises, when they have been
// stable for at least two tck cycles. The copy's done bit falls as soon as the
// synchronized done falls, so a core reset never reads as a pass. Test-Logic-Reset
// clears the copy as trst_n does, since a TAP may be reset by tms alone.

module cdec_tap_results (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tap_reset,
  input  logic         done,
  input  logic [11:0]  pass,
  input  logic [383:0] signatures,
  input  logic [3:0]   select,
  output logic [44:0]  result
);

  logic done_sync;
  logic done_seen;
  logic done_valid;
  logic [11:0] pass_copy;
  logic [31:0] signature_copy;
  logic [31:0] signature_selected;

  cdec_sync_async_reset u_done_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .async_in (done),
    .sync_out (done_sync)
  );

  assign signature_selected = (select <= 4'd11) ? signatures[32 * select +: 32] : 32'd0;

  // pass and signatures cross from clk without synchronizers. They are stable
  // from the clk edge that sets done, at least two tck edges before a load.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_seen      <= 1'b0;
      done_valid     <= 1'b0;
      pass_copy      <= '0;
      signature_copy <= '0;
    end else if (tap_reset) begin
      done_seen      <= 1'b0;
      done_valid     <= 1'b0;
      pass_copy      <= '0;
      signature_copy <= '0;
    end else begin
      done_seen <= done_sync;
      if (!done_sync) begin
        done_valid <= 1'b0;
      end else if (done_seen) begin
        done_valid     <= 1'b1;
        pass_copy      <= pass;
        signature_copy <= signature_selected;
      end
    end
  end

  assign result = {signature_copy, pass_copy, done_valid};

endmodule
