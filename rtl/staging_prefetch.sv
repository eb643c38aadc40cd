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
  input  logic [61:0] read_data,
  input  logic        pop,
  output logic        head_valid,
  output context_t    head
);

  // --------------------------------------------------------------------------
  // Occupancy
  // --------------------------------------------------------------------------

  // Three entries let a read issue every cycle from registered state alone,
  // because one entry can be starting while one read is in flight. The read
  // enable therefore never waits on this cycle's pop.
  logic [2:0] valid;
  logic       in_flight;

  assign read_enable = context_ready & !valid[2] & !(in_flight & valid[1]);

  // --------------------------------------------------------------------------
  // Entry load selects
  // --------------------------------------------------------------------------

  // Entries are kept in order with the head in entry 0. A pop shifts every
  // entry down by one, and returning read data fills the first free entry
  // after the shift.
  logic [2:0] valid_above;
  logic [2:0] valid_below;
  logic [2:0] arrive;
  logic [2:0] shift;
  logic [2:0] load;
  logic [2:0] valid_next;

  assign valid_above = {1'b0, valid[2:1]};
  assign valid_below = {valid[1:0], 1'b1};

  for (genvar i = 0; i < 3; i++) begin : select
    assign arrive[i]     = in_flight & (pop ? (valid[i] & !valid_above[i]) : (!valid[i] & valid_below[i]));
    assign shift[i]      = pop & valid_above[i];
    assign load[i]       = arrive[i] | shift[i];
    assign valid_next[i] = (pop ? valid_above[i] : valid[i]) | arrive[i];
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
  logic [3:0][61:0] entry;

  assign entry[3] = read_data;

  for (genvar i = 0; i < 3; i++) begin : slot
    logic        entry_clk;
    logic [61:0] value;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (arrive[i]) begin
        value <= read_data;
      end else begin
        value <= entry[i+1];
      end
    end

    assign entry[i] = value;
  end

  // --------------------------------------------------------------------------
  // Head
  // --------------------------------------------------------------------------

  assign head_valid = valid[0];
  assign head       = context_t'({2'b00, entry[0]});

endmodule
