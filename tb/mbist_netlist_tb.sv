// Memory BIST over the TAP on the top's final netlist with its four slices

`timescale 1ns / 1ps

module mbist_netlist_tb;

  localparam realtime CLK_PERIOD = 0.943;
  localparam realtime TCK_PERIOD = 20.0;
  localparam int MACROS = 12;
  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 1296;
  localparam logic [31:0] IDCODE = 32'h1CDEC001;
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

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // L2 idle, every ROP port ready, scan off
  cdec_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .l2_valid   (1'b0),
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

  // TAP access, driven on the falling edge of tck and sampled on the rising one
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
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

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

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

  initial begin
    logic [63:0] value;
    logic [44:0] result;
    realtime start_ns;
    int polls;

    expect_results();

    // both resets, then the TAP to Run-Test/Idle
    wait_clk(RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    #(2 * TCK_PERIOD);
    @(negedge tck);
    trst_n = 1'b1;
    tap_reset_by_tms();

    tap_ir(IR_IDCODE);
    tap_dr(32, '0, value);
    if (value[31:0] !== IDCODE) begin
      error($sformatf("IDCODE %h, expected %h", value[31:0], IDCODE));
    end

    tap_ir(IR_TEST_MODE);
    tap_dr(1, 64'b0, value);

    tap_ir(IR_MBIST_RESULT);
    tap_dr(45, '0, value);
    if (value[0] !== 1'b0) begin
      error($sformatf("MBIST_RESULT reads done %b before a start", value[0]));
    end

    // start, then poll until done
    tap_ir(IR_MBIST_START);
    tap_dr(1, 64'b1, value);
    start_ns = $realtime;
    tap_ir(IR_MBIST_RESULT);
    wait_clk(RUN_CYCLES);
    polls = 0;
    do begin
      tap_dr(45, '0, value);
      result = value[44:0];
      polls++;
    end while (result[0] !== 1'b1 && polls < 20);
    if (result[0] !== 1'b1) begin
      error($sformatf("MBIST never read as done, done bit %b after %0d polls", result[0], polls));
      $fatal(1, "mbist_netlist: FAIL");
    end
    $display("mbist_netlist: done read %0.1f ns after the start", $realtime - start_ns);

    // each macro's result
    for (int macro = 0; macro < MACROS; macro++) begin
      tap_ir(IR_MBIST_SELECT);
      tap_dr(4, 64'(macro), value);
      tap_ir(IR_MBIST_RESULT);
      tap_dr(45, '0, value);
      result = value[44:0];
      $display("mbist_netlist: macro %2d done %b pass %b signature %h", macro, result[0], result[macro + 1],
               result[44:13]);
      if (result[0] !== 1'b1) begin
        error($sformatf("done low while macro %0d was read", macro));
      end
      if (result[12:1] !== pass_expected) begin
        error($sformatf("pass flags %b, expected %b", result[12:1], pass_expected));
      end
      if (result[44:13] !== signature_expected[macro]) begin
        error($sformatf("macro %0d signature %h, expected %h", macro, result[44:13], signature_expected[macro]));
      end
    end

    if (errors == 0) begin
      $display("mbist_netlist: PASS");
      $finish;
    end
    $fatal(1, "mbist_netlist: FAIL with %0d errors", errors);
  end

endmodule
