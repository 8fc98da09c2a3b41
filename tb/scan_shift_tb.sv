// Scan shift through every chain of a placed netlist (slice, or top with SCAN_SHIFT_TOP)

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_SHIFT_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 4;
`endif
  localparam realtime PERIOD = 10.0;
  localparam realtime TCK_PERIOD = 20.0;
  localparam int WALK_BITS = 32;
  localparam int PAIR_BITS = 64;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_SHIFT_TOP
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;
  wire  tdo;

  cdec_top dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .l2_valid (1'b0),
    .l2_last  (1'b0),
    .l2_data  ('0),
    .rop0_ready (1'b0),
    .rop1_ready (1'b0),
    .rop2_ready (1'b0),
    .rop3_ready (1'b0),
    .tck      (tck),
    .tms      (tms),
    .tdi      (tdi),
    .tdo      (tdo),
    .trst_n   (trst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  logic test_mode = 1'b1;

  cdec_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .in_valid    (1'b0),
    .in_config   ('0),
    .in_data     ('0),
    .out_ready   (1'b0),
    .mbist_run   (1'b0),
    .mbist_write (1'b0),
    .mbist_read  (1'b0),
    .mbist_clear (1'b0),
    .mbist_value (1'b0),
    .mbist_addr  ('0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // expected length of each chain, with bit 31 set where scan_out is inverted
  logic [31:0] expected [CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  int          longest;
  int          pattern_bits;
  int          errors = 0;

  // The shift clock's period can be set for the timed runs (+shift_ps). The
  // strobe is 1 ns before the rising edge, or a tenth of a shorter period.
  function automatic realtime shift_period_given();
    int shift_ps = int'(PERIOD * 1000.0);
    void'($value$plusargs("shift_ps=%d", shift_ps));
    return shift_ps * 1ps;
  endfunction

  realtime shift_period = shift_period_given();
  realtime strobe_lead = shift_period / 10 < 1.0 ? shift_period / 10 : 1.0;

  logic stream [CHAINS][];

`ifdef SCAN_SHIFT_TOP
  // TAP access, driven on the falling edge of tck
  task automatic tap_step(input logic mode, input logic data, output logic out);
    #(TCK_PERIOD / 2);
    tck = 1'b0;
    tms = mode;
    tdi = data;
    #(TCK_PERIOD / 2);
    tck = 1'b1;
    out = tdo;
  endtask

  // from Run-Test/Idle through one IR scan and one DR scan back to it
  task automatic tap_access(input logic [3:0] code, input int bits, input logic [31:0] data_in,
                            output logic [31:0] data_out);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], unused);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    data_out = '0;
    for (int index = 0; index < bits; index++) begin
      tap_step(index == bits - 1, data_in[index], data_out[index]);
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  task automatic set_test_mode();
    logic [31:0] unused;
    logic [31:0] captured;
    repeat (2) tap_step(1'b1, 1'b0, unused[0]);

    // trst_n rises a quarter period after the rising edge of tck, clear of
    // the TAP flops' removal and recovery windows.
    #(TCK_PERIOD / 4);
    trst_n = 1'b1;
    repeat (5) tap_step(1'b1, 1'b0, unused[0]);
    tap_step(1'b0, 1'b0, unused[0]);
    tap_access(4'b0010, 1, 32'd1, unused);
    tap_access(4'b0010, 1, 32'd1, captured);
    if (captured[0] !== 1'b1) begin
      $display("scan_shift: ERROR test_mode reads %b after it was set", captured[0]);
      errors++;
    end
  endtask
`endif

  initial begin
    string description;
    int compared [CHAINS];
    int ones [CHAINS];
    int first_error [CHAINS];

    if (!$value$plusargs("chains=%s", description)) begin
      $fatal(1, "scan_shift: no +chains=FILE with the expected chains");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = 'x;
    end
    $readmemh(description, expected);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(expected[chain]) || expected[chain][30:0] == 0) begin
        $fatal(1, "scan_shift: %s has no length for chain %0d", description, chain);
      end
      length[chain] = int'(expected[chain][30:0]);
      inverted[chain] = expected[chain][31];
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // Each stream is longer than the longest chain: a walking one at a place of
    // its own in each chain, then 0011 pairs, then a maximal-length sequence
    // from a seed of its own, so no two chains give the same stream.
    pattern_bits = longest + 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] state;
      stream[chain] = new[pattern_bits];
      state = 31'(32'h9e3779b9 * (chain + 1));
      for (int index = 0; index < pattern_bits; index++) begin
        if (index < WALK_BITS) begin
          stream[chain][index] = index == chain % WALK_BITS;
        end else if (index < WALK_BITS + PAIR_BITS) begin
          stream[chain][index] = (index - WALK_BITS) % 4 >= 2;
        end else begin
          state = {state[29:0], state[30] ^ state[27]};
          stream[chain][index] = state[0];
        end
      end
      compared[chain] = 0;
      ones[chain] = 0;
      first_error[chain] = -1;
    end

`ifdef SCAN_SHIFT_TOP
    set_test_mode();
`endif

    // Cycle n drives bit n at the falling edge and strobes scan_out before the
    // next rising edge, when n edges have passed. The lockup latch at each chain's
    // end is open while clk is low, so the strobe sees the last flop's new value.
    for (int cycle = 0; cycle < longest + pattern_bits; cycle++) begin
      clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < pattern_bits ? stream[chain][cycle] : 1'b0;
      end
      #(shift_period / 2 - strobe_lead);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic want;
        index = cycle - length[chain];
        if (index < 0 || index >= pattern_bits) begin
          continue;
        end
        want = stream[chain][index] ^ inverted[chain];
        compared[chain]++;
        ones[chain] += scan_out[chain] === 1'b1;
        if (scan_out[chain] !== want) begin
          if (first_error[chain] < 0) begin
            first_error[chain] = index;
            $display("scan_shift: ERROR chain %0d bit %0d: scan_out %b, expected %b", chain, index,
                     scan_out[chain], want);
          end
          errors++;
        end
      end
      #(strobe_lead);
      clk = 1'b1;
      #(shift_period / 2);
    end

    // a chain whose output never toggled fails, whatever it matched
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d: %0d flops, %s, %0d bits compared, %0d ones", chain, length[chain],
               inverted[chain] ? "inverted" : "true", compared[chain], ones[chain]);
      if (compared[chain] != pattern_bits || ones[chain] == 0 || ones[chain] == compared[chain]) begin
        $display("scan_shift: ERROR chain %0d did not toggle through the whole stream", chain);
        errors++;
      end
    end
    $display("scan_shift: %0d chains, %0d-bit streams, %0d mismatches", CHAINS, pattern_bits, errors);
    if (errors != 0) begin
      $error("scan_shift: FAIL");
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule
