// Color-list word assembly
//
// Colors land one a cycle in the eight 32-bit slots of the assembly register,
// after the tile's settings are applied. A word is written to the color list
// in the cycle after its last slot is filled, ahead of any list-load read,
// because the next color lands in slot 0 of the same register at the end of
// that cycle. The last word of a tile is written even when it is not full.
// Each slot has a clock gate, so the slots need no enable multiplexer.

module cdec_color_assembly (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         color_valid,
  input  logic         color_first,
  input  logic         color_last,
  input  logic [31:0]  color,
  input  logic [1:0]   tile_config,
  input  logic [3:0]   tile_list,
  output logic         cl_we,
  output logic [5:0]   cl_waddr,
  output logic [255:0] cl_wdata
);

  logic [4:0]  color_count;
  logic [1:0]  list_config;
  logic [3:0]  list;

  logic [4:0]  color_index;
  logic [1:0]  settings;
  logic [31:0] configured;

  assign color_index = color_first ? 5'd0 : color_count;
  assign settings = color_first ? tile_config : list_config;

  // Tile settings
  always_comb begin
    configured = color;
    if (settings[0]) begin
      configured[7:0] = color[23:16];
      configured[23:16] = color[7:0];
    end
    if (settings[1]) begin
      configured[31:24] = 8'hff;
    end
  end

  // Gated slots
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        slot_enable;
    logic        slot_clock;
    logic [31:0] slot_color;

    assign slot_enable = color_valid && color_index[2:0] == slot[2:0];

    cdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_color <= configured;
    end

    assign cl_wdata[32 * slot +: 32] = slot_color;
  end

  // Word address
  always_ff @(posedge clk) begin
    if (color_valid) begin
      color_count <= color_index + 5'd1;
      cl_waddr <= {color_first ? tile_list : list, color_index[4:3]};
    end
    if (color_valid && color_first) begin
      list_config <= tile_config;
      list <= tile_list;
    end
  end

  // Word write, one cycle after completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cl_we <= 1'b0;
    end else begin
      cl_we <= color_valid && (color_index[2:0] == 3'd7 || color_last);
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n && cl_we && color_valid) begin
      pending_word_slots_untouched: assert (color_index[2:0] == 3'd0);
    end
  end

endmodule
