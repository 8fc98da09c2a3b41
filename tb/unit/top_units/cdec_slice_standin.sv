// Bench stand-in for cdec_slice: takes tiles on the credit, checks their
// framing, decodes in 32 cycles and sends 32 beats naming the tile.
module cdec_slice #(parameter int GATHER_LANES = 8) (
  input  logic         clk, rst_n, test_mode, scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [1:0]   in_config,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic         out_last,
  input  logic         mbist_run, mbist_clear, mbist_write, mbist_read,
  input  logic [6:0]   mbist_addr,
  input  logic         mbist_value,
  output logic [1:0]   mbist_fail,
  output logic [63:0]  mbist_signature
);
  assign scan_out = scan_in;
  assign mbist_fail = '0;
  assign mbist_signature = '0;

  typedef struct {
    logic [255:0] beats [8];
    int           count;
    logic [1:0]   config_value;
  } tile_t;

  logic         port_valid;
  logic [255:0] port_data;
  logic [1:0]   port_config;
  always_ff @(posedge clk) begin
    port_valid <= rst_n && in_valid;
    port_data <= in_data;
    port_config <= in_config;
  end

  tile_t receiving;
  int    remaining;
  tile_t halves [$];
  tile_t decoded [$];
  int    occupancy;
  int    decode_timer;
  logic  raw_ready;
  logic  delayed_ready;
  tile_t current;
  int    out_beat;
  logic  have_current;

  function automatic logic [127:0] fold(tile_t t);
    logic [127:0] f = '0;
    for (int b = 0; b < t.count; b++) f ^= t.beats[b][255:128] ^ t.beats[b][127:0] ^ 128'(b * 7919);
    return f;
  endfunction

  int tiles_received;
  int errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 0;
      halves.delete();
      decoded.delete();
      occupancy <= 0;
      decode_timer <= 0;
      raw_ready <= 1'b0;
      delayed_ready <= 1'b0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
      have_current <= 1'b0;
      out_beat <= 0;
    end else begin
      int occupancy_next;
      occupancy_next = occupancy;

      // receive
      if (port_valid) begin
        if (remaining == 0) begin
          if (occupancy >= 2 && !mbist_run) begin
            $error("%m: tile start with no free half");
            errors++;
          end
          receiving.count = int'(port_data[4:2]) + 1;
          receiving.config_value = port_config;
          receiving.beats[0] = port_data;
          occupancy_next++;
          if (receiving.count == 1) begin
            halves.push_back(receiving);
            remaining <= 0;
          end else begin
            remaining <= receiving.count - 1;
          end
        end else begin
          receiving.beats[receiving.count - remaining] = port_data;
          if (remaining == 1) halves.push_back(receiving);
          remaining <= remaining - 1;
        end
      end else if (remaining != 0 && !mbist_run) begin
        // a BIST run may cut a tile short
        $error("%m: gap inside a tile");
        errors++;
      end

      // decode: 32 cycles a tile, at most two decoded tiles waiting
      if (decode_timer == 1) begin
        decoded.push_back(halves.pop_front());
        occupancy_next--;
      end
      if (decode_timer > 1) begin
        decode_timer <= decode_timer - 1;
      end else if (halves.size() > 0 && decoded.size() < 2) begin
        decode_timer <= 32;
      end else begin
        decode_timer <= 0;
      end

      occupancy <= occupancy_next;
      raw_ready <= occupancy_next < 2;
      delayed_ready <= raw_ready;

      // output, 32 beats a tile, out_ready moves the beat directly
      if (!out_valid || out_ready) begin
        if (have_current || decoded.size() > 0) begin
          tile_t t;
          int beat;
          if (!have_current) begin
            t = decoded.pop_front();
            current <= t;
            beat = 0;
          end else begin
            t = current;
            beat = out_beat;
          end
          out_valid <= 1'b1;
          out_data <= {fold(t), 50'd0, t.config_value, 4'(t.count), 8'(beat), t.beats[0][63:0]};
          out_last <= beat == 31;
          have_current <= beat != 31;
          out_beat <= beat + 1;
          if (beat == 31) tiles_received++;
        end else begin
          out_valid <= 1'b0;
        end
      end
    end
  end

  // Credit falls three cycles after the first beat reaches the port, the
  // latest the slice may take.
  assign in_ready = delayed_ready;
endmodule
