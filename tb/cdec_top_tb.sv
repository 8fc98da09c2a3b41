// Self-checking testbench of cdec_top against the reference model's cases

module cdec_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Sizes and constants
  localparam int PORTS = 4;
  localparam int MACROS = 12;
  localparam int L2_DEPTH = 8192;
  localparam int ROP_DEPTH = 8192;
  localparam int TILE_BEATS = 32;
  localparam int GATHER_LANES = 8;
  localparam logic [31:0] IDCODE = 32'h3CDEC001;
  localparam real TCK_PERIOD_NS = 20.0;

  // A test program loads MBIST_RESULT after the start (10 tck cycles) and
  // waits 80 more in Run-Test/Idle before it expects done. A Capture-DR from
  // then on reads done after a run, and not done when no run was started.
  localparam int MBIST_DONE_TCK = 90;

  // The specification's minimum length of rst_n. The core reset is low after
  // the second clk edge that sees rst_n low (two plain flops behind the
  // asynchronously cleared pair), so the port flops are clear after the third
  // and read low from the fourth.
  localparam int RESET_CYCLES = 16;
  localparam int RESET_SETTLE = 4;
  localparam int READY_LIMIT = 12;
  localparam int HALT_SETTLE = 32;

  // Instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_TEST_MODE = 4'b0010;
  localparam logic [3:0] IR_MBIST_START = 4'b0011;
  localparam logic [3:0] IR_MBIST_SELECT = 4'b0100;
  localparam logic [3:0] IR_MBIST_RESULT = 4'b0101;
  localparam logic [3:0] IR_ERROR_COUNT = 4'b0110;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         l2_valid = 1'b0;
  logic         l2_ready;
  logic [255:0] l2_data = '0;
  logic         l2_last = 1'b0;
  logic [PORTS-1:0] rop_valid;
  logic [PORTS-1:0] rop_ready = '0;
  logic [255:0] rop_data [PORTS];
  logic [PORTS-1:0] rop_last;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         trst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  cdec_top dut (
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

  // Run selection
  string test_name = "workload";
  string stuck_list = "";
  int unsigned random_state = 32'h1CDEC001;
  real clk_period_ns = 0.943;
  int clk_period_ps;
  int clk_low_ps;

  // Failure reporting
  int error_total = 0;
  string first_error = "";
  string first_error_test = "";

  task automatic finish_bench();
    if (error_total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test=%s, %0d errors, first: %s", first_error_test, error_total, first_error);
    end
    $finish;
  endtask

  int cycle = 0;

  task automatic error(string message);
    string line;
    line = $sformatf("%0.3f ns, clk cycle %0d: %s", $realtime, cycle, message);
    error_total++;
    if (error_total == 1) begin
      first_error = line;
      first_error_test = test_name;
    end
    if (error_total <= 20) begin
      $display("ERROR %s", line);
    end
    if (error_total == 20) begin
      finish_bench();
    end
  endtask

  // Deterministic stimulus, so a failing run repeats exactly
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  // Clocks
  initial begin
    int clk_high_ps;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_period_ps = int'(clk_period_ns * 1000.0);
    clk_high_ps = clk_period_ps / 2;
    clk_low_ps = clk_period_ps - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = ~tck;
    end
  end

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  // A delay that puts the next event at a random point of the clk period,
  // kept 10 ps away from the rising edge
  task automatic random_phase();
    int offset;
    @(negedge clk);
    offset = 10 + random_below(clk_period_ps - 20);
    if (offset > clk_low_ps - 10 && offset < clk_low_ps + 10) begin
      offset += 20;
    end
    #(offset * 1ps);
  endtask

  // Case data
  logic [256:0] l2_beats [L2_DEPTH];

  // Bit 257 of a ROP entry marks a beat of unspecified samples, whose last
  // flag alone is checked
  logic [257:0] rop_beats [PORTS * ROP_DEPTH];
  logic [31:0]  case_meta [3];
  logic [31:0]  mbist_reference [2 * MACROS];
  string        case_name = "";

  task automatic load_case(string name);
    string base;
    base = {"tests/cases/", name};
    case_name = name;
    l2_beats[0] = '1;
    $readmemh({base, ".l2.hex"}, l2_beats);
    if (l2_beats[0] == '1 || l2_beats[0] == 0 || l2_beats[0] >= L2_DEPTH) begin
      error($sformatf("%s.l2.hex gives no usable beat count", base));
      finish_bench();
    end
    for (int port = 0; port < PORTS; port++) begin
      rop_beats[port * ROP_DEPTH] = '1;
      $readmemh({base, $sformatf(".rop%0d.hex", port)}, rop_beats, port * ROP_DEPTH);
      if (rop_beats[port * ROP_DEPTH] >= ROP_DEPTH) begin
        error($sformatf("%s.rop%0d.hex gives no usable beat count", base, port));
        finish_bench();
      end
    end
    case_meta[0] = '1;
    $readmemh({base, ".meta.hex"}, case_meta);
    if (case_meta[0] == '1 || case_meta[2] === 'x) begin
      error($sformatf("%s.meta.hex is not readable", base));
      finish_bench();
    end
  endtask

  // Plays a loaded case several times back to back. Only a case that leaves
  // the settings at reset values and a multiple of four tiles may repeat.
  task automatic repeat_case(int times);
    int l2_count;
    int rop_count;
    l2_count = int'(l2_beats[0]);
    for (int copy = 1; copy < times; copy++) begin
      for (int beat = 1; beat <= l2_count; beat++) begin
        l2_beats[copy * l2_count + beat] = l2_beats[beat];
      end
      for (int port = 0; port < PORTS; port++) begin
        rop_count = int'(rop_beats[port * ROP_DEPTH]);
        for (int beat = 1; beat <= rop_count; beat++) begin
          rop_beats[port * ROP_DEPTH + copy * rop_count + beat] = rop_beats[port * ROP_DEPTH + beat];
        end
      end
    end
    l2_beats[0] = 257'(times * l2_count);
    for (int port = 0; port < PORTS; port++) begin
      rop_beats[port * ROP_DEPTH] = 258'(times * int'(rop_beats[port * ROP_DEPTH]));
    end
    case_meta[0] = 32'(times) * case_meta[0];
    case_meta[1] = 32'(times) * case_meta[1];
  endtask

  // Traffic state, shared with the clocked process below
  int  l2_total = 0;
  int  l2_next = 1;
  bit  l2_run = 1'b0;
  bit  l2_restart = 1'b0;
  int  l2_gap_percent = 0;
  int  l2_idle_at = 0;
  int  rop_total [PORTS] = '{default: 0};
  int  rop_next [PORTS] = '{default: 1};
  int  rop_low_count [PORTS] = '{default: 0};
  int  rop_drop_percent = 0;
  int  rop_burst_limit = 4;
  bit  rop_gap_check = 1'b0;
  int  rop_gap_allowed_tile = -1;
  int  rop_gap_used [PORTS] = '{default: 0};
  int  rop_idle [PORTS] = '{default: 0};
  bit  scoreboard_on = 1'b0;
  int  case_start_cycle = 0;
  int  case_first_cycle = -1;
  int  case_last_cycle = 0;
  int  tiles_done = 0;
  int  tile_cycle [4096];
  int  tile_all_low [4096];
  int  all_low_cycles = 0;
  int  errors_expected = 0;
  int  framing_errors = 0;
  bit  framing_in_packet = 1'b0;
  bit  framing_dropping = 1'b0;
  int  framing_beat = 0;
  int  framing_beats_m1 = 0;
  int  l2_pause_at = 0;
  int  l2_last_take_cycle = 0;
  real workload_start_ns = 0.0;
  real workload_end_ns = 0.0;

  // Reset and MBIST state seen by the checks
  bit  reset_seen = 1'b0;
  int  reset_edges = 0;
  int  release_edges = 1000;
  int  last_reset_edges = 0;
  int  ready_latency = -1;
  bit  ready_latency_check = 1'b1;
  bit  mbist_halt = 1'b0;
  int  mbist_halt_edges = 0;
  bit  mbist_unknown = 1'b0;
  bit  tap_live = 1'b0;
  bit  test_mode_set = 1'b0;
  logic [3:0] tap_instruction = IR_IDCODE;
  realtime start_update_time = 0;
  realtime reset_release_time = 0;

  // ERROR_COUNT holds at 255 until core reset
  function automatic int held_count(int count);
    return (count > 255) ? 255 : count;
  endfunction

  // Arms the driver and scoreboard with the loaded case. It is called at a
  // falling clk edge, or while rst_n is asserted.
  task automatic arm_case(int gap_percent = 0, int drop_percent = 0);
    l2_total = int'(l2_beats[0]);
    for (int port = 0; port < PORTS; port++) begin
      rop_total[port] = int'(rop_beats[port * ROP_DEPTH]);
      rop_next[port] = 1;
    end
    l2_gap_percent = gap_percent;
    rop_drop_percent = drop_percent;
    l2_next = 1;
    l2_restart = 1'b1;
    l2_run = 1'b1;
    tiles_done = 0;
    case_start_cycle = cycle;
    case_first_cycle = -1;
    errors_expected = held_count(errors_expected + int'(case_meta[0]));
    scoreboard_on = 1'b1;
  endtask

  // An empty case: no beat may come out
  task automatic arm_idle();
    l2_total = 0;
    for (int port = 0; port < PORTS; port++) begin
      rop_total[port] = 0;
      rop_next[port] = 1;
    end
    l2_next = 1;
    l2_restart = 1'b1;
    l2_run = 1'b0;
    tiles_done = 0;
    scoreboard_on = 1'b1;
  endtask

  task automatic clear_expected_errors();
    errors_expected = 0;
    framing_errors = 0;
    framing_in_packet = 1'b0;
    framing_dropping = 1'b0;
  endtask

  function automatic bit case_complete();
    if (l2_next <= l2_total) begin
      return 1'b0;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (rop_next[port] <= rop_total[port]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string progress();
    return $sformatf("case %s: L2 beat %0d of %0d, ROP beats %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
                     case_name, l2_next - 1, l2_total,
                     rop_next[0] - 1, rop_total[0], rop_next[1] - 1, rop_total[1],
                     rop_next[2] - 1, rop_total[2], rop_next[3] - 1, rop_total[3]);
  endfunction

  // Waits for every beat of the case, then for a quiet stretch in which no
  // extra beat may appear
  task automatic wait_case();
    int limit;
    int largest = 0;
    for (int port = 0; port < PORTS; port++) begin
      largest = (rop_total[port] > largest) ? rop_total[port] : largest;
    end
    limit = cycle + 3000 + 8 * (l2_total + largest);
    while (!case_complete()) begin
      @(negedge clk);
      if (cycle > limit) begin
        error($sformatf("timeout, %s", progress()));
        finish_bench();
      end
    end
    l2_run = 1'b0;
    wait_clk(40);
  endtask

  task automatic play_case(string name, int gap_percent = 0, int drop_percent = 0);
    load_case(name);
    @(negedge clk);
    arm_case(gap_percent, drop_percent);
    wait_case();
  endtask

  function automatic string beat_difference(logic [256:0] expected, logic [256:0] seen, int first_sample);
    string text = "";
    if (expected[256] !== seen[256]) begin
      text = $sformatf("last expected %0b seen %0b; ", expected[256], seen[256]);
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (expected[32 * lane +: 32] !== seen[32 * lane +: 32]) begin
        text = {text, $sformatf("sample %0d expected %08h seen %08h; ", first_sample + lane,
                                expected[32 * lane +: 32], seen[32 * lane +: 32])};
      end
    end
    return text;
  endfunction

  // Errors that the framing rules give for the beats taken so far, so that
  // ERROR_COUNT can be read in the middle of a case
  function automatic void count_framing(logic last, logic [63:0] header);
    bit error_now;
    if (!framing_in_packet) begin
      framing_beat = 0;
      framing_beats_m1 = int'(header[4:2]);
      framing_dropping = 1'b0;
      error_now = header[1] || (last && framing_beats_m1 != 0) || (!last && framing_beats_m1 == 0);
    end else begin
      framing_beat++;
      error_now = !framing_dropping && ((last && framing_beat != framing_beats_m1)
                                        || (!last && framing_beat == framing_beats_m1));
    end
    if (error_now) begin
      framing_errors++;
      framing_dropping = 1'b1;
    end
    framing_in_packet = !last;
  endfunction

  function automatic string idle_text(int count);
    if (count == 1) begin
      return "1 idle cycle";
    end
    return $sformatf("%0d idle cycles", count);
  endfunction

  // Clocked checks and drivers. Checks read the values before the edge; the
  // drivers update with nonblocking assignments, as registers do.
  always @(posedge clk) begin
    bit l2_take;
    bit all_low;

    cycle++;

    // Reset bookkeeping
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges == RESET_SETTLE) begin
        reset_seen = 1'b1;
      end
    end else begin
      if (reset_edges > 0) begin
        last_reset_edges = reset_edges;
        ready_latency = -1;
      end
      reset_edges = 0;
      if (release_edges < 1000000) begin
        release_edges++;
      end
    end

    // No transfer while the logic behind a port is in reset
    if (reset_seen && reset_edges >= RESET_SETTLE) begin
      if (l2_ready) begin
        error($sformatf("l2_ready high %0d clk edges into rst_n", reset_edges));
      end
      for (int port = 0; port < PORTS; port++) begin
        if (rop_valid[port]) begin
          error($sformatf("rop%0d_valid high %0d clk edges into rst_n", port, reset_edges));
        end
      end
    end

    // The synchronizer keeps the core in reset for at least two edges
    if (reset_seen && rst_n && release_edges <= 2 && last_reset_edges >= RESET_SETTLE && l2_ready && !test_mode_set) begin
      error($sformatf("l2_ready high %0d clk edges after rst_n was released", release_edges));
    end
    if (rst_n && ready_latency < 0 && l2_ready && last_reset_edges >= RESET_SETTLE) begin
      ready_latency = release_edges;
    end
    if (reset_seen && rst_n && release_edges == READY_LIMIT && ready_latency < 0 && ready_latency_check
        && !mbist_halt && !mbist_unknown) begin
      error($sformatf("l2_ready still low %0d clk edges after rst_n was released", READY_LIMIT));
    end

    // From the start of a run until core reset the streams stop
    if (mbist_halt && rst_n) begin
      mbist_halt_edges++;
      if (mbist_halt_edges >= HALT_SETTLE) begin
        if (l2_ready) begin
          error($sformatf("l2_ready high %0d clk edges after MBIST start", mbist_halt_edges));
        end
        for (int port = 0; port < PORTS; port++) begin
          if (rop_valid[port] && rop_ready[port]) begin
            error($sformatf("rop%0d beat %0d clk edges after MBIST start", port, mbist_halt_edges));
          end
        end
      end
    end

    // ROP scoreboard
    all_low = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      if (rop_ready[port]) begin
        all_low = 1'b0;
      end
      if (rop_valid[port] && rop_ready[port] && scoreboard_on && !mbist_unknown) begin
        if (rop_next[port] > rop_total[port]) begin
          error($sformatf("rop%0d: beat beyond the %0d of case %s: last %0b data %h",
                          port, rop_total[port], case_name, rop_last[port], rop_data[port]));
        end else begin
          logic [257:0] expected;
          int beat;
          beat = rop_next[port] - 1;
          expected = rop_beats[port * ROP_DEPTH + rop_next[port]];
          if (expected[257] && rop_last[port] !== expected[256]) begin
            error($sformatf("rop%0d case %s tile %0d beat %0d of unspecified samples: last expected %0b seen %0b",
                            port, case_name, beat / TILE_BEATS, beat % TILE_BEATS, expected[256],
                            rop_last[port]));
          end
          if (!expected[257] && {rop_last[port], rop_data[port]} !== expected[256:0]) begin
            error($sformatf("rop%0d case %s tile %0d beat %0d: %s", port, case_name,
                            beat / TILE_BEATS, beat % TILE_BEATS,
                            beat_difference(expected[256:0], {rop_last[port], rop_data[port]},
                                            8 * (beat % TILE_BEATS))));
          end
          if (rop_gap_check && beat > 0 && rop_idle[port] > 0) begin
            if (beat == rop_gap_allowed_tile * TILE_BEATS && rop_idle[port] == 1) begin
              rop_gap_used[port]++;
            end else begin
              error($sformatf("rop%0d case %s: %s with rop%0d_ready high before tile %0d beat %0d", port,
                              case_name, idle_text(rop_idle[port]), port, beat / TILE_BEATS, beat % TILE_BEATS));
            end
          end
          rop_idle[port] = 0;
          rop_next[port]++;
          case_last_cycle = cycle;
          workload_end_ns = $realtime;
          if (expected[256] && tiles_done < 4096) begin
            tile_cycle[tiles_done] = cycle;
            tile_all_low[tiles_done] = all_low_cycles;
            tiles_done++;
          end
        end
      end
    end
    if (all_low) begin
      all_low_cycles++;
    end

    // Idle cycles of a ready port, counted between beats
    for (int port = 0; port < PORTS; port++) begin
      if (rop_ready[port] && !rop_valid[port]) begin
        rop_idle[port]++;
      end
    end

    // L2 sender
    l2_take = l2_valid && l2_ready;
    if (l2_restart) begin
      l2_restart = 1'b0;
    end else if (l2_take) begin
      l2_last_take_cycle = cycle;
      count_framing(l2_last, l2_data[63:0]);
      if (case_first_cycle < 0) begin
        case_first_cycle = cycle;
        workload_start_ns = $realtime;
      end
      l2_next++;
    end
    if (!(l2_valid && !l2_ready) || !rst_n) begin
      if (l2_run && l2_next == l2_idle_at) begin
        l2_valid <= 1'b0;
        l2_next++;
      end else if (l2_run && l2_next <= l2_total && l2_next != l2_pause_at
                   && random_below(100) >= l2_gap_percent) begin
        l2_valid <= 1'b1;
        {l2_last, l2_data} <= l2_beats[l2_next];
      end else begin
        l2_valid <= 1'b0;
      end
    end

    // ROP readiness
    for (int port = 0; port < PORTS; port++) begin
      if (rop_low_count[port] == 0 && rop_drop_percent > 0 && random_below(100) < rop_drop_percent) begin
        rop_low_count[port] = 1 + random_below(rop_burst_limit);
      end
      if (rop_low_count[port] > 0) begin
        rop_ready[port] <= 1'b0;
        rop_low_count[port]--;
      end else begin
        rop_ready[port] <= 1'b1;
      end
    end
  end

  // Valid is held until ready, with data and last unchanged
  bit handshake_exempt;
  assign handshake_exempt = !reset_seen || !rst_n || mbist_halt || mbist_unknown;

  for (genvar port = 0; port < PORTS; port++) begin : rop_rules
    stable: assert property (@(posedge clk) disable iff (handshake_exempt)
      rop_valid[port] && !rop_ready[port] |=> rop_valid[port] && $stable(rop_data[port]) && $stable(rop_last[port]))
      else error($sformatf("rop%0d dropped or changed a beat that was not taken", port));
  end

  l2_stable: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    l2_valid && !l2_ready |=> l2_valid && $stable(l2_data) && $stable(l2_last))
    else error("the bench dropped an L2 beat that was not taken");

  // tdo changes on the falling edge of tck only
  always @(tdo) begin
    if (tap_live && trst_n && tck) begin
      error("tdo changed while tck was high");
    end
  end

  // TAP access, driven on the falling edge of tck and sampled on the rising one
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_idle(int count);
    logic unused;
    repeat (count) begin
      tap_step(1'b0, 1'b0, unused);
    end
  endtask

  // Five ones reach Test-Logic-Reset from any state
  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    tap_instruction = IR_IDCODE;
  endtask

  always @(negedge trst_n) begin
    tap_instruction = IR_IDCODE;
  end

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
    tap_instruction = code;
    if (captured !== 4'b0001) begin
      error($sformatf("Capture-IR shifted out %b, not 0001", captured));
    end
  endtask

  // Starts in Run-Test/Idle and ends there. With start_run the bench marks
  // the streams as stopped just before Update-DR.
  task automatic tap_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out,
                        input bit start_run = 1'b0);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
    end
    if (start_run) begin
      mbist_halt = 1'b1;
      mbist_halt_edges = -1000000;
      scoreboard_on = 1'b0;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);

    // The pulse may be registered as late as the edge into Run-Test/Idle
    if (start_run) begin
      mbist_halt_edges = 0;
    end
    if (tap_instruction == IR_MBIST_START) begin
      start_update_time = $realtime;
    end
  endtask

  // A scan that stops in Pause after `split` bits and then goes on. With a
  // split of zero it goes from Capture straight to Exit1 and shifts nothing.
  task automatic tap_scan_paused(input bit instruction, input int length, input int split,
                                 input logic [127:0] data_in, output logic [127:0] data_out);
    logic unused;
    data_out = '0;
    tap_step(1'b1, 1'b0, unused);
    if (instruction) begin
      tap_step(1'b1, 1'b0, unused);
    end
    tap_step(1'b0, 1'b0, unused);
    if (split == 0) begin
      tap_step(1'b1, 1'b0, unused);
    end else begin
      tap_step(1'b0, 1'b0, unused);
      for (int bit_index = 0; bit_index < split; bit_index++) begin
        tap_step(bit_index == split - 1, data_in[bit_index], data_out[bit_index]);
      end
    end
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    if (split < length) begin
      tap_step(1'b0, 1'b0, unused);
      for (int bit_index = split; bit_index < length; bit_index++) begin
        tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index]);
      end
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    if (instruction) begin
      tap_instruction = (length == 0) ? IR_IDCODE : data_in[3:0];
    end
  endtask

  // Stays in Run-Test/Idle until `count` tck cycles after `reference`
  task automatic tap_idle_until(realtime reference, int count);
    while ($realtime < reference + (count - 0.5) * TCK_PERIOD_NS * 1ns) begin
      tap_idle(1);
    end
  endtask

  task automatic tap_read(logic [3:0] code, int length, output logic [127:0] value);
    tap_ir(code);
    tap_dr(length, '0, value);
  endtask

  task automatic tap_reset_pin();
    @(negedge tck);
    #(1.0 + 0.1 * random_below(80));
    trst_n = 1'b0;
    #(2.0 * TCK_PERIOD_NS + 0.5);
    trst_n = 1'b1;
    tap_idle(1);
  endtask

  task automatic check_idcode(string when);
    logic [127:0] value;
    tap_dr(32, '0, value);
    if (value[31:0] !== IDCODE) begin
      error($sformatf("IDCODE %h read %s, not %h", value[31:0], when, IDCODE));
    end
  endtask

  // The model's count, as read after a case, and the bench's own count of
  // framing errors, as read in the middle of one, must agree exactly.
  task automatic check_error_count(string when);
    logic [127:0] value;
    tap_read(IR_ERROR_COUNT, 8, value);
    if ($isunknown(value[7:0]) || int'(value[7:0]) != errors_expected) begin
      error($sformatf("ERROR_COUNT %0d %s, expected %0d", value[7:0], when, errors_expected));
    end
    if (held_count(framing_errors) != errors_expected) begin
      error($sformatf("the bench counts %0d framing errors %s, the model %0d", framing_errors, when,
                      errors_expected));
    end
  endtask

  // Holds L2 before beat `beat`, lets the count cross into tck and reads it
  task automatic check_error_count_at(int beat);
    logic [127:0] value;
    l2_pause_at = beat;
    wait (l2_next == beat && !l2_valid);
    wait_clk(40);
    #(3.0 * TCK_PERIOD_NS);
    tap_read(IR_ERROR_COUNT, 8, value);
    if (value[7:0] !== 8'(held_count(framing_errors))) begin
      error($sformatf("ERROR_COUNT %0d with L2 held before beat %0d of case %s, expected %0d",
                      value[7:0], beat, case_name, held_count(framing_errors)));
    end
    l2_pause_at = 0;
  endtask

  // Core reset
  realtime reset_fall_time = 0;

  task automatic core_reset(int cycles = RESET_CYCLES, string next_case = "", int gap_percent = 0,
                            int drop_percent = 0);
    random_phase();
    scoreboard_on = 1'b0;
    l2_run = 1'b0;
    rst_n = 1'b0;
    reset_fall_time = $realtime;
    #((cycles - 1) * clk_period_ps * 1ps);
    mbist_halt = 1'b0;
    clear_expected_errors();
    if (next_case != "") begin
      load_case(next_case);
      arm_case(gap_percent, drop_percent);
    end else begin
      arm_idle();
    end
    #(clk_period_ps * 1ps);
    rst_n = 1'b1;
    reset_release_time = $realtime;
  endtask

  // Both resets at power-up, from whatever state the simulator starts in
  // The design's own assertions are off until the resets have acted, because a
  // netlist run starts from random register values and its first edges come
  // before the core reset has passed the synchronizer.
  task automatic power_up();
    $assertoff;
    rop_ready = '1;
    #1.0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(2.0 * TCK_PERIOD_NS + 1.0);
    trst_n = 1'b1;
    @(negedge clk);
    $asserton;
    arm_idle();
    #(clk_period_ps * 1ps / 3);
    rst_n = 1'b1;
    tap_live = 1'b1;
    tap_idle(1);
    check_idcode("after power-up");
    wait_clk(READY_LIMIT + 4);
  endtask

  // Block rate over the middle half of the tiles
  function automatic real middle_cycles_per_tile();
    int first;
    int last;
    first = tiles_done / 4;
    last = (3 * tiles_done) / 4;
    if (last <= first) begin
      return 0.0;
    end
    return real'(tile_cycle[last] - tile_cycle[first]) / real'(last - first);
  endfunction

  // MBIST
  logic [MACROS-1:0] pass_expected;
  logic [31:0] signature_expected [MACROS];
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

  task automatic load_mbist_reference();
    mbist_reference[0] = '1;
    $readmemh("tests/cases/mbist.hex", mbist_reference);
    if (mbist_reference[23] === 'x || mbist_reference[0] == '1) begin
      error("tests/cases/mbist.hex is not readable");
      finish_bench();
    end
  endtask

  task automatic set_stuck(string suffix);
    cdec_sram_fault_pkg::stuck_instance = suffix;
    stuck_macro = (suffix == "") ? -1 : macro_index(suffix);
    if (suffix != "" && stuck_macro < 0) begin
      error($sformatf("+stuck=%s names no macro", suffix));
      finish_bench();
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      pass_expected[macro] = (macro != stuck_macro);
      signature_expected[macro] = mbist_reference[(macro == stuck_macro) ? MACROS + macro : macro];
    end
  endtask

  task automatic start_mbist();
    logic [127:0] unused;
    tap_ir(IR_MBIST_START);
    tap_dr(1, 128'b1, unused, 1'b1);
  endtask

  // A run takes 1,280 operations, so done must still be low well into it
  task automatic wait_mbist_done(output logic [44:0] result);
    logic [127:0] value;
    tap_ir(IR_MBIST_RESULT);
    tap_dr(45, '0, value);
    if (value[0]) begin
      error("MBIST reads as done before its 1,280 operations could have run");
    end
    tap_idle_until(start_update_time, MBIST_DONE_TCK);
    tap_dr(45, '0, value);
    result = value[44:0];
    if (!result[0]) begin
      error($sformatf("MBIST_RESULT reads not done %0d tck cycles after Update-DR of MBIST_START",
                      MBIST_DONE_TCK));
      finish_bench();
    end
  endtask

  task automatic read_macro(int macro, output logic [44:0] result);
    logic [127:0] value;
    tap_ir(IR_MBIST_SELECT);
    tap_dr(4, 128'(macro), value);
    tap_ir(IR_MBIST_RESULT);
    tap_dr(45, '0, value);
    result = value[44:0];
  endtask

  // Every macro and the four unused selects, or three macros for a quick look
  task automatic check_mbist_results(string when, bit every = 1'b1);
    logic [44:0] result;
    for (int macro = 0; macro < 16; macro++) begin
      if (!every && macro != 0 && macro != 7 && macro != 10) begin
        continue;
      end
      read_macro(macro, result);
      if (!result[0]) begin
        error($sformatf("MBIST_RESULT %s: done low while macro %0d was read", when, macro));
      end
      if (result[12:1] !== pass_expected) begin
        error($sformatf("MBIST_RESULT %s: pass flags %b, expected %b", when, result[12:1], pass_expected));
      end
      if (macro < MACROS && result[44:13] !== signature_expected[macro]) begin
        error($sformatf("MBIST_RESULT %s: macro %0d signature %h, expected %h", when, macro,
                        result[44:13], signature_expected[macro]));
      end
      if (macro >= MACROS && result[44:13] !== 0) begin
        error($sformatf("MBIST_RESULT %s: select %0d gives signature %h, not zero", when, macro,
                        result[44:13]));
      end
    end
  endtask

  // With `reference` the read waits until a run started then would read done
  task automatic check_not_done(string when, realtime reference = -1.0);
    logic [127:0] value;
    if (reference >= 0) begin
      tap_idle_until(reference, MBIST_DONE_TCK);
    end
    tap_read(IR_MBIST_RESULT, 45, value);
    if (value[0]) begin
      error($sformatf("MBIST_RESULT reads done %s", when));
    end
  endtask

  // Runs

  // The workload four times over, 256 tiles with no break. The window names
  // the stretch of traffic for the power figure.
  task automatic run_workload();
    real rate;
    power_up();
    load_case("workload");
    repeat_case(4);
    @(negedge clk);
    arm_case();
    wait_case();
    rate = middle_cycles_per_tile();
    $display("FIGURE cycles_per_tile %0.2f", rate);
    $display("FIGURE gather_lanes %0d", GATHER_LANES);
    $display("FIGURE cycles %0d", case_last_cycle - case_first_cycle + 1);
    $display("FIGURE workload_start_ns %0.1f", workload_start_ns);
    $display("FIGURE workload_end_ns %0.1f", workload_end_ns);
    check_error_count("after the workload");
  endtask

  // Short drops on all four ports at once cost their own length and no more.
  // Single-port drops and 32-cycle stalls follow, checked sample by sample.
  task automatic run_backpressure();
    real baseline;
    real with_drops;
    int lost;
    int window;
    int lengths [3] = '{2, 3, 10};
    power_up();
    load_case("workload");
    @(negedge clk);
    arm_case();

    wait (tiles_done >= 20);
    baseline = real'(tile_cycle[19] - tile_cycle[7]) / 12.0;
    for (int round = 0; round < 2; round++) begin
      foreach (lengths[step]) begin
        @(negedge clk);
        for (int port = 0; port < PORTS; port++) begin
          rop_low_count[port] = lengths[step];
        end
        wait_clk(lengths[step] + 20 + random_below(8));
      end
    end
    wait (tiles_done >= 44);
    window = tile_cycle[43] - tile_cycle[19] - (tile_all_low[43] - tile_all_low[19]);
    with_drops = real'(window) / 24.0;
    lost = window - int'(baseline * 24.0 + 0.5);
    $display("cycles per tile %0.2f before the drops, %0.2f with them less their ready-low cycles, %0d cycles lost",
             baseline, with_drops, lost);
    if (lost > 2) begin
      error($sformatf("short ROP drops cost %0d cycles beyond their length (%0.2f cycles per tile, %0.2f before)",
                      lost, with_drops, baseline));
    end

    // A 32-cycle stall of one port while the others run
    @(negedge clk);
    rop_low_count[1] = 32;
    wait_case();
    check_error_count("after the workload with drops");

    // The phases case follows with no reset, as the workload leaves the
    // settings at reset values and the next tile on slice 0
    load_case("phases");
    @(negedge clk);
    arm_case();
    wait_clk(100);
    for (int port = 0; port < PORTS; port++) begin
      foreach (lengths[step]) begin
        @(negedge clk);
        rop_low_count[port] = lengths[step];
        wait_clk(lengths[step] + 3 + random_below(12));
      end
    end
    @(negedge clk);
    rop_low_count[3] = 32;
    rop_low_count[0] = 32;
    wait_case();

    // With every port stalled the block takes the 16 tiles of its buffer and
    // six in each slice, four in the index map and one in each input half
    for (int port = 0; port < PORTS; port++) begin
      rop_low_count[port] = 1000000;
    end
    core_reset(RESET_CYCLES, "workload");
    wait_clk(100);
    while (cycle - l2_last_take_cycle < 200) begin
      wait_clk(10);
    end
    $display("with every ROP port stalled the block took %0d L2 beats, %0d tiles", l2_next - 1, (l2_next - 1) / 8);
    if ((l2_next - 1) / 8 < 16 + 4 * 6) begin
      error($sformatf("with every ROP port stalled the block took only %0d tiles", (l2_next - 1) / 8));
    end
    @(negedge clk);
    for (int port = 0; port < PORTS; port++) begin
      rop_low_count[port] = 0;
    end
    wait_case();
  endtask

  task automatic run_random();
    power_up();
    rop_burst_limit = 12;
    play_case("random", 30, 15);
    check_error_count("after the random case");
    core_reset(RESET_CYCLES, "phases", 10, 5);
    wait_case();
    check_error_count("after the phases case");

    // 1-beat tiles, one a cycle from L2, offer each slice its next tile
    // before its credit can fall. Dispatch must hold them back, so that no
    // tile is lost and the valid tiles among them decode exactly.
    core_reset(RESET_CYCLES, "single_beat");
    wait_case();
    core_reset(RESET_CYCLES, "single_beat", 0, 10);
    wait_case();
    check_error_count("after the single_beat case");
  endtask

  task automatic run_config();
    real rate;
    real l2_per_tile;
    power_up();
    play_case("config");
    rate = middle_cycles_per_tile();
    l2_per_tile = real'(l2_total) / real'(case_meta[1]);
    $display("cycles per tile %0.2f with %0.2f L2 beats per tile", rate, l2_per_tile);
    if (rate > l2_per_tile + 0.1) begin
      error($sformatf("configuration packets slow the block to %0.2f cycles per tile, above the %0.2f L2 beats per tile",
                      rate, l2_per_tile));
    end
    check_error_count("after the config case");

    // New settings before every tile of 25 to 32 colors while the slices
    // decode back to back, so a tile's last colors land after the next tile's
    // settings are in force
    core_reset(RESET_CYCLES, "config_phases");
    wait_case();
    check_error_count("after the config_phases case");
  endtask

  task automatic run_errors();
    power_up();
    play_case("errors", 15, 5);
    check_error_count("after the errors case");
    core_reset(RESET_CYCLES, "drops", 10, 5);
    for (int beat = 20; beat < l2_total; beat += 23 + random_below(10)) begin
      check_error_count_at(beat);
    end
    wait_case();
    check_error_count("after the drops case, which fills the counter");
    core_reset(RESET_CYCLES, "short");
    wait_case();
    check_error_count("after core reset");
    if ($test$plusargs("saturation")) begin
      run_saturation();
    end
  endtask

  // Saturation of the error count

  logic [256:0] source_beats [L2_DEPTH];
  int drop_boundary [L2_DEPTH];
  int drops_built = 0;
  int stream_length = 0;

  function automatic void put_beat(logic last, logic [255:0] data);
    stream_length++;
    l2_beats[stream_length] = {last, data};
  endfunction

  // One dropped packet of a kind chosen at random: l2_last before beat
  // beats_m1, no l2_last at beat beats_m1, or a reserved kind with any
  // framing. Tile and configuration headers are both used, and a
  // configuration packet sets both settings, so one that was not dropped
  // changes the samples of the tiles after it.
  function automatic void put_drop(int source_total);
    logic [255:0] header;
    int beats_m1;
    int length;
    header = source_beats[1 + random_below(source_total)][255:0];
    case (random_below(3))
      0: begin
        beats_m1 = 1 + random_below(7);
        header[1] = 1'b0;
        length = 1 + random_below(beats_m1);
      end
      1: begin
        beats_m1 = random_below(8);
        header[1] = 1'b0;
        length = beats_m1 + 2 + random_below(3);
      end
      default: begin
        beats_m1 = random_below(8);
        header[1] = 1'b1;
        case (random_below(3))
          0: length = 1 + random_below(beats_m1 + 1);
          1: length = beats_m1 + 2 + random_below(3);
          default: length = beats_m1 + 1;
        endcase
      end
    endcase
    header[0] = 1'(random_below(2));
    header[4:2] = 3'(beats_m1);
    header[33:32] = 2'b11;
    put_beat(length == 1, header);
    for (int beat = 1; beat < length; beat++) begin
      put_beat(beat == length - 1, source_beats[1 + random_below(source_total)][255:0]);
    end
    drops_built++;
    drop_boundary[drops_built] = stream_length + 1;
  endfunction

  // Rebuilds the loaded case with three to nine dropped packets before each
  // of its packets, and more at the end up to `drops_wanted`. Dropped packets
  // reach no slice, so the case's ROP beats still hold.
  task automatic build_drop_stream(int drops_wanted);
    int source_total;
    int beat;
    source_total = int'(l2_beats[0]);
    for (int index = 1; index <= source_total; index++) begin
      source_beats[index] = l2_beats[index];
    end
    stream_length = 0;
    drops_built = 0;
    beat = 1;
    while (beat <= source_total) begin
      repeat (3 + random_below(7)) begin
        put_drop(source_total);
      end
      do begin
        put_beat(source_beats[beat][256], source_beats[beat][255:0]);
        beat++;
      end while (!source_beats[beat - 1][256]);
    end
    while (drops_built < drops_wanted) begin
      put_drop(source_total);
    end
    if (stream_length >= L2_DEPTH || int'(case_meta[0]) != 0) begin
      error($sformatf("case %s can't carry the saturation drops", case_name));
      finish_bench();
    end
    l2_beats[0] = 257'(stream_length);
    case_meta[0] = 32'(drops_built);
    case_name = {case_name, " with drops"};
    $display("saturation stream: %0d L2 beats, %0d dropped packets, %0d good ones", stream_length, drops_built,
             case_meta[1]);
  endtask

  // Holds L2 after drop `drops` and reads the count once it has crossed
  task automatic check_held_count(int drops);
    logic [127:0] value;
    l2_pause_at = drop_boundary[drops];
    wait (l2_next == l2_pause_at && !l2_valid);
    wait_clk(40);
    #(3.0 * TCK_PERIOD_NS);
    tap_read(IR_ERROR_COUNT, 8, value);
    if (framing_errors != drops) begin
      error($sformatf("the bench counts %0d framing errors after drop %0d", framing_errors, drops));
    end
    if (value[7:0] !== 8'(held_count(drops))) begin
      error($sformatf("ERROR_COUNT %0d with L2 held after drop %0d of %0d, expected %0d", value[7:0], drops,
                      drops_built, held_count(drops)));
    end
    l2_pause_at = 0;
  endtask

  // A read in traffic returns a count between the bench's count four tck
  // cycles before the scan and its count after it, and never less than the
  // read before
  task automatic check_count_in_traffic(inout int previous, inout int crossing_reads);
    logic [127:0] value;
    int earliest;
    int latest;
    earliest = framing_errors;
    tap_idle(4);
    tap_dr(8, '0, value);
    latest = framing_errors;
    if ($isunknown(value[7:0]) || int'(value[7:0]) < held_count(earliest) || int'(value[7:0]) > held_count(latest)
        || int'(value[7:0]) < previous) begin
      error($sformatf("ERROR_COUNT %0d in traffic, expected %0d to %0d and at least the %0d read before",
                      value[7:0], held_count(earliest), held_count(latest), previous));
    end
    previous = int'(value[7:0]);
    if (earliest != latest && latest >= 250 && earliest <= 260) begin
      crossing_reads++;
    end
  endtask

  task automatic run_saturation();
    int held [9] = '{1, 100, 253, 254, 255, 256, 257, 300, 301};
    int previous;
    int reads;
    int crossing_reads;
    int beyond_reads;

    // Reads with L2 held after chosen drops, and at the end
    core_reset();
    load_case("workload");
    build_drop_stream(320);
    @(negedge clk);
    arm_case(10, 5);
    foreach (held[index]) begin
      check_held_count(held[index]);
    end
    check_held_count(drops_built);
    wait_case();
    check_error_count("after the saturation case");
    core_reset();
    wait_clk(20);
    check_error_count("after core reset from a held count");

    // Reads back to back while packets are dropped. L2 slows down around a
    // count of 255, so that reads fall just before and after it.
    load_case("workload");
    build_drop_stream(320);
    @(negedge clk);
    arm_case(50, 5);
    tap_ir(IR_ERROR_COUNT);
    previous = 0;
    reads = 0;
    crossing_reads = 0;
    beyond_reads = 0;
    while (!case_complete()) begin
      if (framing_errors >= 246 && framing_errors < 262) begin
        l2_gap_percent = 98;
      end else if (framing_errors >= 200 && framing_errors < 300) begin
        l2_gap_percent = 90;
      end else begin
        l2_gap_percent = 50;
      end
      if (framing_errors > 256 && l2_next <= l2_total) begin
        beyond_reads++;
      end
      check_count_in_traffic(previous, crossing_reads);
      reads++;
    end
    $display("saturation in traffic: %0d reads, %0d with the count changing between 250 and 260, %0d beyond 256 drops with L2 running",
             reads, crossing_reads, beyond_reads);
    wait_case();
    check_error_count("after the saturation case in traffic");

    // The count starts again from 0 after core reset
    core_reset(RESET_CYCLES, "errors", 15, 5);
    wait_case();
    check_error_count("after the errors case behind a held count");
  endtask

  // Core resets in mid-traffic at random clk phases, each at the minimum
  // length, with the next case's first beat offered from the first cycle
  task automatic run_reset();
    string preceding [6] = '{"random", "workload", "errors", "config", "random", "drops"};
    int latency_seen = -1;
    power_up();
    foreach (preceding[step]) begin
      core_reset(RESET_CYCLES, preceding[step], 20 * (step % 2), 10 * (step % 3));
      wait_clk(150 + random_below(500));
      if (step == 3) begin
        for (int port = 0; port < PORTS; port++) begin
          rop_low_count[port] = 40;
        end
        wait_clk(20);
      end
      core_reset(RESET_CYCLES, "short");
      wait_case();
      if (ready_latency < 0 || ready_latency > READY_LIMIT) begin
        error($sformatf("l2_ready rose %0d edges after rst_n was released", ready_latency));
      end
      latency_seen = ready_latency;
      if (step % 2 == 0) begin
        check_error_count($sformatf("after reset %0d", step));
      end
    end
    $display("l2_ready rose %0d clk edges after rst_n was released", latency_seen);

    // A second reset before the first one has left the synchronizer
    core_reset(RESET_CYCLES, "short");
    wait_clk(2);
    core_reset(RESET_CYCLES, "short");
    wait_case();

    // A long reset, then the random case in full
    core_reset(200, "random", 20, 10);
    wait_case();
    check_error_count("after the random case");
  endtask

  // Widest tiles at full rate from idle, with a tile of 3 to 6 colors as slice
  // 0's fourth. With every ropN_ready high, each stream carries its tiles with
  // no idle cycle, so rop0's tiles are 32 cycles apart.
  task automatic run_back_to_back();
    power_up();
    rop_gap_check = 1'b1;
    for (int colors = 3; colors <= 6; colors++) begin
      core_reset(RESET_CYCLES, $sformatf("back_to_back_%0d", colors));
      wait_case();
    end
    rop_gap_check = 1'b0;
  endtask

  // Widest tiles at full rate with a tile of 3 to 6 colors as tile 24, slice
  // 0's seventh. Each case holds a one-beat configuration packet at reset
  // settings between tiles 15 and 16, and is played once with l2_valid low
  // for one cycle in its place and once as it is. Either way L2 loses exactly
  // one cycle, so each stream may show one idle cycle before its first tile
  // after the gap (tiles 16 to 19) and no other.
  task automatic run_input_gap();
    int setting_beat = 16 * 8 + 1;
    string name;
    int taken;
    power_up();
    rop_gap_check = 1'b1;
    rop_gap_allowed_tile = 4;
    for (int colors = 3; colors <= 6; colors++) begin
      for (int variant = 0; variant < 2; variant++) begin
        name = $sformatf("input_gap_%0d", colors);
        core_reset(RESET_CYCLES, name);
        if (l2_beats[setting_beat] !== {1'b1, 256'h1}) begin
          error($sformatf("beat %0d of case %s is not a one-beat configuration packet at reset settings",
                          setting_beat, name));
          finish_bench();
        end
        taken = l2_total;
        rop_gap_used = '{default: 0};
        if (variant == 0) begin
          l2_idle_at = setting_beat;
          case_name = $sformatf("%s with beat %0d idle", name, setting_beat);
          taken--;
        end
        wait_case();
        l2_idle_at = 0;
        $display("case %s: %0d %0d %0d %0d idle cycles on rop0 to rop3 before tiles 16 to 19", case_name,
                 rop_gap_used[0], rop_gap_used[1], rop_gap_used[2], rop_gap_used[3]);

        // Full rate on L2 but for the one cycle
        if (l2_last_take_cycle - case_first_cycle + 1 != l2_total) begin
          error($sformatf("case %s: L2 took %0d beats in %0d cycles, not %0d", case_name, taken,
                          l2_last_take_cycle - case_first_cycle + 1, l2_total));
        end
      end
    end
    rop_gap_check = 1'b0;
    rop_gap_allowed_tile = -1;
  endtask

  // TAP reset alone in traffic and during a run, and both resets together
  task automatic run_tap_reset();
    logic [127:0] value;
    logic [44:0] result;
    power_up();
    load_mbist_reference();
    set_stuck("");

    load_case("random");
    @(negedge clk);
    arm_case(20, 10);
    for (int step = 0; step < 6; step++) begin
      wait_clk(100 + random_below(200));
      if (step % 2 == 0) begin
        tap_reset_pin();
        check_idcode($sformatf("after trst_n %0d", step));
      end else begin
        tap_ir(IR_ERROR_COUNT);
        fork
          begin
            tap_dr(8, '0, value);
          end
          begin
            #(TCK_PERIOD_NS * (4 + step));
            trst_n = 1'b0;
          end
        join
        #(2.0 * TCK_PERIOD_NS + 3.3);
        trst_n = 1'b1;
        tap_idle(1);
        check_idcode($sformatf("after trst_n in the middle of a scan %0d", step));
      end
    end
    wait_case();
    check_error_count("after the random case with TAP resets");

    // Both resets at once in mid-traffic
    core_reset(RESET_CYCLES, "workload");
    wait_clk(300);
    random_phase();
    scoreboard_on = 1'b0;
    l2_run = 1'b0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(2.0 * TCK_PERIOD_NS);
    load_case("short");
    clear_expected_errors();
    arm_case();
    rst_n = 1'b1;
    trst_n = 1'b1;
    tap_idle(1);
    check_idcode("after both resets");
    wait_case();
    check_error_count("after both resets");

    // trst_n during an MBIST run: the run goes on and is read afterwards
    start_mbist();
    wait_clk(300);
    tap_reset_pin();
    wait_mbist_done(result);
    check_mbist_results("after trst_n during the run");

    // trst_n after the run clears the copy and the select, and the copy is
    // taken again, of macro 0. A core reset while trst_n is low leaves it
    // clear, with no pass flag.
    tap_reset_pin();
    tap_read(IR_MBIST_RESULT, 45, value);
    if (value[0] !== 1'b1 || value[12:1] !== pass_expected || value[44:13] !== signature_expected[0]) begin
      error($sformatf("MBIST_RESULT after trst_n reads %h, expected done, pass %b and macro 0's signature %h",
                      value[44:0], pass_expected, signature_expected[0]));
    end
    @(negedge tck);
    trst_n = 1'b0;
    core_reset();
    #(2.0 * TCK_PERIOD_NS);
    trst_n = 1'b1;
    tap_idle(1);
    tap_read(IR_MBIST_RESULT, 45, value);
    if (value[12:0] !== 0) begin
      error($sformatf("MBIST_RESULT after a core reset inside trst_n reads done %b, pass %b", value[0], value[12:1]));
    end
    core_reset(RESET_CYCLES, "short");
    wait_case();
  endtask

  task automatic run_mbist();
    logic [127:0] value;
    logic [44:0] result;
    realtime offset;
    power_up();
    load_mbist_reference();
    set_stuck("");
    play_case("short");
    check_not_done("before any run");

    // A zero shifted into MBIST_START starts nothing
    tap_ir(IR_MBIST_START);
    tap_dr(1, '0, value);
    check_not_done("after MBIST_START with 0", start_update_time);
    core_reset(RESET_CYCLES, "short");
    wait_case();

    start_mbist();
    wait_mbist_done(result);
    check_mbist_results("after a clean run");

    // Start is a pulse: after core reset the copy reads as not done within
    // four tck cycles, and no second run starts
    core_reset();
    #(reset_fall_time + 2.0 * TCK_PERIOD_NS * 1ns - $realtime);
    tap_dr(45, '0, value);
    if (value[0]) begin
      error("MBIST_RESULT still reads done more than four tck cycles after core reset");
    end
    check_not_done("after core reset", reset_release_time);
    core_reset(RESET_CYCLES, "config");
    wait_case();

    // A start pulse wholly inside core reset is lost
    tap_ir(IR_MBIST_START);
    random_phase();
    scoreboard_on = 1'b0;
    rst_n = 1'b0;
    tap_dr(1, 128'b1, value);
    tap_idle(3);
    clear_expected_errors();
    load_case("short");
    arm_case();
    rst_n = 1'b1;
    reset_release_time = $realtime;
    wait_case();
    check_not_done("after a start inside core reset", reset_release_time);

    // Core reset released at each point around the start pulse: either the
    // run starts and passes, or nothing starts and traffic decodes
    for (int step = 0; step < 13; step++) begin
      bit started;
      tap_ir(IR_MBIST_START);
      @(negedge tck);
      offset = (0.05 + 0.1 * random_below(20)) * 1ns;
      #(offset);
      scoreboard_on = 1'b0;
      l2_run = 1'b0;
      rst_n = 1'b0;
      mbist_unknown = 1'b1;
      ready_latency_check = 1'b0;
      fork
        begin
          tap_dr(1, 128'b1, value);
        end
        begin
          // Update-DR is entered at the fifth rising tck edge of the scan,
          // 90 ns after the next falling edge
          #(TCK_PERIOD_NS * 1ns - offset + 90.0 * 1ns - 15.0 * 1ns + 5.0 * step * 1ns);
          clear_expected_errors();
          arm_idle();
          rst_n = 1'b1;
          reset_release_time = $realtime;
        end
      join
      wait_clk(200);
      started = !l2_ready;
      if (started) begin
        $display("core reset released %0.1f ns after Update-DR of MBIST_START: the run started", 5.0 * step - 15.0);
      end else begin
        $display("core reset released %0.1f ns after Update-DR of MBIST_START: no run", 5.0 * step - 15.0);
      end
      if (!started) begin
        mbist_unknown = 1'b0;
        ready_latency_check = 1'b1;
        check_not_done($sformatf("with no run after reset ended at point %0d of the start pulse", step),
                       reset_release_time);
        core_reset(RESET_CYCLES, "short");
        wait_case();
      end else begin
        mbist_halt = 1'b1;
        mbist_halt_edges = HALT_SETTLE;
        mbist_unknown = 1'b0;
        wait_mbist_done(result);
        check_mbist_results($sformatf("of a run started as reset ended at point %0d", step), 1'b0);
        core_reset(RESET_CYCLES, "short");
        ready_latency_check = 1'b1;
        wait_case();
      end
    end

    // Core reset in the middle of a run stops it
    start_mbist();
    wait_clk(600);
    core_reset(RESET_CYCLES, "short");
    wait_case();
    check_not_done("after core reset in the middle of a run", reset_release_time);

    // A run started in mid-traffic stops both streams and gives the same
    // signatures
    core_reset(RESET_CYCLES, "random", 20, 10);
    wait_clk(400);
    start_mbist();
    wait_mbist_done(result);
    check_mbist_results("after a run started in traffic");
    core_reset(RESET_CYCLES, "short");
    wait_case();
  endtask

  // Faulty macros, one after another, and a core reset at each tck phase
  // across a results scan of the first
  task automatic run_mbist_fault();
    int read_done = 0;
    string names [$];
    int start = 0;
    logic [127:0] value;
    logic [44:0] result;
    power_up();
    load_mbist_reference();
    for (int index = 0; index <= stuck_list.len(); index++) begin
      if (index == stuck_list.len() || stuck_list[index] == ",") begin
        if (index > start) begin
          names.push_back(stuck_list.substr(start, index - 1));
        end
        start = index + 1;
      end
    end
    if (names.size() == 0) begin
      error("+stuck= names no macro");
      finish_bench();
    end

    foreach (names[number]) begin
      set_stuck(names[number]);
      if (number > 0) begin
        core_reset();
        wait_clk(20);
      end
      start_mbist();
      wait_mbist_done(result);
      check_mbist_results($sformatf("with %s stuck", names[number]));
    end

    // The copy may read done with failing flags while core reset clears the
    // results, but never done with a pass that the run did not give
    set_stuck(names[0]);
    read_macro(stuck_macro, result);
    for (int step = 0; step < 24; step++) begin
      realtime delay;
      core_reset();
      wait_clk(20);
      start_mbist();
      wait_mbist_done(result);
      @(negedge tck);
      delay = (5.0 * step + 0.1 * random_below(50)) * 1ns;
      fork
        begin
          tap_idle(4);
          tap_dr(45, '0, value);
        end
        begin
          #(delay);
          rst_n = 1'b0;
          scoreboard_on = 1'b0;
          #(RESET_CYCLES * clk_period_ps * 1ps);
          mbist_halt = 1'b0;
          arm_idle();
          rst_n = 1'b1;
        end
      join
      result = value[44:0];
      read_done += int'(result[0]);
      if (result[0] && (result[12:1] & ~pass_expected) != 0) begin
        error($sformatf("core reset %0.1f ns into a results scan: done read with pass flags %b, run gave %b",
                        delay / 1ns, result[12:1], pass_expected));
      end
      tap_dr(45, '0, value);
      if (value[0]) begin
        error($sformatf("MBIST_RESULT reads done after core reset at %0.1f ns into the scan", delay / 1ns));
      end
    end
    $display("results scans across core reset: %0d of 24 read done, the rest not done", read_done);
  endtask

  function automatic int register_length(logic [3:0] code);
    case (code)
      IR_IDCODE: return 32;
      IR_TEST_MODE: return 1;
      IR_MBIST_START: return 1;
      IR_MBIST_SELECT: return 4;
      IR_MBIST_RESULT: return 45;
      IR_ERROR_COUNT: return 8;
      default: return 1;
    endcase
  endfunction

  task automatic run_tap();
    int latency_functional;
    logic [127:0] value;
    logic [127:0] pattern;
    int length;
    power_up();

    // Test-Logic-Reset selects IDCODE, also when reached through tms
    tap_ir(IR_BYPASS);
    tap_reset_by_tms();
    check_idcode("after five tms ones");

    // TEST_MODE reads back what Update-DR set, and trst_n clears it
    tap_read(IR_TEST_MODE, 1, value);
    if (value[0] !== 1'b0) begin
      error("TEST_MODE reads 1 after reset");
    end
    tap_dr(1, 128'b1, value);
    tap_dr(1, 128'b1, value);
    if (value[0] !== 1'b1) begin
      error("TEST_MODE reads 0 after it was set");
    end
    tap_dr(1, '0, value);
    tap_dr(1, '0, value);
    if (value[0] !== 1'b0) begin
      error("TEST_MODE reads 1 after it was cleared");
    end

    // With test_mode set, rst_n drives the core reset without the synchronizer
    latency_functional = ready_latency;
    tap_dr(1, 128'b1, value);
    test_mode_set = 1'b1;
    core_reset();
    wait_clk(READY_LIMIT + 4);
    $display("l2_ready rose %0d clk edges after rst_n was released in test_mode, %0d in func mode",
             ready_latency, latency_functional);
    if (ready_latency < 1 || ready_latency >= latency_functional) begin
      error($sformatf("in test_mode l2_ready rose %0d clk edges after rst_n was released, %0d without it",
                      ready_latency, latency_functional));
    end

    tap_reset_pin();
    test_mode_set = 1'b0;
    core_reset();
    tap_read(IR_TEST_MODE, 1, value);
    if (value[0] !== 1'b0) begin
      error("TEST_MODE still reads 1 after trst_n");
    end

    // Every code during traffic: register length and capture value. The last
    // bits shifted in are zero, so no run starts and test_mode stays low.
    load_case("random");
    @(negedge clk);
    arm_case(10, 10);
    for (int code = 0; code < 16; code++) begin
      tap_ir(4'(code));
      pattern = {random_next(), random_next(), random_next(), random_next()};
      pattern[127:88] = '0;
      tap_dr(96, pattern, value);
      length = register_length(4'(code));
      for (int bit_index = 0; bit_index + length < 96; bit_index++) begin
        if (value[bit_index + length] !== pattern[bit_index]) begin
          error($sformatf("instruction %b: data register is not %0d bits long", 4'(code), length));
          break;
        end
      end
      if (code == IR_IDCODE && value[31:0] !== IDCODE) begin
        error($sformatf("IDCODE captured %h", value[31:0]));
      end
      if (length == 1 && code != IR_MBIST_START && value[0] !== 1'b0) begin
        error($sformatf("instruction %b captured 1", 4'(code)));
      end
      if (code == IR_MBIST_RESULT && value[0] !== 1'b0) begin
        error("MBIST_RESULT reads done with no run");
      end
    end
    wait_case();
    check_error_count("after the random case with TAP scans");

    // Scans that pause halfway, and ones that shift nothing. Update-IR with
    // no shift loads the captured 0001, which is IDCODE.
    tap_ir(IR_BYPASS);
    tap_scan_paused(1'b1, 4, 2, 128'(IR_IDCODE), value);
    if (value[3:0] !== 4'b0001) begin
      error($sformatf("Capture-IR shifted out %b through Pause-IR, not 0001", value[3:0]));
    end
    tap_scan_paused(1'b0, 32, 13, '0, value);
    if (value[31:0] !== IDCODE) begin
      error($sformatf("IDCODE %h read through Pause-DR", value[31:0]));
    end
    tap_ir(IR_BYPASS);
    tap_scan_paused(1'b0, 0, 0, '0, value);
    tap_scan_paused(1'b1, 0, 0, '0, value);
    check_idcode("after Update-IR with nothing shifted");

    // BYPASS delays tdi by exactly one tck
    tap_ir(IR_BYPASS);
    pattern = {random_next(), random_next(), random_next(), random_next()};
    tap_dr(64, pattern, value);
    if (value[63:0] !== {pattern[62:0], 1'b0}) begin
      error("BYPASS is not a one-bit register that captures 0");
    end
  endtask

  // Power-up with trst_n high throughout, the TAP reset by five tms ones
  // alone. The test must come first in its run, and the run must start the
  // simulator from random state. From zeros a register that Test-Logic-Reset
  // leaves alone reads as cleared anyway, and from all ones the done
  // synchronizer reloads the result copy from the core's cleared results.
  task automatic run_tms_power_up();
    logic [127:0] value;
    logic [44:0] result;
    if (cycle > 0) begin
      error("tms_power_up must be the first test of its run");
    end
    if (!$test$plusargs("verilator+rand+reset+2")) begin
      error("tms_power_up needs +verilator+rand+reset+2, a start from random state");
    end

    // Both clocks run from time 0 with rst_n low
    $assertoff;
    rst_n = 1'b0;
    rop_ready = '1;
    tap_reset_by_tms();
    $asserton;
    arm_idle();
    wait_clk(RESET_CYCLES);
    rst_n = 1'b1;
    tap_live = 1'b1;
    wait_clk(READY_LIMIT + 4);

    // Test-Logic-Reset selects IDCODE, and every register reads its value
    // after reset
    check_idcode("after a TAP reset by tms alone");
    tap_read(IR_MBIST_RESULT, 45, value);
    if (value[44:0] !== 0) begin
      error($sformatf("MBIST_RESULT reads %h after a TAP reset by tms alone, not 0", value[44:0]));
    end
    tap_read(IR_MBIST_SELECT, 4, value);
    if (value[3:0] !== 0) begin
      error($sformatf("MBIST_SELECT reads %0d after a TAP reset by tms alone, not 0", value[3:0]));
    end
    tap_read(IR_TEST_MODE, 1, value);
    if (value[0] !== 1'b0) begin
      error("TEST_MODE reads 1 after a TAP reset by tms alone");
    end
    tap_read(IR_MBIST_START, 1, value);
    if (value[0] !== 1'b0) begin
      error("MBIST_START captures 1 after a TAP reset by tms alone");
    end
    check_error_count("after a TAP reset by tms alone");

    // The copy then takes a run's results as usual
    load_mbist_reference();
    set_stuck("");
    start_mbist();
    wait_mbist_done(result);
    check_mbist_results("after a power-up without trst_n", 1'b0);
    core_reset(RESET_CYCLES, "short");
    wait_case();
  endtask

  // Watchdog
  initial begin
    #2ms;
    error($sformatf("watchdog: test %s still running after 2 ms, %s", test_name, progress()));
    finish_bench();
  end

  // Tests named in one list, as in +test=reset,back_to_back, run one after
  // another in a single run, each from its own power-up.
  initial begin
    int seed;
    string test_list;
    int start = 0;
    test_list = test_name;
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("stuck=%s", stuck_list));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = (seed == 0) ? 32'h1CDEC001 : seed;
    end
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index < test_list.len() && test_list[index] != ",") begin
        continue;
      end
      test_name = test_list.substr(start, index - 1);
      start = index + 1;
      case (test_name)
        "workload": run_workload();
        "backpressure": run_backpressure();
        "random": run_random();
        "config": run_config();
        "errors": run_errors();
        "reset": run_reset();
        "back_to_back": run_back_to_back();
        "input_gap": run_input_gap();
        "tap_reset": run_tap_reset();
        "tms_power_up": run_tms_power_up();
        "mbist": run_mbist();
        "mbist_fault": run_mbist_fault();
        "tap": run_tap();
        default: error($sformatf("no test named %s", test_name));
      endcase
    end
    finish_bench();
  end

endmodule
