// Output skid buffer: a main register that drives the port and one skid entry behind it.
// The port's ready goes straight to the main register's enable, while the upstream side sees
// only the skid flag, so a ready loop across the slice boundary costs no entries.
module cdec_output_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last
);

  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic         main_load;

  assign in_ready  = !skid_valid;
  assign main_load = out_ready || !out_valid;

  // valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_load) begin
      out_valid  <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid || in_valid;
    end
  end

  // main register
  always_ff @(posedge clk) begin
    if (main_load) begin
      out_data <= skid_valid ? skid_data : in_data;
      out_last <= skid_valid ? skid_last : in_last;
    end
  end

  // The skid entry loads whenever it is empty, so its enable never waits on out_ready.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_data;
      skid_last <= in_last;
    end
  end

  skid_behind_main: assert property (@(posedge clk) !rst_n || !skid_valid || out_valid);

endmodule
