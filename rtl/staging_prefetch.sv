// ============================================================================
// staging_prefetch.sv
// Probe context read-ahead buffer
// ============================================================================

module staging_prefetch
  import yuv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        context_ready,
  output logic        read_enable,
  input  logic [63:0] read_data,
  input  logic        pop,
  output logic        head_valid,
  output context_t    head
);

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // Three entries let a read issue every cycle from registered state alone:
  // one entry is being started, one read is in flight, one is spare. The
  // read enable therefore never waits on this cycle's pop.
  logic [2:0] valid;
  logic       in_flight;

  assign read_enable = context_ready & !valid[2] & !(in_flight & valid[1]);

  // --------------------------------------------------------------------------
  // Entry load selects
  // --------------------------------------------------------------------------

  // Entries are kept in order with the head in entry 0. A pop shifts every
  // entry down by one, and returning read data fills the first free entry
  // after the shift.
  logic [3:0] valid_above;
  logic [2:0] arrive;
  logic [2:0] shift;
  logic [2:0] load;
  logic [2:0] valid_next;

  assign valid_above = {1'b0, valid};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      shift[i] = pop & valid_above[i+1];
      if (pop) begin
        arrive[i] = in_flight & valid[i] & !valid_above[i+1];
      end else if (i == 0) begin
        arrive[i] = in_flight & !valid[0];
      end else begin
        arrive[i] = in_flight & !valid[i] & valid[i-1];
      end
      load[i] = arrive[i] | shift[i];
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      if (pop) begin
        valid_next[i] = valid_above[i+1] | arrive[i];
      end else begin
        valid_next[i] = valid[i] | arrive[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid     <= 3'b000;
      in_flight <= 1'b0;
    end else begin
      valid     <= valid_next;
      in_flight <= read_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // The two spare bits of a context entry are always 0 and are not stored.
  logic [2:0]       entry_clk;
  logic [2:0][61:0] entry;
  logic [2:0][61:0] entry_next;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (arrive[i]) begin
        entry_next[i] = read_data[61:0];
      end else begin
        entry_next[i] = entry[i+1];
      end
    end
    entry_next[2] = read_data[61:0];
  end

  for (genvar i = 0; i < 3; i++) begin : gate
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      entry[i] <= entry_next[i];
    end
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  assign head_valid = valid[0];
  assign head       = context_t'({2'b00, entry[0]});

endmodule
