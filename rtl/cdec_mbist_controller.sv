// March C- controller for all twelve SRAM collars.
// A start pulse from the TAP is synchronized and edge-detected. The run clears
// the collars and issues one operation a cycle over addresses 0 to 127, 1,280
// in all. It then waits for the slices' registered results and sets done and
// the pass flags. mbist_run stays high from the start until core reset.

module cdec_mbist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_tck,
  output logic        mbist_run,
  output logic        mbist_clear,
  output logic        mbist_write,
  output logic        mbist_read,
  output logic [6:0]  mbist_addr,
  output logic        mbist_value,
  input  logic [11:0] fail,
  output logic        done,
  output logic [11:0] pass
);

  // The fail flags are sampled 15 cycles after the last operation is on the
  // bus. A slice adds a port register on the way in and one on the way out,
  // and a collar takes three cycles from its read to its fail flag, so this
  // leaves room for pipeline stages on the top's wires.
  localparam logic [3:0] DRAIN_LAST = 4'd15;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [1:0] {
    IDLE,
    MARCH,
    DRAIN,
    FINISHED
  } state_t;

  // Start pulse
  logic start_sync;
  logic start_previous;
  logic start;

  cdec_sync #(
    .RESET_VALUE (1'b1)
  ) u_start_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (start_tck),
    .sync_out (start_sync)
  );

  // Resets to 1 so that a pulse still high when reset ends is ignored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_previous <= 1'b1;
    end else begin
      start_previous <= start_sync;
    end
  end

  assign start = start_sync & ~start_previous;


  // Current operation
  state_t     state;
  logic [2:0] element;
  logic [6:0] address;
  logic       second;
  logic [3:0] drain_count;

  logic accept_start;
  logic op_write;
  logic op_value;
  logic descending;
  logic two_ops;
  logic element_end;

  assign accept_start = start && (state == IDLE || state == FINISHED);

  assign two_ops     = element != 3'd0 && element != LAST_ELEMENT;
  assign descending  = element == 3'd3 || element == 3'd4;
  assign op_write    = element == 3'd0 || (two_ops && second);
  assign op_value    = (element == 3'd1 || element == 3'd3) ? second :
                       (element == 3'd2 || element == 3'd4) ? ~second : 1'b0;
  assign element_end = (descending ? address == 7'd0 : address == 7'd127) && (second || !two_ops);

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= '0;
      address     <= '0;
      second      <= 1'b0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE, FINISHED: begin
          if (accept_start) begin
            state   <= MARCH;
            element <= '0;
            address <= '0;
            second  <= 1'b0;
          end
        end

        MARCH: begin
          if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 7'd127 : 7'd0;
              if (element == LAST_ELEMENT) begin
                state       <= DRAIN;
                drain_count <= '0;
              end
            end else if (descending) begin
              address <= address - 7'd1;
            end else begin
              address <= address + 7'd1;
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == DRAIN_LAST) begin
            state <= FINISHED;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Command bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_run   <= 1'b0;
      mbist_clear <= 1'b0;
      mbist_write <= 1'b0;
      mbist_read  <= 1'b0;
      mbist_addr  <= '0;
      mbist_value <= 1'b0;
    end else begin
      mbist_clear <= accept_start;
      if (accept_start) begin
        mbist_run <= 1'b1;
      end
      mbist_write <= state == MARCH && op_write;
      mbist_read  <= state == MARCH && !op_write;
      if (state == MARCH) begin
        mbist_addr  <= address;
        mbist_value <= op_value;
      end
    end
  end

  // Results
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      pass <= '0;
    end else if (accept_start) begin
      done <= 1'b0;
      pass <= '0;
    end else if (state == DRAIN && drain_count == DRAIN_LAST) begin
      done <= 1'b1;
      pass <= ~fail;
    end
  end

endmodule
