// Capture of generated stuck-at patterns on the slice netlist: load through the chains, one capture pulse, unload

`timescale 1ns / 1ps

module atpg_capture_tb;

  localparam int CHAINS = 4;
  localparam int INPUTS = 272;
  localparam int OUTPUTS = 329;
  localparam int MAX_CYCLES = 1 << 18;
  localparam realtime PERIOD = 10.0;

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [INPUTS-1:0] inputs = '0;
  wire  [CHAINS-1:0] scan_out;

  wire         in_ready;
  wire         out_last;
  wire         out_valid;
  wire [1:0]   mbist_fail;
  wire [63:0]  mbist_signature;
  wire [255:0] out_data;

  cdec_slice dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .test_mode       (1'b1),
    .in_valid        (inputs[0]),
    .mbist_clear     (inputs[1]),
    .mbist_read      (inputs[2]),
    .mbist_run       (inputs[3]),
    .mbist_value     (inputs[4]),
    .mbist_write     (inputs[5]),
    .out_ready       (inputs[6]),
    .in_config       (inputs[8:7]),
    .in_data         (inputs[264:9]),
    .mbist_addr      (inputs[271:265]),
    .in_ready        (in_ready),
    .out_last        (out_last),
    .out_valid       (out_valid),
    .mbist_fail      (mbist_fail),
    .mbist_signature (mbist_signature),
    .out_data        (out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  wire [OUTPUTS-1:0] outputs = {scan_out, out_data, mbist_signature, mbist_fail, out_valid, out_last, in_ready};

  logic [31:0]         sizes [4];
  logic [CHAINS-1:0]   load [MAX_CYCLES];
  logic [CHAINS-1:0]   unload [MAX_CYCLES];
  logic [INPUTS-1:0]   applied [64];
  logic [OUTPUTS-1:0] expected [64];
  int patterns;
  int length;
  int compared = 0;
  int errors = 0;

  task automatic report(input string what, input int pattern, input int bit_index, input logic want,
                        input logic got);
    if (errors < 10) begin
      $display("atpg_capture: ERROR pattern %0d %s bit %0d: expected %b, simulated %b", pattern, what,
               bit_index, want, got);
    end
    errors++;
  endtask

  initial begin
    string folder;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "atpg_capture: no +vectors=FOLDER");
    end
    $readmemh({folder, "/sizes.mem"}, sizes);
    patterns = int'(sizes[0]);
    length = int'(sizes[1]);
    if (sizes[2] != INPUTS || sizes[3] != OUTPUTS) begin
      $fatal(1, "atpg_capture: vectors of %0d inputs and %0d outputs, the bench takes %0d and %0d",
             sizes[2], sizes[3], INPUTS, OUTPUTS);
    end
    if (patterns > 64 || patterns * length > MAX_CYCLES) begin
      $fatal(1, "atpg_capture: %0d patterns of %0d shift cycles, the bench takes 64 and %0d cycles in all",
             patterns, length, MAX_CYCLES);
    end
    $readmemb({folder, "/load.mem"}, load);
    $readmemb({folder, "/unload.mem"}, unload);
    $readmemb({folder, "/inputs.mem"}, applied);
    $readmemb({folder, "/outputs.mem"}, expected);

    for (int pattern = 0; pattern < patterns; pattern++) begin
      // load, driven at the falling edge
      scan_en = 1'b1;
      for (int cycle = 0; cycle < length; cycle++) begin
        clk = 1'b0;
        scan_in = load[pattern * length + cycle];
        #(PERIOD / 2);
        clk = 1'b1;
        #(PERIOD / 2);
      end

      // ports before the capture pulse, then one pulse with scan_en low
      clk = 1'b0;
      scan_en = 1'b0;
      inputs = applied[pattern];
      #(PERIOD / 2 - 1.0);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (expected[pattern][index] !== 1'bx) begin
          compared++;
          if (outputs[index] !== expected[pattern][index]) begin
            report("output", pattern, index, expected[pattern][index], outputs[index]);
          end
        end
      end
      #1.0;
      clk = 1'b1;
      #(PERIOD / 2);

      // unload, strobed before each rising edge while the end latches are open
      clk = 1'b0;
      scan_en = 1'b1;
      for (int cycle = 0; cycle < length; cycle++) begin
        #(PERIOD / 2 - 1.0);
        for (int chain = 0; chain < CHAINS; chain++) begin
          logic want;
          want = unload[pattern * length + cycle][chain];
          if (want !== 1'bx) begin
            compared++;
            if (scan_out[chain] !== want) begin
              report($sformatf("chain %0d unload", chain), pattern, cycle, want, scan_out[chain]);
            end
          end
        end
        #1.0;
        clk = 1'b1;
        #(PERIOD / 2);
        clk = 1'b0;
      end
    end

    $display("atpg_capture: %0d patterns, %0d values compared, %0d mismatches", patterns, compared, errors);
    if (errors == 0) begin
      $display("atpg_capture: PASS");
    end else begin
      $display("atpg_capture: FAIL");
    end
    $finish;
  end

endmodule
