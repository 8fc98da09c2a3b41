// Core reset: rst_n synchronized to clk, plus one pipelined copy per slice
module cdec_reset_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic [3:0] slice_rst_n
);

  logic [1:0] sync_stage;
  logic [1:0] hold_stage;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // Two plain flops, so the core reset also asserts on a clk edge
  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], sync_stage[1]};
  end

  // The tester drives the core reset straight from the pin in scan test.
  assign core_rst_n = test_mode ? rst_n : hold_stage[1];

  // Per-slice copies
  always_ff @(posedge clk) begin
    slice_rst_n <= {4{core_rst_n}};
  end

endmodule
