// Slice partition: decoder, color-list and index-map SRAMs, and the gather side
module cdec_slice #(
  parameter int GATHER_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains are stitched after placement
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [1:0]   in_config,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  input  logic         mbist_run,
  input  logic         mbist_clear,
  input  logic         mbist_write,
  input  logic         mbist_read,
  input  logic [6:0]   mbist_addr,
  input  logic         mbist_value,
  output logic [1:0]   mbist_fail,
  output logic [63:0]  mbist_signature
);

  logic         in_valid_q;
  logic [255:0] in_data_q;
  logic [1:0]   in_config_q;

  logic         mbist_run_q;
  logic         mbist_clear_q;
  logic         mbist_write_q;
  logic         mbist_read_q;
  logic [6:0]   mbist_addr_q;
  logic         mbist_value_q;

  logic         cl_we;
  logic [5:0]   cl_waddr;
  logic [255:0] cl_wdata;
  logic         cl_re;
  logic [5:0]   cl_raddr;
  logic         cl_grant;
  logic [255:0] cl_rdata;

  logic         im_we;
  logic [6:0]   im_waddr;
  logic [39:0]  im_wdata;
  logic         im_re;
  logic [6:0]   im_raddr;
  logic [63:0]  im_rdata;

  logic         tile_decoded;
  logic         tile_released;

  logic         color_fail;
  logic [31:0]  color_signature;
  logic         index_fail;
  logic [31:0]  index_signature;

  assign scan_out = '0;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q   <= in_data;
    in_config_q <= in_config;
  end

  // MBIST command and results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_run_q   <= 1'b0;
      mbist_clear_q <= 1'b0;
      mbist_write_q <= 1'b0;
      mbist_read_q  <= 1'b0;
      mbist_fail    <= '0;
    end else begin
      mbist_run_q   <= mbist_run;
      mbist_clear_q <= mbist_clear;
      mbist_write_q <= mbist_write;
      mbist_read_q  <= mbist_read;
      mbist_fail    <= {index_fail, color_fail};
    end
  end

  always_ff @(posedge clk) begin
    mbist_addr_q    <= mbist_addr;
    mbist_value_q   <= mbist_value;
    mbist_signature <= {index_signature, color_signature};
  end

  // decoder
  cdec_slice_decode u_decode (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid_q),
    .in_data       (in_data_q),
    .in_config     (in_config_q),
    .in_ready      (in_ready),
    .cl_we         (cl_we),
    .cl_waddr      (cl_waddr),
    .cl_wdata      (cl_wdata),
    .im_we         (im_we),
    .im_waddr      (im_waddr),
    .im_wdata      (im_wdata),
    .tile_decoded  (tile_decoded),
    .tile_released (tile_released)
  );

  // A color-list write always takes the single port, and a list-load read waits for a free cycle.
  assign cl_grant = cl_re && !cl_we;

  cdec_ram_64x256 u_color_ram (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .ce              (cl_we || cl_re),
    .we              (cl_we),
    .addr            (cl_we ? cl_waddr : cl_raddr),
    .wdata           (cl_wdata),
    .rdata           (cl_rdata),
    .mbist_run       (mbist_run_q),
    .mbist_clear     (mbist_clear_q),
    .mbist_write     (mbist_write_q),
    .mbist_read      (mbist_read_q),
    .mbist_addr      (mbist_addr_q),
    .mbist_value     (mbist_value_q),
    .mbist_fail      (color_fail),
    .mbist_signature (color_signature)
  );

  cdec_ram_128x64 u_index_ram (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .we              (im_we),
    .waddr           (im_waddr),
    .wdata           ({24'd0, im_wdata}),
    .re              (im_re),
    .raddr           (im_raddr),
    .rdata           (im_rdata),
    .mbist_run       (mbist_run_q),
    .mbist_clear     (mbist_clear_q),
    .mbist_write     (mbist_write_q),
    .mbist_read      (mbist_read_q),
    .mbist_addr      (mbist_addr_q),
    .mbist_value     (mbist_value_q),
    .mbist_fail      (index_fail),
    .mbist_signature (index_signature)
  );

  // gather side
  cdec_slice_gather #(
    .GATHER_LANES (GATHER_LANES)
  ) u_gather (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tile_decoded  (tile_decoded),
    .tile_released (tile_released),
    .cl_re         (cl_re),
    .cl_raddr      (cl_raddr),
    .cl_grant      (cl_grant),
    .cl_rdata      (cl_rdata),
    .im_re         (im_re),
    .im_raddr      (im_raddr),
    .im_rdata      (im_rdata),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last)
  );

endmodule
