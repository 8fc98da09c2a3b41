// Unit testbench of the MBIST controller, collars and SRAM wrappers
//
// The controller drives one 128x64 wrapper directly, as the tile buffer does,
// and one 64x256 wrapper through a register on the way in and on the way out,
// as a slice does. The bench checks the functional ports and test_mode first,
// then compares every command on the bus with March C-, checks done, the pass
// flags and both signatures against the reference model's table (+mbist_hex),
// and repeats the run with each macro's read data stuck at zero. It also
// covers a start pulse still high when reset ends, a start during a run, a
// rerun without reset, and a core reset in mid-run.

module cdec_mbist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int OPERATIONS = 1280;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic start_tck = 1'b0;

  always #0.5 clk = ~clk;

  // Controller
  logic        mbist_run;
  logic        mbist_clear;
  logic        mbist_write;
  logic        mbist_read;
  logic [6:0]  mbist_addr;
  logic        mbist_value;
  logic [11:0] fail;
  logic        done;
  logic [11:0] pass;

  cdec_mbist_controller u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .start_tck   (start_tck),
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

  // Register file, wired as at the top
  logic        regfile_we = 1'b0;
  logic [6:0]  regfile_waddr = '0;
  logic [63:0] regfile_wdata = '0;
  logic        regfile_re = 1'b0;
  logic [6:0]  regfile_raddr = '0;
  logic [63:0] regfile_rdata;
  logic        regfile_fail;
  logic [31:0] regfile_signature;

  cdec_ram_128x64 u_ram_regfile (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .we              (regfile_we),
    .waddr           (regfile_waddr),
    .wdata           (regfile_wdata),
    .re              (regfile_re),
    .raddr           (regfile_raddr),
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

  // Color-list SRAM behind slice-like port registers
  logic        port_run;
  logic        port_clear;
  logic        port_write;
  logic        port_read;
  logic [6:0]  port_addr;
  logic        port_value;
  logic        color_fail;
  logic [31:0] color_signature;
  logic        color_fail_q;
  logic [31:0] color_signature_q;

  always_ff @(posedge clk) begin
    port_run          <= mbist_run;
    port_clear        <= mbist_clear;
    port_write        <= mbist_write;
    port_read         <= mbist_read;
    port_addr         <= mbist_addr;
    port_value        <= mbist_value;
    color_fail_q      <= color_fail;
    color_signature_q <= color_signature;
  end

  logic         color_ce = 1'b0;
  logic         color_we = 1'b0;
  logic [5:0]   color_addr = '0;
  logic [255:0] color_wdata = '0;
  logic [255:0] color_rdata;

  cdec_ram_64x256 u_ram_color (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .ce              (color_ce),
    .we              (color_we),
    .addr            (color_addr),
    .wdata           (color_wdata),
    .rdata           (color_rdata),
    .mbist_run       (port_run),
    .mbist_clear     (port_clear),
    .mbist_write     (port_write),
    .mbist_read      (port_read),
    .mbist_addr      (port_addr),
    .mbist_value     (port_value),
    .mbist_fail      (color_fail),
    .mbist_signature (color_signature)
  );

  assign fail = {10'd0, color_fail_q, regfile_fail};

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR: %s", message);
      errors++;
    end
  endtask

  // Expected March C- commands
  typedef struct packed {
    logic       write;
    logic [6:0] addr;
    logic       value;
  } operation_t;

  operation_t expected_ops[$];

  function automatic void add_element(input bit descending, input string ops);
    for (int step = 0; step < 128; step++) begin
      int address = descending ? 127 - step : step;
      for (int n = 0; n < ops.len(); n += 2) begin
        operation_t op;
        op.write = ops[n] == "w";
        op.addr  = 7'(address);
        op.value = ops[n + 1] == "1";
        expected_ops.push_back(op);
      end
    end
  endfunction

  // Bus monitor
  int op_count = 0;
  int op_errors = 0;
  int clear_count = 0;
  int done_cycle = 0;
  int clear_cycle = 0;
  int cycle = 0;
  logic done_previous = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (mbist_clear) begin
      clear_count++;
      clear_cycle = cycle;
    end
    if (mbist_write || mbist_read) begin
      check(!(mbist_write && mbist_read), "write and read in one cycle");
      check(mbist_run, "operation without mbist_run");
      if (op_count < expected_ops.size()) begin
        operation_t op;
        op = expected_ops[op_count];
        if (op.write != mbist_write || op.addr != mbist_addr || op.value != mbist_value) begin
          if (op_errors < 4) begin
            $display("ERROR: operation %0d is %s%0d at %0d, expected %s%0d at %0d", op_count,
                     mbist_write ? "w" : "r", mbist_value, mbist_addr,
                     op.write ? "w" : "r", op.value, op.addr);
          end
          op_errors++;
          errors++;
        end
      end
      op_count++;
    end
    if (done && !done_previous) begin
      done_cycle = cycle;
    end
    done_previous = done;
  end

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic start_pulse();
    @(negedge clk);
    start_tck = 1'b1;
    #20;
    start_tck = 1'b0;
  endtask

  task automatic run_and_wait(input string name);
    op_count = 0;
    clear_count = 0;
    start_pulse();
    fork
      wait (done);
      begin
        repeat (5000) @(posedge clk);
        $display("ERROR: %s: no done", name);
        errors++;
      end
    join_any
    disable fork;
    repeat (4) @(posedge clk);
    check(op_count == OPERATIONS, $sformatf("%s: %0d operations", name, op_count));
    check(clear_count == 1, $sformatf("%s: %0d clear cycles", name, clear_count));
    check(mbist_run, $sformatf("%s: mbist_run low after done", name));
  endtask

  logic [31:0] model_signatures [24];
  string mbist_hex;

  initial begin
    logic [31:0] good_regfile;
    logic [31:0] good_color;

    add_element(1'b0, "w0");
    add_element(1'b0, "r0w1");
    add_element(1'b0, "r1w0");
    add_element(1'b1, "r0w1");
    add_element(1'b1, "r1w0");
    add_element(1'b0, "r0");

    if (!$value$plusargs("mbist_hex=%s", mbist_hex)) begin
      $display("ERROR: +mbist_hex=FILE with the reference signatures is required");
      $finish;
    end
    $readmemh(mbist_hex, model_signatures);

    core_reset(16);
    repeat (4) @(negedge clk);

    // Functional ports and test_mode
    regfile_we = 1'b1;
    regfile_waddr = 7'd93;
    regfile_wdata = 64'h0123_4567_89AB_CDEF;
    color_ce = 1'b1;
    color_we = 1'b1;
    color_addr = 6'd41;
    color_wdata = {8{32'hA5C3_0F96}};
    @(negedge clk);
    regfile_we = 1'b0;
    regfile_re = 1'b1;
    regfile_raddr = 7'd93;
    color_we = 1'b0;
    @(negedge clk);
    regfile_re = 1'b0;
    color_ce = 1'b0;
    check(regfile_rdata == 64'h0123_4567_89AB_CDEF, "register file read");
    check(color_rdata == {8{32'hA5C3_0F96}}, "color-list read");
    color_ce = 1'b1;
    color_we = 1'b1;
    color_addr = 6'd2;
    color_wdata = '1;
    @(negedge clk);
    color_ce = 1'b0;
    color_we = 1'b0;
    check(color_rdata == {8{32'hA5C3_0F96}}, "color-list write changed read data");
    test_mode = 1'b1;
    #0.1;
    check(regfile_rdata == '0 && color_rdata == '0, "read data not zero in test_mode");
    test_mode = 1'b0;

    // A pulse that is high when reset ends starts nothing
    @(negedge clk);
    rst_n = 1'b0;
    start_tck = 1'b1;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    #20;
    start_tck = 1'b0;
    repeat (20) @(negedge clk);
    check(!mbist_run && op_count == 0, "pulse across reset release started a run");

    // Good run
    run_and_wait("good run");
    check(op_errors == 0, "command sequence differs from March C-");
    check(done_cycle - clear_cycle == OPERATIONS + 16, $sformatf("done %0d cycles after clear",
                                                                  done_cycle - clear_cycle));
    check(pass == 12'hFFF, $sformatf("good run pass flags %03x", pass));
    good_regfile = regfile_signature;
    good_color = color_signature_q;
    $display("SIGNATURE 128x64 %08x (model %08x)", good_regfile, model_signatures[0]);
    $display("SIGNATURE 64x256 %08x (model %08x)", good_color, model_signatures[4]);
    check(good_regfile == model_signatures[0], "128x64 signature differs from the model");
    check(good_color == model_signatures[4], "64x256 signature differs from the model");

    // Rerun without reset, with a start pulse in the middle
    op_count = 0;
    clear_count = 0;
    start_pulse();
    repeat (600) @(posedge clk);
    start_pulse();
    wait (done);
    repeat (4) @(posedge clk);
    check(op_count == OPERATIONS && clear_count == 1, "rerun with a second start");
    check(pass == 12'hFFF && regfile_signature == good_regfile && color_signature_q == good_color,
          "rerun results differ");

    // Stuck register file
    cdec_sram_fault_pkg::stuck_instance = "u_ram_regfile.u_macro";
    core_reset(16);
    check(!mbist_run && !done && pass == '0, "core reset left MBIST state");
    run_and_wait("stuck register file");
    $display("SIGNATURE 128x64 stuck %08x (model %08x)", regfile_signature, model_signatures[12]);
    check(pass == 12'hFFE, $sformatf("stuck register file pass flags %03x", pass));
    check(regfile_signature != good_regfile, "stuck register file gives the good signature");
    check(regfile_signature == model_signatures[12], "stuck 128x64 signature differs from the model");
    check(color_signature_q == good_color, "color list disturbed by the other macro");

    // Stuck color list
    cdec_sram_fault_pkg::stuck_instance = "u_ram_color.u_macro";
    core_reset(16);
    run_and_wait("stuck color list");
    $display("SIGNATURE 64x256 stuck %08x (model %08x)", color_signature_q, model_signatures[16]);
    check(pass == 12'hFFD, $sformatf("stuck color list pass flags %03x", pass));
    check(color_signature_q != good_color, "stuck color list gives the good signature");
    check(color_signature_q == model_signatures[16], "stuck 64x256 signature differs from the model");
    check(regfile_signature == good_regfile, "register file disturbed by the other macro");
    cdec_sram_fault_pkg::stuck_instance = "";

    // Core reset in mid-run
    core_reset(16);
    start_pulse();
    repeat (300) @(posedge clk);
    core_reset(16);
    repeat (2000) @(posedge clk);
    check(!mbist_run && !done && pass == '0, "reset in mid-run did not stop the run");

    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("PASS cdec_mbist_tb");
    end else begin
      $display("FAIL cdec_mbist_tb");
    end
    $finish;
  end

endmodule
