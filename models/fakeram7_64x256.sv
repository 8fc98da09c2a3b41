// Simulation model of the kit's fakeram7_64x256 macro (single port)

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];
  string instance_path;

  initial instance_path = $sformatf("%m");

  // A write leaves the read data as it was
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      if (cdec_sram_fault_pkg::is_stuck(instance_path)) begin
        rd_out <= '0;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
