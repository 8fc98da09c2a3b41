// 128x64 two-port register file with its MBIST collar

module cdec_ram_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        we,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        re,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        mbist_run,
  input  logic        mbist_clear,
  input  logic        mbist_write,
  input  logic        mbist_read,
  input  logic [6:0]  mbist_addr,
  input  logic        mbist_value,
  output logic        mbist_fail,
  output logic [31:0] mbist_signature
);

  logic [63:0] macro_rdata;
  logic [63:0] read_data;
  logic        bist_write;
  logic        bist_read;
  logic [63:0] bist_wdata;

  // The macro output is unknown in scan capture, so it is masked there
  assign read_data = macro_rdata & {64{~test_mode}};
  assign rdata     = read_data;

  // BIST multiplexer
  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [6:0]  macro_raddr;

  assign macro_wen   = mbist_run ? bist_write : we;
  assign macro_waddr = mbist_run ? mbist_addr : waddr;
  assign macro_wdata = mbist_run ? bist_wdata : wdata;
  assign macro_ren   = mbist_run ? bist_read : re;
  assign macro_raddr = mbist_run ? mbist_addr : raddr;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (macro_rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  cdec_mbist_collar #(
    .WIDTH (64),
    .DEPTH (128)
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
