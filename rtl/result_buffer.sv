// ============================================================================
// result_buffer.sv
// Per-lane result buffer with reservation counter
// ============================================================================

module result_buffer
  import yuv_pkg::*;
#(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reserve,
  output logic        space,

  input  logic        write,
  input  logic [64:0] write_entry,

  input  logic        pop,
  output logic        head_valid,
  output logic [64:0] head_entry,

  output logic        reserved_any
);

  // The head entry sits in its own register so that the beat assembly sees
  // flops, and pop only reaches enables and counters. The array behind it
  // holds the other ENTRIES - 1 entries.
  localparam int ARRAY_ENTRIES = ENTRIES - 1;
  localparam int RW            = $clog2(ENTRIES + 1);
  localparam int PW            = $clog2(ARRAY_ENTRIES);
  localparam int CW            = $clog2(ARRAY_ENTRIES + 1);

  // --------------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------------

  // A lane reserves an entry when it starts the first probe of a pixel, and
  // the entry is released when the pixel leaves the head register, so
  // writes never find the buffer full.
  logic [RW-1:0] reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (reserve & !pop) begin
      reserved <= reserved + RW'(1);
    end else if (pop & !reserve) begin
      reserved <= reserved - RW'(1);
    end
  end

  // Compares are taken from the current count so that pop arrives last.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= 1'b0;
    end else if (pop) begin
      space <= 1'b1;
    end else if (reserve) begin
      space <= reserved < RW'(ENTRIES - 1);
    end else begin
      space <= reserved < RW'(ENTRIES);
    end
  end

  assign reserved_any = reserved != '0;

  // --------------------------------------------------------------------------
  // Array control
  // --------------------------------------------------------------------------

  logic [PW-1:0]            write_pointer;
  logic [ARRAY_ENTRIES-1:0] read_select;
  logic [CW-1:0]            array_count;
  logic                     array_empty;
  logic                     head_bypass;
  logic                     array_write;
  logic                     head_free;
  logic                     head_refill;

  assign array_empty = array_count == '0;
  assign head_bypass = write & !head_valid & array_empty;
  assign array_write = write & !head_bypass;
  assign head_free   = !head_valid | pop;
  assign head_refill = head_free & !array_empty;

  // pop selects last between two prepared outcomes, because it is the
  // latest signal in the block.
  logic       refill_on_pop;
  logic       refill_on_hold;
  logic [CW-1:0] count_on_refill;
  logic [CW-1:0] count_on_hold;

  assign refill_on_pop   = !array_empty;
  assign refill_on_hold  = !head_valid & !array_empty;
  assign count_on_refill = array_write ? array_count : array_count - CW'(1);
  assign count_on_hold   = array_write ? array_count + CW'(1) : array_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (array_write & (write_pointer == PW'(ARRAY_ENTRIES - 1))) begin
      write_pointer <= '0;
    end else if (array_write) begin
      write_pointer <= write_pointer + PW'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select  <= ARRAY_ENTRIES'(1);
      array_count  <= '0;
      head_valid   <= 1'b0;
    end else if (pop) begin
      if (refill_on_pop) begin
        read_select <= {read_select[ARRAY_ENTRIES-2:0], read_select[ARRAY_ENTRIES-1]};
      end
      array_count <= refill_on_pop ? count_on_refill : count_on_hold;
      head_valid  <= head_bypass | !array_empty;
    end else begin
      if (refill_on_hold) begin
        read_select <= {read_select[ARRAY_ENTRIES-2:0], read_select[ARRAY_ENTRIES-1]};
      end
      array_count <= refill_on_hold ? count_on_refill : count_on_hold;
      if (!head_valid) begin
        head_valid <= head_bypass | !array_empty;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Array entries
  // --------------------------------------------------------------------------

  logic [ARRAY_ENTRIES-1:0][64:0] entries;

  for (genvar index = 0; index < ARRAY_ENTRIES; index++) begin : g_entry
    logic        entry_clk;
    logic [64:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (array_write & (write_pointer == PW'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_entry;
    end

    assign entries[index] = value;
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------

  // The read pointer is one-hot to keep a decoded select tree out of the
  // head refill path.
  logic [64:0] array_head;

  always_comb begin
    array_head = '0;
    for (int index = 0; index < ARRAY_ENTRIES; index++) begin
      array_head = array_head | (entries[index] & {65{read_select[index]}});
    end
  end

  logic head_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_bypass | head_refill),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (array_empty) begin
      head_entry <= write_entry;
    end else begin
      head_entry <= array_head;
    end
  end

endmodule
