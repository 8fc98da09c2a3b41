// Memory BIST over the TAP on the top's final netlist with its four slices

`timescale 1ns / 1ps

module mbist_netlist_tb;

  localparam int CLK_PERIOD_PS = 943;
  localparam realtime TCK_PERIOD = 20.0;
  localparam int MACROS = 12;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 1296;
  localparam int READY_SETTLE = 16;
  localparam realtime TIME_LIMIT = 200_000.0;
  localparam logic [31:0] IDCODE = 32'h3CDEC001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TEST_MODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_START = 4'b0011;
  localparam logic [3:0] IR_MBIST_SELECT = 4'b0100;
  localparam logic [3:0] IR_MBIST_RESULT = 4'b0101;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;
  wire  tdo;
  wire  l2_ready;

  function automatic int plusarg_int(string name, int fallback);
    int value = fallback;
    void'($value$plusargs({name, "=%d"}, value));
    return value;
  endfunction

  // Clock periods and the core clock's first edge can be moved for the
  // timed runs, which hold clk low until the netlist has settled.
  int clk_period_ps = plusarg_int("clk_ps", CLK_PERIOD_PS);
  int clk_start_ps = plusarg_int("clk_start_ps", 0);
  int tck_period_ps = plusarg_int("tck_ps", int'(TCK_PERIOD * 1000.0));
  realtime tck_period = tck_period_ps * 1ps;

  // Whole picoseconds for each phase, because half of 943 ps would round to
  // 472 ps at this precision and give a 944 ps period. Clearing clk_enable
  // holds clk low.
  bit clk_enable = 1'b1;

  initial begin
    #(clk_start_ps * 1ps);
    forever begin
      #((clk_period_ps - clk_period_ps / 2) * 1ps);
      clk = clk_enable;
      #((clk_period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  always #(tck_period / 2) tck = ~tck;

  // L2 idle, every ROP port ready, scan off
  cdec_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .l2_valid   (1'b0),
    .l2_ready   (l2_ready),
    .l2_last    (1'b0),
    .l2_data    ('0),
    .rop0_ready (1'b1),
    .rop1_ready (1'b1),
    .rop2_ready (1'b1),
    .rop3_ready (1'b1),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   ()
  );

  int errors = 0;

  task automatic error(string message);
    errors++;
    $display("mbist_netlist: ERROR at %0.1f ns: %s", $realtime, message);
  endtask

  initial begin
    #(TIME_LIMIT);
    error($sformatf("no verdict within %0.0f ns", TIME_LIMIT));
    $fatal(1, "mbist_netlist: FAIL with %0d errors", errors);
  end

  // TAP access, driven on the falling edge of tck and sampled on the rising one
  realtime edge_time;
  realtime capture_time;
  realtime start_time;

  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    edge_time = $realtime;
    out = tdo;
  endtask

  task automatic tap_idle(int cycles);
    logic unused;
    repeat (cycles) begin
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(logic [3:0] code);
    logic [3:0] captured;
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index], captured[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (captured !== 4'b0001) begin
      error($sformatf("Capture-IR shifted out %b, not 0001", captured));
    end
  endtask

  // Capture-DR is left at the third edge from Run-Test/Idle
  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    capture_time = edge_time;
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  // tck edges from the one that left Update-DR of MBIST_START
  function automatic int edges_after_start(realtime when);
    return int'((when - start_time) / tck_period);
  endfunction

  // Expected results: the reference model's signatures, and for a macro whose
  // model reads zeros (+stuck=INSTANCE) a fail and the model's stuck signature
  logic [31:0] reference [2 * MACROS];
  logic [31:0] signature_expected [MACROS];
  logic [MACROS-1:0] pass_expected;
  string stuck = "";
  string expect_stuck = "";
  int stuck_macro = -1;

  function automatic int macro_index(string suffix);
    for (int ram = 0; ram < 4; ram++) begin
      if (suffix == $sformatf("u_tile_buf.u_ram%0d.u_macro", ram)) begin
        return ram;
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (suffix == $sformatf("u_slice%0d.u_color_ram.u_macro", slice)) begin
        return 4 + 2 * slice;
      end
      if (suffix == $sformatf("u_slice%0d.u_index_ram.u_macro", slice)) begin
        return 5 + 2 * slice;
      end
    end
    return -1;
  endfunction

  task automatic expect_results();
    reference[0] = '1;
    $readmemh("tests/cases/mbist.hex", reference);
    if (reference[2 * MACROS - 1] === 'x || reference[0] == '1) begin
      error("tests/cases/mbist.hex is not readable");
      $fatal(1, "mbist_netlist: FAIL");
    end
    void'($value$plusargs("stuck=%s", stuck));
    void'($value$plusargs("expect_stuck=%s", expect_stuck));
    cdec_sram_fault_pkg::stuck_instance = stuck;
    if (expect_stuck != "") begin
      stuck_macro = macro_index(expect_stuck);
      if (stuck_macro < 0) begin
        error($sformatf("+expect_stuck=%s names no macro", expect_stuck));
        $fatal(1, "mbist_netlist: FAIL");
      end
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      pass_expected[macro] = (macro != stuck_macro);
      signature_expected[macro] = reference[(macro == stuck_macro) ? MACROS + macro : macro];
    end
    $display("mbist_netlist: read data stuck at zero in '%s', expected to fail: macro %0d", stuck, stuck_macro);
  endtask

  function automatic logic [44:0] result_expected(int macro);
    return {signature_expected[macro], pass_expected, 1'b1};
  endfunction

  // l2_ready watched on every clk edge while ready_watch is set
  bit ready_watch = 1'b0;
  logic ready_expected;
  int ready_misses = 0;

  always @(posedge clk) begin
    if (ready_watch && l2_ready !== ready_expected) begin
      ready_misses++;
    end
  end

  // Steps shared by the scenarios

  task automatic power_up();
    logic [63:0] value;
    wait_clk(RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    #(2 * tck_period);

    // trst_n rises in the middle of the low phase of tck, clear of the
    // removal and recovery windows of the TAP's flops on either edge.
    @(negedge tck);
    #(tck_period / 4);
    trst_n = 1'b1;
    tap_reset_by_tms();

    tap_ir(IR_IDCODE);
    tap_dr(32, '0, value);
    if (value[31:0] !== IDCODE) begin
      error($sformatf("IDCODE %h, expected %h", value[31:0], IDCODE));
    end

    tap_ir(IR_TEST_MODE);
    tap_dr(1, 64'b0, value);
    if (value[0] !== 1'b0) begin
      error($sformatf("TEST_MODE reads %b after the TAP reset", value[0]));
    end

    tap_ir(IR_MBIST_RESULT);
    tap_dr(45, '0, value);
    if (value[0] !== 1'b0) begin
      error($sformatf("MBIST_RESULT reads done %b before a start", value[0]));
    end
  endtask

  realtime reset_time;

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    reset_time = $realtime;
    wait_clk(cycles);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic start_run();
    logic [63:0] value;
    tap_ir(IR_MBIST_START);
    tap_dr(1, 64'b1, value);
    start_time = edge_time;
  endtask

  // Whole scans of MBIST_RESULT until done
  task automatic wait_done();
    logic [63:0] value;
    int polls;
    tap_ir(IR_MBIST_RESULT);
    wait_clk(RUN_CYCLES);
    polls = 0;
    do begin
      tap_dr(45, '0, value);
      polls++;
    end while (value[0] !== 1'b1 && polls < 20);
    if (value[0] !== 1'b1) begin
      error($sformatf("MBIST never read as done, done bit %b after %0d polls", value[0], polls));
      $fatal(1, "mbist_netlist: FAIL with %0d errors", errors);
    end
    $display("mbist_netlist: done read %0.1f ns after the start", $realtime - start_time);
  endtask

  // Each macro's result, against the model or against zero results
  task automatic check_macros(bit results_zero);
    logic [63:0] value;
    logic [44:0] result;
    logic [44:0] expected;
    for (int macro = 0; macro < MACROS; macro++) begin
      tap_ir(IR_MBIST_SELECT);
      tap_dr(4, 64'(macro), value);
      tap_ir(IR_MBIST_RESULT);
      tap_dr(45, '0, value);
      result = value[44:0];
      expected = results_zero ? 45'h1 : result_expected(macro);
      $display("mbist_netlist: macro %2d done %b pass %b signature %h MBIST_RESULT 0x%0h", macro, result[0],
               result[macro + 1], result[44:13], result);
      if (result[0] !== 1'b1) begin
        error($sformatf("done low while macro %0d was read", macro));
      end
      if (result[12:1] !== expected[12:1]) begin
        error($sformatf("pass flags %b, expected %b", result[12:1], expected[12:1]));
      end
      if (result[44:13] !== expected[44:13]) begin
        error($sformatf("macro %0d signature %h, expected %h", macro, result[44:13], expected[44:13]));
      end
    end
  endtask

  // Scenarios

  // Start, then read every macro's signature
  task automatic run_signatures();
    start_run();
    wait_done();
    check_macros(1'b0);
  endtask

  // MBIST_RESULT loaded at once after the start, and its Capture-DR placed at
  // +capture_edge, where done must read +expect_done
  task automatic run_done_edge();
    logic [63:0] value;
    logic [44:0] expected;
    int capture_edge = 66;
    int expect_done = 1;
    int earliest;
    int edge_seen;
    void'($value$plusargs("capture_edge=%d", capture_edge));
    void'($value$plusargs("expect_done=%d", expect_done));

    start_run();
    tap_ir(IR_MBIST_RESULT);
    earliest = edges_after_start(edge_time) + 3;
    if (capture_edge < earliest) begin
      error($sformatf("Capture-DR can't come before tck edge %0d", earliest));
      $fatal(1, "mbist_netlist: FAIL with %0d errors", errors);
    end
    tap_idle(capture_edge - earliest);
    tap_dr(45, '0, value);
    edge_seen = edges_after_start(capture_time);
    $display("mbist_netlist: Capture-DR at tck edge %0d after MBIST_START reads done %b, MBIST_RESULT 0x%0h",
             edge_seen, value[0], value[44:0]);
    $display("mbist_netlist: Run-Test/Idle for %0d tck cycles after loading MBIST_RESULT", capture_edge - earliest);
    if (edge_seen != capture_edge) begin
      error($sformatf("Capture-DR came at tck edge %0d, not %0d", edge_seen, capture_edge));
    end
    if (value[0] !== expect_done[0]) begin
      error($sformatf("Capture-DR at tck edge %0d reads done %b, expected %b", edge_seen, value[0], expect_done[0]));
    end

    // The first capture that reads done holds the whole result
    expected = expect_done[0] ? result_expected(0) : 45'h0;
    if (value[44:0] !== expected) begin
      error($sformatf("MBIST_RESULT 0x%0h at tck edge %0d, expected 0x%0h", value[44:0], edge_seen, expected));
    end
  endtask

  // rst_n low in the middle of a run stops it for good, and a new start passes
  task automatic run_core_reset();
    logic [63:0] value;
    int reset_cycles = RESET_CYCLES;
    int scans = 0;
    realtime watch_end;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    start_run();
    wait_clk(RUN_CYCLES / 2);
    if (l2_ready !== 1'b0) begin
      error($sformatf("l2_ready %b in the middle of the run", l2_ready));
    end
    if (reset_cycles > 0) begin
      core_reset(reset_cycles);
      $display("mbist_netlist: rst_n low for %0d clk cycles from %0.1f ns after the start", reset_cycles,
               reset_time - start_time);
    end else begin
      $display("mbist_netlist: no core reset");
    end

    // Until a run restarted at the reset would have ended too
    wait_clk(READY_SETTLE);
    ready_expected = 1'b1;
    ready_watch = 1'b1;
    tap_ir(IR_MBIST_RESULT);
    watch_end = start_time + 3 * RUN_CYCLES * clk_period_ps / 1000.0;
    while ($realtime < watch_end) begin
      tap_dr(45, '0, value);
      scans++;
      $display("mbist_netlist: Capture-DR at tck edge %0d after MBIST_START reads MBIST_RESULT 0x%0h",
               edges_after_start(capture_time), value[44:0]);
      if (value[44:0] !== 45'h0) begin
        error($sformatf("MBIST_RESULT 0x%0h after the core reset, expected 0x0", value[44:0]));
      end
    end
    ready_watch = 1'b0;
    $display("mbist_netlist: %0d scans after the core reset", scans);
    $display("mbist_netlist: l2_ready differed from 1 at %0d clk edges after the core reset", ready_misses);
    if (ready_misses != 0) begin
      error($sformatf("l2_ready low at %0d clk edges after the core reset", ready_misses));
    end

    start_run();
    wait_done();
    check_macros(1'b0);
  endtask

  // test_mode set before the start and held through the run and readout
  task automatic run_test_mode();
    logic [63:0] value;
    int test_mode_value = 1;
    void'($value$plusargs("test_mode_value=%d", test_mode_value));

    tap_ir(IR_TEST_MODE);
    tap_dr(1, 64'(test_mode_value[0]), value);
    tap_dr(1, 64'(test_mode_value[0]), value);
    $display("mbist_netlist: TEST_MODE reads %b", value[0]);
    if (value[0] !== 1'b1) begin
      error($sformatf("TEST_MODE reads %b, expected 1", value[0]));
    end

    start_run();
    wait_done();
    check_macros(1'b1);

    tap_ir(IR_TEST_MODE);
    tap_dr(1, 64'b0, value);
    if (value[0] !== 1'b1) begin
      error($sformatf("TEST_MODE reads %b after the run, expected 1", value[0]));
    end
  endtask

  // Every data register read at Capture-DR and shifted through from tdi to
  // tdo, and the writable ones read back after Update-DR. PAD bits follow
  // each register, so the first PAD bits shifted in must come out at its end.
  localparam int PAD = 16;
  localparam logic [PAD-1:0] PAD_PATTERN = 16'hA5C3;

  task automatic register_access(string name, logic [3:0] code, int length, logic [63:0] written,
                                 logic [63:0] expected);
    logic [63:0] value;
    logic [63:0] mask;
    tap_ir(code);
    tap_dr(length + PAD, (written << PAD) | 64'(PAD_PATTERN), value);
    mask = (64'd1 << length) - 1;
    $display("mbist_netlist: %s reads 0x%0h, then 0x%0h after its %0d bits", name, value & mask,
             (value >> length) & 64'hFFFF, length);
    if ((value & mask) !== (expected & mask)) begin
      error($sformatf("%s reads 0x%0h, expected 0x%0h", name, value & mask, expected & mask));
    end
    if (((value >> length) & 64'hFFFF) !== 64'(PAD_PATTERN)) begin
      error($sformatf("%s shifted 0x%0h through from tdi, expected 0x%0h", name, (value >> length) & 64'hFFFF,
                      PAD_PATTERN));
    end
  endtask

  task automatic run_registers();
    localparam logic [3:0] IR_ERROR_COUNT = 4'b0110;
    localparam logic [3:0] IR_BYPASS = 4'b1111;
    localparam logic [3:0] IR_UNUSED = 4'b0111;
    register_access("IDCODE", IR_IDCODE, 32, 64'h0, 64'(IDCODE));
    register_access("BYPASS", IR_BYPASS, 1, 64'h1, 64'h0);
    register_access("BYPASS (code 0111)", IR_UNUSED, 1, 64'h1, 64'h0);

    // test_mode reaches core registers without a synchronizer and must not
    // change while clk runs, so clk stops around its updates as in a tester.
    @(negedge clk);
    clk_enable = 1'b0;
    register_access("TEST_MODE", IR_TEST_MODE, 1, 64'h1, 64'h0);
    register_access("TEST_MODE", IR_TEST_MODE, 1, 64'h0, 64'h1);
    register_access("TEST_MODE", IR_TEST_MODE, 1, 64'h0, 64'h0);
    #(2 * tck_period);
    clk_enable = 1'b1;

    register_access("MBIST_SELECT", IR_MBIST_SELECT, 4, 64'hA, 64'h0);
    register_access("MBIST_SELECT", IR_MBIST_SELECT, 4, 64'h5, 64'hA);
    register_access("MBIST_SELECT", IR_MBIST_SELECT, 4, 64'h0, 64'h5);
    register_access("MBIST_SELECT", IR_MBIST_SELECT, 4, 64'h0, 64'h0);
    register_access("MBIST_START", IR_MBIST_START, 1, 64'h0, 64'h0);
    register_access("MBIST_RESULT", IR_MBIST_RESULT, 45, 64'h1FFF_FFFF_FFFF, 64'h0);
    register_access("ERROR_COUNT", IR_ERROR_COUNT, 8, 64'hFF, 64'h0);
    register_access("IDCODE", IR_IDCODE, 32, 64'hFFFF_FFFF, 64'(IDCODE));
  endtask

  string scenario = "signatures";

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    $display("mbist_netlist: scenario %s", scenario);
    expect_results();
    power_up();

    case (scenario)
      "signatures": run_signatures();
      "done_edge":  run_done_edge();
      "core_reset": run_core_reset();
      "test_mode":  run_test_mode();
      "registers":  run_registers();
      default: begin
        error($sformatf("no scenario '%s'", scenario));
      end
    endcase

    if (errors == 0) begin
      $display("mbist_netlist: PASS");
      $finish;
    end
    $fatal(1, "mbist_netlist: FAIL with %0d errors", errors);
  end

endmodule
