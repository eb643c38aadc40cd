// ============================================================================
// slot_queue.sv
// Texel request queue of one lane and plane
// ============================================================================

module slot_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 37
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             room
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic [PW-1:0]             write_pointer;
  logic [PW-1:0]             read_pointer;
  logic [CW-1:0]             count;
  logic [CW-1:0]             count_next;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------

  assign count_next = count + CW'(push) - CW'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      room          <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == PW'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == PW'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count_next;
      room  <= count_next < CW'(DEPTH);
    end
  end

  assign head_valid = count != '0;
  assign head_data  = entry[read_pointer];

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == PW'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[k] = data;
  end

endmodule
