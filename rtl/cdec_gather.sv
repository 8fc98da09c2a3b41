// Gather lanes and the beat register. Each lane takes one 5-bit index of the head index word
// and selects that color of the active bank. With fewer than eight lanes an index word is
// gathered over several phases, each filling its own lanes of the 256-bit beat, and the beat
// becomes valid when the last phase is written.
module cdec_gather #(
  parameter int GATHER_LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          index_valid,
  output logic          index_pop,
  input  logic [39:0]   index_word,
  input  logic          index_last,
  input  logic [1023:0] colors,
  output logic          beat_valid,
  input  logic          beat_ready,
  output logic [255:0]  beat_data,
  output logic          beat_last
);

  localparam int PHASES     = 8 / GATHER_LANES;
  localparam int PHASE_BITS = PHASES > 1 ? $clog2(PHASES) : 1;

  logic                  phase_write;
  logic                  last_phase;
  logic [PHASE_BITS-1:0] phase;

  assign phase_write = index_valid && (!beat_valid || beat_ready);
  assign last_phase  = phase == PHASE_BITS'(PHASES - 1);
  assign index_pop   = phase_write && last_phase;

  // phase counter
  if (PHASES > 1) begin : g_phase
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= '0;
      end else if (phase_write) begin
        phase <= last_phase ? '0 : phase + 1'b1;
      end
    end
  end else begin : g_single_phase
    assign phase = '0;
  end

  // lanes
  for (genvar lane = 0; lane < GATHER_LANES; lane++) begin : g_lane
    logic [4:0]  index;
    logic [31:0] color;

    if (PHASES > 1) begin : g_index_select
      logic [PHASES-1:0][4:0] phase_index;
      for (genvar p = 0; p < PHASES; p++) begin : g_phase_index
        assign phase_index[p] = index_word[5*(p*GATHER_LANES + lane) +: 5];
      end
      assign index = phase_index[phase];
    end else begin : g_index_direct
      assign index = index_word[5*lane +: 5];
    end

    // The kit has no multiplexer cell, so the lane decodes its index once and the 32 bits are
    // AND-OR trees under that one-hot select, which map to AOI22 and NAND4 cells.
    logic [31:0] select;

    assign select = 32'd1 << index;

    always_comb begin
      color = '0;
      for (int c = 0; c < 32; c++) begin
        color = color | (colors[32*c +: 32] & {32{select[c]}});
      end
    end

    for (genvar p = 0; p < PHASES; p++) begin : g_slot
      always_ff @(posedge clk) begin
        if (phase_write && phase == PHASE_BITS'(p)) begin
          beat_data[32*(p*GATHER_LANES + lane) +: 32] <= color;
        end
      end
    end
  end

  // beat flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (index_pop) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  // Last is reset, although only read with valid, so that no control output is unknown after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_last <= 1'b0;
    end else if (index_pop) begin
      beat_last <= index_last;
    end
  end

  lane_count: assert property (@(posedge clk) GATHER_LANES == 4 || GATHER_LANES == 8);

endmodule
