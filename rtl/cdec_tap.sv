// IEEE 1149.1 TAP controller with the test data registers of the block.
// The 16-state controller, the instruction register and every data register
// run on the rising edge of tck with asynchronous trst_n. Capture, shift and
// update act on the rising edge that leaves their state, and tdo is retimed
// to the falling edge. Data registers shift least significant bit first.

module cdec_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  output logic        tap_reset,
  output logic        mbist_start,
  output logic [3:0]  mbist_select,
  input  logic [44:0] mbist_result,
  input  logic [7:0]  error_count_gray
);

  localparam logic [31:0] IDCODE_VALUE = 32'h3CDE_C001;

  // Instruction codes
  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] TEST_MODE    = 4'b0010;
  localparam logic [3:0] MBIST_START  = 4'b0011;
  localparam logic [3:0] MBIST_SELECT = 4'b0100;
  localparam logic [3:0] MBIST_RESULT = 4'b0101;
  localparam logic [3:0] ERROR_COUNT  = 4'b0110;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // Controller
  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  assign tap_reset = state == TEST_LOGIC_RESET;

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift    <= '0;
      instruction <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  // Error counter, Gray code from the clk domain
  logic [7:0] error_gray_sync;
  logic [7:0] error_count;

  for (genvar i = 0; i < 8; i++) begin : g_error_sync
    cdec_sync_async_reset u_sync (
      .clk      (tck),
      .rst_n    (trst_n),
      .async_in (error_count_gray[i]),
      .sync_out (error_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      error_count[i] = ^(error_gray_sync >> i);
    end
  end

  // Selected data register
  logic [5:0]  dr_length;
  logic [44:0] dr_capture;

  always_comb begin
    case (instruction)
      IDCODE: begin
        dr_length  = 6'd32;
        dr_capture = {13'd0, IDCODE_VALUE};
      end
      TEST_MODE: begin
        dr_length  = 6'd1;
        dr_capture = {44'd0, test_mode};
      end
      MBIST_START: begin
        dr_length  = 6'd1;
        dr_capture = '0;
      end
      MBIST_SELECT: begin
        dr_length  = 6'd4;
        dr_capture = {41'd0, mbist_select};
      end
      MBIST_RESULT: begin
        dr_length  = 6'd45;
        dr_capture = mbist_result;
      end
      ERROR_COUNT: begin
        dr_length  = 6'd8;
        dr_capture = {37'd0, error_count};
      end
      default: begin
        dr_length  = 6'd1;
        dr_capture = '0;
      end
    endcase
  end

  // Data shift register, tdi enters at the top bit of the selected length
  logic [44:0] dr_shift;
  logic [44:0] dr_shifted;

  always_comb begin
    dr_shifted = {1'b0, dr_shift[44:1]};
    dr_shifted[dr_length - 6'd1] = tdi;
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      dr_shift <= dr_shifted;
    end
  end

  // Update
  logic update_dr;

  assign update_dr = state == UPDATE_DR;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode    <= 1'b0;
      mbist_select <= '0;
      mbist_start  <= 1'b0;
    end else begin
      mbist_start <= update_dr && instruction == MBIST_START && dr_shift[0];
      if (state == TEST_LOGIC_RESET) begin
        test_mode    <= 1'b0;
        mbist_select <= '0;
      end else if (update_dr && instruction == TEST_MODE) begin
        test_mode <= dr_shift[0];
      end else if (update_dr && instruction == MBIST_SELECT) begin
        mbist_select <= dr_shift[3:0];
      end
    end
  end

  // Test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
