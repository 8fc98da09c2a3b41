// Ping-pong color list: two banks of 32 colors, written one row of eight colors at a time
module cdec_register_file (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          write_enable,
  input  logic          write_bank,
  input  logic [1:0]    write_word,
  input  logic [255:0]  write_data,
  input  logic          read_bank,
  output logic [1023:0] read_colors
);

  logic [1:0][1023:0] bank_colors;

  // One clock gate a row replaces 256 enable muxes. In shift every gate is open through scan_en.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar word = 0; word < 4; word++) begin : g_word
      logic         row_enable;
      logic         row_clk;
      logic [255:0] row;

      assign row_enable = write_enable && write_bank == bank && write_word == word;

      cdec_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (row_enable),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        row <= write_data;
      end

      assign bank_colors[bank][256*word +: 256] = row;
    end
  end

  // bank select as AND-OR, one AO22 a bit
  assign read_colors = (bank_colors[1] & {1024{read_bank}}) | (bank_colors[0] & {1024{!read_bank}});

endmodule
