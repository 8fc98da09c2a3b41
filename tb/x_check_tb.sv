// Four-state run of cdec_top from reset: no valid, ready or last output and no tdo may be unknown
module x_check_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // The specification's minimum reset lengths
  localparam int RESET_CYCLES = 16;
  localparam int TRST_CYCLES = 2;
  localparam int CHECK_CYCLES = 2000;
  localparam int SHIFT_CYCLES = 40;
  localparam int REPORT_LIMIT = 20;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         l2_valid = 1'b0;
  logic         l2_ready;
  logic [255:0] l2_data = '0;
  logic         l2_last = 1'b0;
  logic [3:0]   rop_valid;
  logic [3:0]   rop_ready = '1;
  logic [255:0] rop_data [4];
  logic [3:0]   rop_last;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         trst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // 943 ps and 20 ns
  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  always #10 tck = ~tck;

  cdec_top u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .l2_valid   (l2_valid),
    .l2_ready   (l2_ready),
    .l2_data    (l2_data),
    .l2_last    (l2_last),
    .rop0_valid (rop_valid[0]),
    .rop0_ready (rop_ready[0]),
    .rop0_data  (rop_data[0]),
    .rop0_last  (rop_last[0]),
    .rop1_valid (rop_valid[1]),
    .rop1_ready (rop_ready[1]),
    .rop1_data  (rop_data[1]),
    .rop1_last  (rop_last[1]),
    .rop2_valid (rop_valid[2]),
    .rop2_ready (rop_ready[2]),
    .rop2_data  (rop_data[2]),
    .rop2_last  (rop_last[2]),
    .rop3_valid (rop_valid[3]),
    .rop3_ready (rop_ready[3]),
    .rop3_data  (rop_data[3]),
    .rop3_last  (rop_last[3]),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Control outputs
  int checks = 0;
  int unknowns = 0;
  bit checking = 1'b0;

  task automatic check(string name, logic value);
    checks++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("x_check: %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      check("l2_ready", l2_ready);
      for (int port = 0; port < 4; port++) begin
        check($sformatf("rop%0d_valid", port), rop_valid[port]);
        check($sformatf("rop%0d_last", port), rop_last[port]);
      end
      check("tdo", tdo);
    end
  end

  // Resets
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (TRST_CYCLES) @(posedge tck);
    trst_n = 1'b1;
  end

  // TAP walk to Shift-DR and back, so that tdo also leaves its idle value
  initial begin
    wait (trst_n && rst_n);
    checking = 1'b1;
    @(negedge tck) tms = 1'b0;
    @(negedge tck) tms = 1'b1;
    @(negedge tck) tms = 1'b0;
    @(negedge tck) tms = 1'b0;
    repeat (SHIFT_CYCLES) @(negedge tck);
    @(negedge tck) tms = 1'b1;
    @(negedge tck) tms = 1'b1;
    @(negedge tck) tms = 1'b0;
  end

  initial begin
    wait (checking);
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("x_check: %0d checks, %0d unknown", checks, unknowns);
    if (checks == 0 || unknowns != 0) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
