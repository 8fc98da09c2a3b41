// Unit testbench of the top level's own units, with stand-in slices
module cdec_top_units_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic         rst_n = 1'b0;
  logic         l2_valid = 1'b0;
  logic         l2_ready;
  logic [255:0] l2_data = '0;
  logic         l2_last = 1'b0;
  logic [3:0]   rop_valid;
  logic [3:0]   rop_ready = '1;
  logic [255:0] rop_data [4];
  logic [3:0]   rop_last;
  logic         tdo;
  logic [15:0]  scan_out;

  cdec_top u_top (
    .clk (clk), .rst_n (rst_n),
    .l2_valid (l2_valid), .l2_ready (l2_ready), .l2_data (l2_data), .l2_last (l2_last),
    .rop0_valid (rop_valid[0]), .rop0_ready (rop_ready[0]), .rop0_data (rop_data[0]), .rop0_last (rop_last[0]),
    .rop1_valid (rop_valid[1]), .rop1_ready (rop_ready[1]), .rop1_data (rop_data[1]), .rop1_last (rop_last[1]),
    .rop2_valid (rop_valid[2]), .rop2_ready (rop_ready[2]), .rop2_data (rop_data[2]), .rop2_last (rop_last[2]),
    .rop3_valid (rop_valid[3]), .rop3_ready (rop_ready[3]), .rop3_data (rop_data[3]), .rop3_last (rop_last[3]),
    .tck (1'b0), .tms (1'b1), .tdi (1'b0), .tdo (tdo), .trst_n (1'b0),
    .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out)
  );

  // Reference
  typedef struct {
    logic [255:0] beats [$];
    logic [1:0]   config_value;
  } tile_t;

  typedef struct {
    logic [255:0] data;
    logic         last;
  } beat_t;

  beat_t  l2_queue [$];
  tile_t  expected [4][$];
  int     accepted_tiles;
  int     expected_errors;
  logic [1:0] model_config;
  int     failures;
  int     next_id;
  int     rop_tiles;
  int     rop_beat [4];
  longint cycle;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [127:0] fold(tile_t t);
    logic [127:0] f = '0;
    for (int b = 0; b < t.beats.size(); b++) f ^= t.beats[b][255:128] ^ t.beats[b][127:0] ^ 128'(b * 7919);
    return f;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] v;
    for (int i = 0; i < 8; i++) v[32*i +: 32] = $urandom;
    return v;
  endfunction

  // Queue one packet: kind, header length, beats actually sent, settings
  task automatic send_packet(input logic [1:0] kind, input int beats_m1, input int sent, input logic [1:0] settings);
    tile_t t;
    for (int b = 0; b < sent; b++) begin
      beat_t beat;
      beat.data = random_beat();
      if (b == 0) begin
        beat.data[1:0] = kind;
        beat.data[4:2] = 3'(beats_m1);
        beat.data[63:32] = 32'(next_id);
        if (kind == 2'd1) beat.data[33:32] = settings;
        next_id++;
      end
      beat.last = b == sent - 1;
      l2_queue.push_back(beat);
      t.beats.push_back(beat.data);
    end
    if (kind[1] || sent != beats_m1 + 1) begin
      expected_errors++;
    end else if (kind == 2'd1) begin
      model_config = settings;
    end else begin
      t.config_value = model_config;
      expected[accepted_tiles % 4].push_back(t);
      accepted_tiles++;
    end
  endtask

  // L2 driver: gap_percent of cycles idle
  int gap_percent;
  int l2_stalls;
  always @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      if (l2_valid && l2_ready) void'(l2_queue.pop_front());
      if (l2_valid && !l2_ready) begin
        l2_stalls++;
      end else if (l2_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        l2_valid <= 1'b1;
        l2_data <= l2_queue[0].data;
        l2_last <= l2_queue[0].last;
      end else begin
        l2_valid <= 1'b0;
      end
    end
  end

  // ROP checker
  int ready_percent = 100;
  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && rop_valid[s] && rop_ready[s]) begin
        if (expected[s].size() == 0) begin
          $display("FAIL stream %0d: beat with no tile expected", s);
          failures++;
        end else begin
          tile_t t;
          logic [255:0] want;
          t = expected[s][0];
          want = {fold(t), 50'd0, t.config_value, 4'(t.beats.size()), 8'(rop_beat[s]), t.beats[0][63:0]};
          if (rop_data[s] !== want || rop_last[s] !== (rop_beat[s] == 31)) begin
            $display("FAIL stream %0d tile id %0d beat %0d: got %h want %h", s, t.beats[0][63:32], rop_beat[s],
                     rop_data[s][127:0], want[127:0]);
            failures++;
          end
          if (rop_beat[s] == 31) begin
            void'(expected[s].pop_front());
            rop_beat[s] = 0;
            rop_tiles++;
            if ($test$plusargs("trace")) $display("%0d rop%0d last", cycle, s);
          end else begin
            rop_beat[s]++;
          end
        end
      end
    end
    for (int s = 0; s < 4; s++) rop_ready[s] <= $urandom_range(99) < ready_percent;
  end

  // Slot and read-port use
  int read_busy;
  always @(posedge clk) if (u_top.read_valid) read_busy++;
  always @(posedge clk) begin
    if (u_top.take && $test$plusargs("trace")) begin
      $display("%0d start slice %0d credit %b", cycle, u_top.u_dispatch.next_slice, u_top.u_dispatch.credit);
    end
  end

  function automatic int error_count();
    logic [7:0] g;
    logic [7:0] b;
    g = u_top.error_count_gray;
    for (int i = 0; i < 8; i++) b[i] = ^(g >> i);
    return int'(b);
  endfunction

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((l2_queue.size() > 0 || expected[0].size() + expected[1].size() + expected[2].size()
            + expected[3].size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (waited >= limit) begin
      $display("FAIL drain timed out: %0d beats queued, tiles left %0d %0d %0d %0d", l2_queue.size(),
               expected[0].size(), expected[1].size(), expected[2].size(), expected[3].size());
      failures++;
    end
  endtask

  // The count holds at 255 until core reset
  function automatic int held_errors();
    return (expected_errors > 255) ? 255 : expected_errors;
  endfunction

  task automatic check_errors(input string phase);
    if (error_count() != held_errors()) begin
      $display("FAIL %s: error count %0d, expected %0d", phase, error_count(), held_errors());
      failures++;
    end else begin
      $display("%s: error count %0d as expected", phase, error_count());
    end
  endtask

  // The model is cleared at the end of the reset, not at its first edge, where
  // the L2 driver and the ROP checker may still act on the old state.
  task automatic reset_all(input int cycles);
    rst_n <= 1'b0;
    repeat (cycles) @(posedge clk);
    l2_queue.delete();
    for (int s = 0; s < 4; s++) begin
      expected[s].delete();
      rop_beat[s] = 0;
    end
    accepted_tiles = 0;
    rop_tiles = 0;
    expected_errors = 0;
    model_config = 2'b00;
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);
  endtask

  // Check the ready port against the core reset every cycle
  always @(posedge clk) begin
    if (!u_top.core_rst_n && l2_ready === 1'b1 && $past(!u_top.core_rst_n)) begin
      $display("FAIL l2_ready high in core reset");
      failures++;
    end
  end

  initial begin
    int busy_start;
    gap_percent = 0;
    reset_all(16);

    // 1. directed framing cases
    send_packet(2'd0, 0, 1, 2'b00);        // 1-beat tile
    send_packet(2'd0, 7, 8, 2'b00);        // 8-beat tile
    send_packet(2'd1, 0, 1, 2'b01);        // swap_rb
    send_packet(2'd0, 3, 4, 2'b00);
    send_packet(2'd0, 3, 2, 2'b00);        // l2_last early
    send_packet(2'd0, 1, 4, 2'b00);        // l2_last late
    send_packet(2'd2, 2, 3, 2'b00);        // reserved kind
    send_packet(2'd3, 4, 2, 2'b00);        // reserved kind, early last too
    send_packet(2'd1, 0, 2, 2'b10);        // broken configuration, ignored
    send_packet(2'd0, 2, 3, 2'b00);
    send_packet(2'd1, 1, 2, 2'b10);        // two-beat configuration
    send_packet(2'd0, 7, 9, 2'b00);        // nine beats
    send_packet(2'd0, 7, 8, 2'b00);
    send_packet(2'd0, 0, 8, 2'b00);        // 1-beat header, 8 sent
    send_packet(2'd0, 5, 6, 2'b00);
    drain(5000);
    check_errors("directed");

    // 2. sustained 8-beat tiles, no bubbles allowed
    reset_all(16);
    l2_stalls = 0;
    for (int i = 0; i < 96; i++) send_packet(2'd0, 7, 8, 2'(i));
    wait (rop_tiles >= 4);
    begin
      int t0;
      int stalls0;
      longint c0;
      t0 = rop_tiles;
      c0 = cycle;
      stalls0 = l2_stalls;
      busy_start = read_busy;
      wait (rop_tiles >= t0 + 64);
      $display("sustained: %0d tiles in %0d cycles, %.2f cycles a tile, %0d L2 stalls, read port busy %0d of %0d cycles",
               rop_tiles - t0, cycle - c0, real'(cycle - c0) / real'(rop_tiles - t0), l2_stalls - stalls0,
               read_busy - busy_start, cycle - c0);
      if ((cycle - c0) > 64 * 8 + 8) begin
        $display("FAIL sustained rate");
        failures++;
      end
      if (read_busy - busy_start < 64 * 8) begin
        $display("FAIL read port idle during sustained run");
        failures++;
      end
      if (l2_stalls != stalls0) begin
        $display("FAIL L2 stalled during sustained run");
        failures++;
      end
    end
    drain(5000);
    check_errors("sustained");

    // 3. 1-beat tiles at full L2 rate: slices set the pace
    reset_all(16);
    for (int i = 0; i < 64; i++) send_packet(2'd0, 0, 1, 2'(i));
    drain(10000);
    check_errors("short tiles");

    // 4. ROP stopped: slices and all 16 slots fill, L2 waits
    reset_all(16);
    ready_percent = 0;
    for (int i = 0; i < 40; i++) begin
      int m1 = $urandom_range(7);
      send_packet(2'd0, m1, m1 + 1, 2'b00);
    end
    repeat (1500) @(posedge clk);
    $display("back-pressure: %0d tiles committed-not-released %0d, l2_ready %b", accepted_tiles,
             u_top.u_tile_buf.occupied, l2_ready);
    if (u_top.u_tile_buf.occupied != 16 || l2_ready) begin
      $display("FAIL buffer did not fill");
      failures++;
    end
    ready_percent = 100;
    drain(20000);
    check_errors("back-pressure");

    // 5. random packets, gaps, errors and ROP stalls
    reset_all(16);
    gap_percent = 20;
    ready_percent = 70;
    for (int i = 0; i < 600; i++) begin
      int r = $urandom_range(99);
      int m1 = $urandom_range(7);
      if (r < 70) send_packet(2'd0, m1, m1 + 1, 2'b00);
      else if (r < 82) send_packet(2'd1, m1 % 2, (m1 % 2) + 1, 2'($urandom));
      else if (r < 88) send_packet(2'($urandom_range(2, 3)), m1, $urandom_range(1, 8), 2'b00);
      else if (r < 94) send_packet(2'd0, m1, $urandom_range(1, 8), 2'b00);
      else send_packet(2'd1, m1, $urandom_range(1, 8), 2'($urandom));
    end
    drain(100000);
    check_errors("random");

    // 6. reset in traffic, then traffic from slice 0 again
    gap_percent = 0;
    ready_percent = 100;
    for (int i = 0; i < 40; i++) send_packet(2'd0, 7, 8, 2'b00);
    repeat (100) @(posedge clk);
    reset_all(16);
    for (int i = 0; i < 12; i++) send_packet(2'd0, 7, 8, 2'b00);
    drain(5000);
    check_errors("reset");

    // 7. error counter holds at 255
    reset_all(16);
    for (int i = 0; i < 254; i++) send_packet(2'd2, 0, 1, 2'b00);
    drain(5000);
    check_errors("254 drops");
    for (int i = 0; i < 6; i++) send_packet(2'd2, 0, 1, 2'b00);
    send_packet(2'd0, 0, 1, 2'b00);
    drain(5000);
    check_errors("held");

    // 8. MBIST start in traffic: L2 and ROP stop until core reset
    reset_all(16);
    for (int i = 0; i < 24; i++) send_packet(2'd0, 7, 8, 2'b00);
    repeat (120) @(posedge clk);
    force u_top.mbist_run = 1'b1;
    repeat (2) @(posedge clk);
    begin
      int moved;
      moved = 0;
      for (int i = 0; i < 50; i++) begin
        @(posedge clk);
        if (l2_ready !== 1'b0 || rop_valid !== 4'b0000) moved++;
      end
      if (moved != 0) begin
        $display("FAIL traffic during MBIST in %0d of 50 cycles", moved);
        failures++;
      end else begin
        $display("MBIST halt: l2_ready and ROP valids held low for 50 cycles");
      end
    end
    // A run ends only with a core reset, so the force is released once the
    // reset has reached the slices. Released earlier, the stand-ins would see
    // their cut tiles resume without mbist_run.
    rst_n <= 1'b0;
    repeat (8) @(posedge clk);
    release u_top.mbist_run;
    reset_all(16);
    for (int i = 0; i < 12; i++) send_packet(2'd0, 7, 8, 2'b01);
    drain(5000);
    check_errors("after MBIST");

    if (failures == 0) $display("PASS top units bench");
    else $fatal(1, "FAIL top units bench: %0d failures", failures);
    $finish;
  end

endmodule
