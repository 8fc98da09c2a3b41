// Simulation model of the kit's fakeregfile_128x64 macro (1 read, 1 write port)

module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic        wclk,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  string instance_path;

  initial instance_path = $sformatf("%m");

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read data is held until the next read
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (cdec_sram_fault_pkg::is_stuck(instance_path)) begin
        rdata_out <= '0;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
