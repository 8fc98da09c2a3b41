diff -ru a/tb/cdec_top_tb.sv b/tb/cdec_top_tb.sv
--- a/tb/cdec_top_tb.sv
+++ b/tb/cdec_top_tb.sv
@@ -685,11 +685,17 @@
     end
   endtask
 
+  // The counter holds at 255 until core reset. The model's count wraps, so
+  // it is compared with the bench's own count modulo 256 only.
+  function automatic int held_count(int count);
+    return (count > 255) ? 255 : count;
+  endfunction
+
   task automatic check_error_count(string when);
     logic [127:0] value;
     tap_read(IR_ERROR_COUNT, 8, value);
-    if (value[7:0] !== 8'(errors_expected)) begin
-      error($sformatf("ERROR_COUNT %0d %s, expected %0d", value[7:0], when, errors_expected));
+    if (value[7:0] !== 8'(held_count(framing_errors))) begin
+      error($sformatf("ERROR_COUNT %0d %s, expected %0d", value[7:0], when, held_count(framing_errors)));
     end
     if (8'(framing_errors) != 8'(errors_expected)) begin
       error($sformatf("the bench counts %0d framing errors %s, the model %0d", framing_errors, when,
@@ -705,9 +711,9 @@
     wait_clk(40);
     #(3.0 * TCK_PERIOD_NS);
     tap_read(IR_ERROR_COUNT, 8, value);
-    if (value[7:0] !== 8'(framing_errors)) begin
+    if (value[7:0] !== 8'(held_count(framing_errors))) begin
       error($sformatf("ERROR_COUNT %0d with L2 held before beat %0d of case %s, expected %0d",
-                      value[7:0], beat, case_name, 8'(framing_errors)));
+                      value[7:0], beat, case_name, held_count(framing_errors)));
     end
     l2_pause_at = 0;
   endtask
@@ -1034,10 +1040,203 @@
       check_error_count_at(beat);
     end
     wait_case();
-    check_error_count("after the drops case, which wraps the counter");
+    check_error_count("after the drops case, which fills the counter");
     core_reset(RESET_CYCLES, "short");
     wait_case();
     check_error_count("after core reset");
+    if ($test$plusargs("saturation")) begin
+      run_saturation();
+    end
+  endtask
+
+  // Saturation of the error count
+
+  logic [256:0] source_beats [L2_DEPTH];
+  int drop_boundary [L2_DEPTH];
+  int drops_built = 0;
+  int stream_length = 0;
+
+  function automatic void put_beat(logic last, logic [255:0] data);
+    stream_length++;
+    l2_beats[stream_length] = {last, data};
+  endfunction
+
+  // One dropped packet of a kind chosen at random: l2_last before beat
+  // beats_m1, no l2_last at beat beats_m1, or a reserved kind with any
+  // framing. Tile and configuration headers are both used, and a
+  // configuration packet sets both settings, so one that was not dropped
+  // changes the samples of the tiles after it.
+  function automatic void put_drop(int source_total);
+    logic [255:0] header;
+    int beats_m1;
+    int length;
+    header = source_beats[1 + random_below(source_total)][255:0];
+    case (random_below(3))
+      0: begin
+        beats_m1 = 1 + random_below(7);
+        header[1] = 1'b0;
+        length = 1 + random_below(beats_m1);
+      end
+      1: begin
+        beats_m1 = random_below(8);
+        header[1] = 1'b0;
+        length = beats_m1 + 2 + random_below(3);
+      end
+      default: begin
+        beats_m1 = random_below(8);
+        header[1] = 1'b1;
+        case (random_below(3))
+          0: length = 1 + random_below(beats_m1 + 1);
+          1: length = beats_m1 + 2 + random_below(3);
+          default: length = beats_m1 + 1;
+        endcase
+      end
+    endcase
+    header[0] = 1'(random_below(2));
+    header[4:2] = 3'(beats_m1);
+    header[33:32] = 2'b11;
+    put_beat(length == 1, header);
+    for (int beat = 1; beat < length; beat++) begin
+      put_beat(beat == length - 1, source_beats[1 + random_below(source_total)][255:0]);
+    end
+    drops_built++;
+    drop_boundary[drops_built] = stream_length + 1;
+  endfunction
+
+  // Rebuilds the loaded case with three to nine dropped packets before each
+  // of its packets, and more at the end up to `drops_wanted`. Dropped packets
+  // reach no slice, so the case's ROP beats still hold.
+  task automatic build_drop_stream(int drops_wanted);
+    int source_total;
+    int beat;
+    source_total = int'(l2_beats[0]);
+    for (int index = 1; index <= source_total; index++) begin
+      source_beats[index] = l2_beats[index];
+    end
+    stream_length = 0;
+    drops_built = 0;
+    beat = 1;
+    while (beat <= source_total) begin
+      repeat (3 + random_below(7)) begin
+        put_drop(source_total);
+      end
+      do begin
+        put_beat(source_beats[beat][256], source_beats[beat][255:0]);
+        beat++;
+      end while (!source_beats[beat - 1][256]);
+    end
+    while (drops_built < drops_wanted) begin
+      put_drop(source_total);
+    end
+    if (stream_length >= L2_DEPTH || int'(case_meta[0]) != 0) begin
+      error($sformatf("case %s can't carry the saturation drops", case_name));
+      finish_bench();
+    end
+    l2_beats[0] = 257'(stream_length);
+    case_meta[0] = 32'(drops_built);
+    case_name = {case_name, " with drops"};
+    $display("saturation stream: %0d L2 beats, %0d dropped packets, %0d good ones", stream_length, drops_built,
+             case_meta[1]);
+  endtask
+
+  // Holds L2 after drop `drops` and reads the count once it has crossed
+  task automatic check_held_count(int drops);
+    logic [127:0] value;
+    l2_pause_at = drop_boundary[drops];
+    wait (l2_next == l2_pause_at && !l2_valid);
+    wait_clk(40);
+    #(3.0 * TCK_PERIOD_NS);
+    tap_read(IR_ERROR_COUNT, 8, value);
+    if (framing_errors != drops) begin
+      error($sformatf("the bench counts %0d framing errors after drop %0d", framing_errors, drops));
+    end
+    if (value[7:0] !== 8'(held_count(drops))) begin
+      error($sformatf("ERROR_COUNT %0d with L2 held after drop %0d of %0d, expected %0d", value[7:0], drops,
+                      drops_built, held_count(drops)));
+    end
+    l2_pause_at = 0;
+  endtask
+
+  // A read in traffic returns a count between the bench's count four tck
+  // cycles before the scan and its count after it, and never less than the
+  // read before
+  task automatic check_count_in_traffic(inout int previous, inout int crossing_reads);
+    logic [127:0] value;
+    int earliest;
+    int latest;
+    earliest = framing_errors;
+    tap_idle(4);
+    tap_dr(8, '0, value);
+    latest = framing_errors;
+    if ($isunknown(value[7:0]) || int'(value[7:0]) < held_count(earliest) || int'(value[7:0]) > held_count(latest)
+        || int'(value[7:0]) < previous) begin
+      error($sformatf("ERROR_COUNT %0d in traffic, expected %0d to %0d and at least the %0d read before",
+                      value[7:0], held_count(earliest), held_count(latest), previous));
+    end
+    $display("DEBUG read %0d in %0d..%0d at %0t", value[7:0], earliest, latest, $realtime);
+    previous = int'(value[7:0]);
+    if (earliest != latest && latest >= 250 && earliest <= 260) begin
+      crossing_reads++;
+    end
+  endtask
+
+  task automatic run_saturation();
+    int held [9] = '{1, 100, 253, 254, 255, 256, 257, 300, 301};
+    int previous;
+    int reads;
+    int crossing_reads;
+    int beyond_reads;
+
+    // Reads with L2 held after chosen drops, and at the end
+    core_reset();
+    load_case("workload");
+    build_drop_stream(320);
+    @(negedge clk);
+    arm_case(10, 5);
+    foreach (held[index]) begin
+      check_held_count(held[index]);
+    end
+    check_held_count(drops_built);
+    wait_case();
+    check_error_count("after the saturation case");
+    core_reset();
+    wait_clk(20);
+    check_error_count("after core reset from a held count");
+
+    // Reads back to back while packets are dropped. L2 slows down around a
+    // count of 255, so that reads fall just before and after it.
+    load_case("workload");
+    build_drop_stream(320);
+    @(negedge clk);
+    arm_case(50, 5);
+    tap_ir(IR_ERROR_COUNT);
+    previous = 0;
+    reads = 0;
+    crossing_reads = 0;
+    beyond_reads = 0;
+    while (!case_complete()) begin
+      if (framing_errors >= 246 && framing_errors < 262) begin
+        l2_gap_percent = 98;
+      end else if (framing_errors >= 200 && framing_errors < 300) begin
+        l2_gap_percent = 90;
+      end else begin
+        l2_gap_percent = 50;
+      end
+      if (framing_errors > 256 && l2_next <= l2_total) begin
+        beyond_reads++;
+      end
+      check_count_in_traffic(previous, crossing_reads);
+      reads++;
+    end
+    $display("saturation in traffic: %0d reads, %0d with the count changing between 250 and 260, %0d beyond 256 drops with L2 running",
+             reads, crossing_reads, beyond_reads);
+    wait_case();
+    check_error_count("after the saturation case in traffic");
+
+    // The count starts again from 0 after core reset
+    core_reset(RESET_CYCLES, "errors", 15, 5);
+    wait_case();
+    check_error_count("after the errors case behind a held count");
   endtask
 
   // Core resets in mid-traffic at random clk phases, each at the minimum
