// 64x256 single-port SRAM with its MBIST collar

module cdec_ram_64x256 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         mbist_run,
  input  logic         mbist_clear,
  input  logic         mbist_write,
  input  logic         mbist_read,
  input  logic [6:0]   mbist_addr,
  input  logic         mbist_value,
  output logic         mbist_fail,
  output logic [31:0]  mbist_signature
);

  logic [255:0] macro_rdata;
  logic [255:0] read_data;
  logic         bist_write;
  logic         bist_read;
  logic [255:0] bist_wdata;

  // The macro output is unknown in scan capture, so it is masked there
  assign read_data = macro_rdata & {256{~test_mode}};
  assign rdata     = read_data;

  // BIST multiplexer
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;

  assign macro_ce    = mbist_run ? (bist_write | bist_read) : ce;
  assign macro_we    = mbist_run ? bist_write : we;
  assign macro_addr  = mbist_run ? mbist_addr[5:0] : addr;
  assign macro_wdata = mbist_run ? bist_wdata : wdata;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (macro_rdata)
  );

  cdec_mbist_collar #(
    .WIDTH (256),
    .DEPTH (64)
  ) u_collar (
    .clk             (clk),
    .rst_n           (rst_n),
    .mbist_run       (mbist_run),
    .mbist_clear     (mbist_clear),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_value     (mbist_value),
    .read_data       (read_data),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_wdata      (bist_wdata),
    .mbist_fail      (mbist_fail),
    .mbist_signature (mbist_signature)
  );

endmodule
