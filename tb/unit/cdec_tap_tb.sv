// Unit testbench of the TAP, the result copy and an MBIST run started from it
//
// The bench first compares the TAP controller with its own model of the
// 16-state diagram over random TMS sequences, with trst_n pulses among them.
// It then reads the captured instruction, IDCODE after Test-Logic-Reset and
// BYPASS, writes and reads TEST_MODE, MBIST_SELECT and ERROR_COUNT (also
// while the count is incremented on clk), starts MBIST through MBIST_START on
// one wrapper of each kind, and reads MBIST_RESULT for several selects. It
// ends with a core reset during readout, after which the copy must read as not
// done within four tck cycles.

module cdec_tap_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  always #0.4715 clk = ~clk;

  logic        test_mode;
  logic        mbist_start;
  logic [3:0]  mbist_select;
  logic [44:0] mbist_result;
  logic [7:0]  error_count_gray = '0;

  cdec_tap u_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .test_mode        (test_mode),
    .tap_reset        (),
    .mbist_start      (mbist_start),
    .mbist_select     (mbist_select),
    .mbist_result     (mbist_result),
    .error_count_gray (error_count_gray)
  );

  // MBIST on two macros, the rest of the signatures filled with a marker
  logic         mbist_run;
  logic         mbist_clear;
  logic         mbist_write;
  logic         mbist_read;
  logic [6:0]   mbist_addr;
  logic         mbist_value;
  logic [11:0]  fail;
  logic         done;
  logic [11:0]  pass;
  logic [383:0] signatures;
  logic         regfile_fail;
  logic         color_fail;
  logic [31:0]  regfile_signature;
  logic [31:0]  color_signature;
  logic [63:0]  regfile_rdata;
  logic [255:0] color_rdata;

  cdec_mbist_controller u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_tck   (mbist_start),
    .mbist_run   (mbist_run),
    .mbist_clear (mbist_clear),
    .mbist_write (mbist_write),
    .mbist_read  (mbist_read),
    .mbist_addr  (mbist_addr),
    .mbist_value (mbist_value),
    .fail        (fail),
    .done        (done),
    .pass        (pass)
  );

  cdec_ram_128x64 u_ram_regfile (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .we              (1'b0),
    .waddr           (7'd0),
    .wdata           (64'd0),
    .re              (1'b0),
    .raddr           (7'd0),
    .rdata           (regfile_rdata),
    .mbist_run       (mbist_run),
    .mbist_clear     (mbist_clear),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_value     (mbist_value),
    .mbist_fail      (regfile_fail),
    .mbist_signature (regfile_signature)
  );

  cdec_ram_64x256 u_ram_color (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .ce              (1'b0),
    .we              (1'b0),
    .addr            (6'd0),
    .wdata           (256'd0),
    .rdata           (color_rdata),
    .mbist_run       (mbist_run),
    .mbist_clear     (mbist_clear),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_value     (mbist_value),
    .mbist_fail      (color_fail),
    .mbist_signature (color_signature)
  );

  assign fail = {7'd0, color_fail, 3'd0, regfile_fail};

  always_comb begin
    for (int m = 0; m < 12; m++) begin
      signatures[32 * m +: 32] = 32'hA000_0000 | 32'(m);
    end
    signatures[31:0] = regfile_signature;
    signatures[159:128] = color_signature;
  end

  cdec_tap_results u_results (
    .tck        (tck),
    .trst_n     (trst_n),
    .done       (done),
    .pass       (pass),
    .signatures (signatures),
    .select     (mbist_select),
    .result     (mbist_result)
  );

  // Error count on clk, kept in Gray code as the ingress keeps it
  localparam real CLK_PERIOD = 0.943;

  logic [7:0] error_count_clk = '0;
  real        bit_delay [8] = '{default: 0.0};
  int         count_total = 0;

  // Each bit reaches its synchronizer after a delay of its own, within the
  // crossing's bound of one clk period, so a tck edge can see part of a change.
  for (genvar i = 0; i < 8; i++) begin : g_error_wire
    always @(error_count_clk[i]) error_count_gray[i] <= #(bit_delay[i]) error_count_clk[i];
  end

  function automatic logic [7:0] gray(input int value);
    logic [7:0] binary;
    binary = 8'(value);
    return binary ^ (binary >> 1);
  endfunction

  task automatic count_up(input int edges, input int increments);
    repeat (edges) @(posedge clk);
    for (int n = 0; n < increments; n++) begin
      if (n > 0) @(posedge clk);
      count_total++;
      error_count_clk <= gray(count_total);
    end
  endtask

  // tck edges of a read that saw bits of an increment still on their way
  bit watching = 1'b0;
  int scan_edge = 0;
  int edges_in_flight [4] = '{default: 0};

  always @(posedge tck) begin
    scan_edge++;
    if (watching && scan_edge <= 3 && error_count_gray != error_count_clk) begin
      edges_in_flight[scan_edge]++;
    end
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  // TAP driver: inputs change on the falling edge, tdo is sampled on the rising edge
  task automatic tck_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #10;
    tck = 1'b1;
    tdo_value = tdo;
    #10;
    tck = 1'b0;
  endtask

  task automatic step(input logic tms_value);
    logic unused;
    tck_cycle(tms_value, 1'b0, unused);
  endtask

  task automatic reset_to_idle();
    repeat (5) step(1'b1);
    step(1'b0);
  endtask

  // From Run-Test/Idle to Run-Test/Idle
  task automatic scan(input bit instruction_scan, input int length, input logic [63:0] data_in,
                      output logic [63:0] data_out);
    logic bit_out;
    step(1'b1);
    if (instruction_scan) begin
      step(1'b1);
    end
    step(1'b0);
    step(1'b0);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    step(1'b1);
    step(1'b0);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    scan(1'b1, 4, 64'(code), out);
    captured = out[3:0];
  endtask

  task automatic set_ir(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
    check(captured == 4'b0001, $sformatf("Capture-IR gave %b", captured));
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    scan(1'b0, length, data_in, data_out);
  endtask

  // Read ERROR_COUNT while increments start offset ns after the scan leaves
  // Run-Test/Idle, one or a burst on successive clk edges. Every read must be
  // a count held in that time, and no read may be below the one before.
  int last_count = 0;
  int reads_before = 0;
  int reads_after = 0;
  int reads_between = 0;

  task automatic read_count_across(input real offset, input int increments);
    int          edges;
    real         phase;
    int          first;
    int          value;
    logic [63:0] out;

    edges = offset > 0.0 ? $rtoi(offset / CLK_PERIOD) + 1 : 1;
    phase = edges * CLK_PERIOD - offset;
    for (int i = 0; i < 8; i++) bit_delay[i] = $urandom_range(900, 0) / 1000.0;
    first = count_total;

    @(posedge clk);
    fork
      count_up(edges, increments);
    join_none
    #(phase);
    scan_edge = 0;
    watching = 1'b1;
    shift_dr(8, 64'h0, out);
    watching = 1'b0;

    value = -1;
    for (int count = first; count <= first + increments; count++) begin
      if (out[7:0] == 8'(count)) value = count;
    end
    if (value < 0) begin
      $display("ERROR: ERROR_COUNT read %0d with the count going from %0d to %0d, increments %0.2f ns after the scan start",
               out[7:0], first % 256, (first + increments) % 256, offset);
      errors++;
    end else begin
      if (value < last_count) begin
        $display("ERROR: ERROR_COUNT read %0d after %0d", value % 256, last_count % 256);
        errors++;
      end
      last_count = value;
      if (value == first) reads_before++;
      else if (value == first + increments) reads_after++;
      else reads_between++;
    end
    repeat (20) @(posedge clk);
  endtask

  // Reference state diagram, in the controller's state order
  function automatic logic [3:0] next_state(input logic [3:0] state, input logic tms_value);
    logic [3:0] table_0 [16] = '{4'd1, 4'd1, 4'd3, 4'd4, 4'd4, 4'd6, 4'd6, 4'd4,
                                 4'd1, 4'd10, 4'd11, 4'd11, 4'd13, 4'd13, 4'd11, 4'd1};
    logic [3:0] table_1 [16] = '{4'd0, 4'd2, 4'd9, 4'd5, 4'd5, 4'd8, 4'd7, 4'd8,
                                 4'd2, 4'd0, 4'd12, 4'd12, 4'd15, 4'd14, 4'd15, 4'd2};
    return tms_value ? table_1[state] : table_0[state];
  endfunction

  // mbist_start width in tck cycles
  int start_pulses = 0;
  int start_width = 0;

  always @(posedge tck) begin
    if (mbist_start) begin
      start_width++;
    end else if (start_width != 0) begin
      start_pulses++;
      check(start_width == 1, $sformatf("mbist_start high for %0d tck cycles", start_width));
      start_width = 0;
    end
  end

  initial begin
    logic [3:0]  model_state;
    logic [3:0]  captured;
    logic [63:0] out;
    int visits [16];
    string mbist_hex;
    logic [31:0] model_signatures [24];

    if (!$value$plusargs("mbist_hex=%s", mbist_hex)) begin
      $display("ERROR: +mbist_hex=FILE with the reference signatures is required");
      $finish;
    end
    $readmemh(mbist_hex, model_signatures);

    // trst_n falls after time 0, so that the controller sees the edge
    #5;
    trst_n = 1'b0;
    #20;
    trst_n = 1'b1;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;

    // State diagram against the model
    model_state = 4'd0;
    visits = '{default: 0};
    for (int n = 0; n < 4000; n++) begin
      logic tms_value;
      tms_value = ($urandom_range(0, 99) < 45);
      if (n % 997 == 500) begin
        #3 trst_n = 1'b0;
        #2 trst_n = 1'b1;
        model_state = 4'd0;
        check(u_tap.state == 0, "trst_n did not reset the controller");
      end
      step(tms_value);
      model_state = next_state(model_state, tms_value);
      visits[model_state]++;
      if (4'(u_tap.state) != model_state) begin
        $display("ERROR: step %0d state %0d, expected %0d", n, u_tap.state, model_state);
        errors++;
        model_state = 4'(u_tap.state);
      end
    end
    for (int s = 0; s < 16; s++) begin
      check(visits[s] > 0, $sformatf("state %0d never visited", s));
    end
    check(start_pulses == 0, "random walk sent a start pulse");

    // IDCODE after Test-Logic-Reset
    reset_to_idle();
    shift_dr(32, 64'h0, out);
    check(out[31:0] == 32'h3CDE_C001, $sformatf("IDCODE %08x", out[31:0]));

    // Capture-IR and BYPASS, also for an unlisted code
    shift_ir(4'b1111, captured);
    check(captured == 4'b0001, $sformatf("Capture-IR gave %b", captured));
    shift_dr(9, 64'h1AD, out);
    check(out[8:0] == 9'h15A, $sformatf("BYPASS shifted %03x", out[8:0]));
    set_ir(4'b1010);
    shift_dr(9, 64'h1AD, out);
    check(out[8:0] == 9'h15A, $sformatf("code 1010 shifted %03x", out[8:0]));
    set_ir(4'b0001);
    shift_dr(32, 64'h0, out);
    check(out[31:0] == 32'h3CDE_C001, "IDCODE after instruction scan");

    // TEST_MODE, cleared by Test-Logic-Reset
    set_ir(4'b0010);
    shift_dr(1, 64'h1, out);
    check(test_mode == 1'b1 && out[0] == 1'b0, "TEST_MODE write");
    shift_dr(1, 64'h1, out);
    check(out[0] == 1'b1, "TEST_MODE read back");
    reset_to_idle();
    check(test_mode == 1'b0, "Test-Logic-Reset left test_mode set");

    // ERROR_COUNT from Gray code
    @(posedge clk);
    count_total = 173;
    error_count_clk <= gray(count_total);
    #2;
    set_ir(4'b0110);
    shift_dr(8, 64'h0, out);
    check(out[7:0] == 8'd173, $sformatf("ERROR_COUNT %0d", out[7:0]));

    // ERROR_COUNT during increments. Single increments sweep the first three
    // tck edges of the scan finely (the synchronizer's sample, Capture-DR
    // entry and its exit) and the rest coarsely; bursts on every clk edge
    // cover the same edges. The count wraps through zero on the way.
    last_count = count_total;
    for (int edge_time = 10; edge_time <= 50; edge_time += 20) begin
      for (int step = -30; step <= 30; step++) begin
        read_count_across(edge_time + 0.05 * step, 1);
      end
    end
    for (int step = 0; step < 90; step++) begin
      read_count_across(-40.0 + 1.33 * step, 1);
    end
    for (int step = 0; step < 40; step++) begin
      read_count_across(-50.0 + 1.5 * step, 64);
    end
    $display("ERROR_COUNT under increments: %0d reads of the count before, %0d after, %0d inside a burst",
             reads_before, reads_after, reads_between);
    $display("ERROR_COUNT reads with bits on their way at tck edges 1 to 3 of the scan: %0d, %0d, %0d",
             edges_in_flight[1], edges_in_flight[2], edges_in_flight[3]);
    check(reads_before > 0 && reads_after > 0, "ERROR_COUNT reads did not straddle an increment");
    for (int n = 1; n <= 3; n++) begin
      check(edges_in_flight[n] > 0, $sformatf("no increment in flight at tck edge %0d of a read", n));
    end

    // Not done before a run
    set_ir(4'b0101);
    shift_dr(45, 64'h0, out);
    check(out[0] == 1'b0, "done before any run");

    // Start MBIST; a 0 sends nothing
    set_ir(4'b0011);
    shift_dr(1, 64'h0, out);
    check(start_pulses == 0 && !mbist_run, "MBIST_START with 0 started a run");
    shift_dr(1, 64'h1, out);
    repeat (3) step(1'b0);
    check(start_pulses == 1, "MBIST_START with 1 sent no pulse");
    wait (done);

    // Results for several selects
    for (int select = 0; select < 16; select++) begin
      logic [31:0] expected;
      expected = select == 0 ? model_signatures[0] : select == 4 ? model_signatures[4] :
                 select <= 11 ? (32'hA000_0000 | 32'(select)) : 32'd0;
      set_ir(4'b0100);
      shift_dr(4, 64'(select), out);
      shift_dr(4, 64'(select), out);
      check(out[3:0] == 4'(select), "MBIST_SELECT read back");
      set_ir(4'b0101);
      shift_dr(45, 64'h0, out);
      check(out[0] == 1'b1, $sformatf("select %0d: not done", select));
      check(out[12:1] == 12'hFFF, $sformatf("select %0d: pass %03x", select, out[12:1]));
      check(out[44:13] == expected, $sformatf("select %0d: signature %08x, expected %08x", select,
                                              out[44:13], expected));
      if (select == 0 || select == 4) begin
        $display("TAP signature select %0d: %08x", select, out[44:13]);
      end
    end

    // Core reset during readout reads as not done within four tck cycles
    fork
      begin
        #3;
        rst_n = 1'b0;
      end
    join_none
    shift_dr(45, 64'h0, out);
    repeat (4) step(1'b0);
    check(mbist_result[0] == 1'b0, "copy still done after core reset");
    check(out[0] == 1'b0 || out[12:1] == 12'hFFF || out[12:1] == 12'h000, "readout during reset");
    rst_n = 1'b1;
    shift_dr(45, 64'h0, out);
    check(out[0] == 1'b0, "done after core reset");

    // Failing run, then reset at each tck phase never reads done with a pass
    cdec_sram_fault_pkg::stuck_instance = "u_ram_color.u_macro";
    set_ir(4'b0011);
    shift_dr(1, 64'h1, out);
    wait (done);
    set_ir(4'b0101);
    shift_dr(45, 64'h0, out);
    check(out[0] && out[12:1] == 12'hFEF, $sformatf("stuck color list: done %0d pass %03x", out[0],
                                                     out[12:1]));
    for (int phase = 0; phase < 80; phase++) begin
      fork
        begin
          #0.1;
          repeat (phase) #1.3;
          rst_n = 1'b0;
        end
      join_none
      shift_dr(45, 64'h0, out);
      check(!(out[0] && out[5]), $sformatf("phase %0d: read done with a pass for the failing macro",
                                           phase));
      rst_n = 1'b1;
      set_ir(4'b0011);
      shift_dr(1, 64'h1, out);
      wait (done);
      set_ir(4'b0101);
    end

    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("PASS cdec_tap_tb");
    end else begin
      $display("FAIL cdec_tap_tb");
    end
    $finish;
  end

endmodule
