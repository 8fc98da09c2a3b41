// Color rebuild: previous color plus the sign-extended residuals

module cdec_color_rebuild (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            event_valid,
  input  logic            event_first,
  input  logic            event_last,
  input  logic [3:0][7:0] residual_field,
  input  logic [31:0]     base,
  input  logic [3:0][2:0] width_code,
  output logic            color_valid,
  output logic            color_first,
  output logic            color_last,
  output logic [31:0]     color
);

  logic [3:0][2:0] tile_width_code;
  logic [3:0][7:0] residual;

  // Width select and sign extension
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      case (tile_width_code[channel])
        3'd0: residual[channel] = 8'd0;
        3'd1: residual[channel] = {{7{residual_field[channel][0]}}, residual_field[channel][0]};
        3'd2: residual[channel] = {{6{residual_field[channel][1]}}, residual_field[channel][1:0]};
        3'd3: residual[channel] = {{5{residual_field[channel][2]}}, residual_field[channel][2:0]};
        3'd4: residual[channel] = {{4{residual_field[channel][3]}}, residual_field[channel][3:0]};
        3'd5: residual[channel] = {{3{residual_field[channel][4]}}, residual_field[channel][4:0]};
        3'd6: residual[channel] = {{2{residual_field[channel][5]}}, residual_field[channel][5:0]};
        default: residual[channel] = residual_field[channel];
      endcase
    end
  end

  // Widths of the tile, taken with the base color
  always_ff @(posedge clk) begin
    if (event_valid && event_first) begin
      tile_width_code <= width_code;
    end
  end

  // One-cycle color loop
  always_ff @(posedge clk) begin
    if (event_valid) begin
      for (int channel = 0; channel < 4; channel++) begin
        color[8 * channel +: 8] <= event_first ? base[8 * channel +: 8] : color[8 * channel +: 8] + residual[channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      color_valid <= 1'b0;
    end else begin
      color_valid <= event_valid;
    end
    color_first <= event_first;
    color_last <= event_last;
  end

endmodule
