// List load: copies each decoded tile's color list, four 256-bit words, from the color-list
// SRAM into the idle bank of the register file. A read is held until it is granted, because a
// color-list write from the decoder always takes the SRAM first. Lists load in tile order, so
// tile n goes to bank n mod 2, and a bank is reused only after gather has read its last index.
// A load whose reads met one such write still makes its bank ready in the sixth cycle after
// its start, as a load that met none, so the gather's start never depends on the writes.
module cdec_list_load (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       tile_decoded,
  input  logic [1:0] bank_taken,
  input  logic [1:0] bank_released,
  output logic [1:0] bank_ready,
  output logic       cl_re,
  output logic [5:0] cl_raddr,
  input  logic       cl_grant,
  output logic       write_enable,
  output logic       write_bank,
  output logic [1:0] write_word
);

  logic [2:0] pending;
  logic [3:0] list;
  logic [1:0] word;
  logic       loading;
  logic [1:0] bank_busy;
  logic       start;
  logic       last_read;
  logic       read_waited;

  assign start     = !loading && pending != '0 && !bank_busy[list[0]];
  assign last_read = cl_grant && word == 2'd3;
  assign cl_re     = loading;
  assign cl_raddr  = {list, word};

  // decoded tiles waiting for a load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (tile_decoded && !start) begin
      pending <= pending + 1'b1;
    end else if (start && !tile_decoded) begin
      pending <= pending - 1'b1;
    end
  end

  // read sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loading <= 1'b0;
      list    <= '0;
      word    <= '0;
    end else if (start) begin
      loading <= 1'b1;
    end else if (cl_grant) begin
      word <= word + 1'b1;
      if (last_read) begin
        loading <= 1'b0;
        list    <= list + 1'b1;
      end
    end
  end

  // A read that waited moves the last register file write into the cycle in which the bank
  // would otherwise become ready. The gather reads a bank two cycles after its first index
  // read, so the bank can be ready in the cycle of that last write.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_waited <= 1'b0;
    end else if (loading && !cl_grant) begin
      read_waited <= 1'b1;
    end
  end

  // register file write, one cycle after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= cl_grant;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= list[0];
    write_word <= word;
  end

  // bank flags
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_busy[bank] <= 1'b0;
      end else if (start && list[0] == bank) begin
        bank_busy[bank] <= 1'b1;
      end else if (bank_released[bank]) begin
        bank_busy[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ready[bank] <= 1'b0;
      end else if (write_enable && write_bank == bank && write_word == 2'd3) begin
        bank_ready[bank] <= 1'b1;
      end else if (last_read && read_waited && list[0] == bank) begin
        bank_ready[bank] <= 1'b1;
      end else if (bank_taken[bank]) begin
        bank_ready[bank] <= 1'b0;
      end
    end
  end

  grant_only_when_loading: assert property (@(posedge clk) !rst_n || !cl_grant || loading);
  write_to_ready_bank_is_last: assert property (@(posedge clk)
    !rst_n || !write_enable || !bank_ready[write_bank] || write_word == 2'd3);
  pending_in_range: assert property (@(posedge clk) !rst_n || pending <= 3'd4);

endmodule
