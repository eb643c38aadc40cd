// ============================================================================
// texel_staging.sv
// Lane FIFOs, credits and probe start
// ============================================================================

module texel_staging
  import yuv_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             ctx_write,
  input  logic [63:0]      ctx_data,
  input  logic             chroma_reserve,
  output logic             luma_space,
  output logic             chroma_space,
  input  logic [2:0]       rtn_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0][83:0] rtn_slot,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]       credit,
  input  logic             result_space,
  output logic             result_reserve,
  output logic             probe_valid,
  output context_t         probe_context,
  output logic [39:0]      luma_quad,
  output logic [39:0]      cb_quad,
  output logic [39:0]      cr_quad,
  output logic             busy
);

  localparam logic [1:0] LANE_ID = 2'(LANE);

  // --------------------------------------------------------------------------
  // Return slot select
  // --------------------------------------------------------------------------

  logic [2:0]       luma_hit;
  logic [2:0]       chroma_hit;
  logic [2:0][39:0] luma_masked;
  logic [2:0][39:0] cb_masked;
  logic [2:0][39:0] cr_masked;
  logic [39:0]      luma_return;
  logic [39:0]      cb_return;
  logic [39:0]      cr_return;

  for (genvar k = 0; k < 3; k++) begin : slot
    assign luma_hit[k]    = rtn_valid[k] & (rtn_slot[k][82:81] == LANE_ID) & !rtn_slot[k][80];
    assign chroma_hit[k]  = rtn_valid[k] & (rtn_slot[k][82:81] == LANE_ID) & rtn_slot[k][80];
    assign luma_masked[k] = {40{luma_hit[k]}} & rtn_slot[k][39:0];
    assign cb_masked[k]   = {40{chroma_hit[k]}} & rtn_slot[k][39:0];
    assign cr_masked[k]   = {40{chroma_hit[k]}} & rtn_slot[k][79:40];
  end

  // The L1 sends at most one slot of a stream per beat, so an AND-OR
  // select is enough.
  assign luma_return = luma_masked[0] | luma_masked[1] | luma_masked[2];
  assign cb_return   = cb_masked[0] | cb_masked[1] | cb_masked[2];
  assign cr_return   = cr_masked[0] | cr_masked[1] | cr_masked[2];

  // --------------------------------------------------------------------------
  // FIFO pointers
  // --------------------------------------------------------------------------

  logic [7:0] context_write_pointer;
  logic [7:0] context_read_pointer;
  logic [7:0] luma_write_pointer;
  logic [7:0] luma_read_pointer;
  logic [7:0] chroma_write_pointer;
  logic [7:0] chroma_read_pointer;
  logic       context_ready;
  logic       luma_ready;
  logic       chroma_ready;
  logic       luma_full;
  logic       chroma_full;
  logic       luma_write;
  logic       chroma_write;
  logic       prefetch_read;
  logic       start;
  logic       chroma_pop;

  assign context_ready = context_write_pointer != context_read_pointer;
  assign luma_ready    = luma_write_pointer != luma_read_pointer;
  assign chroma_ready  = chroma_write_pointer != chroma_read_pointer;

  // A slot for a full FIFO is dropped. Only an L1 that breaks the credit
  // rule can send one.
  assign luma_full    = (luma_write_pointer ^ luma_read_pointer) == 8'h80;
  assign chroma_full  = (chroma_write_pointer ^ chroma_read_pointer) == 8'h80;
  assign luma_write   = (|luma_hit) & !luma_full;
  assign chroma_write = (|chroma_hit) & !chroma_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_write_pointer <= 8'd0;
      context_read_pointer  <= 8'd0;
      luma_write_pointer    <= 8'd0;
      luma_read_pointer     <= 8'd0;
      chroma_write_pointer  <= 8'd0;
      chroma_read_pointer   <= 8'd0;
    end else begin
      context_write_pointer <= context_write_pointer + 8'(ctx_write);
      context_read_pointer  <= context_read_pointer + 8'(prefetch_read);
      luma_write_pointer    <= luma_write_pointer + 8'(luma_write);
      luma_read_pointer     <= luma_read_pointer + 8'(start);
      chroma_write_pointer  <= chroma_write_pointer + 8'(chroma_write);
      chroma_read_pointer   <= chroma_read_pointer + 8'(chroma_pop);
    end
  end

  // --------------------------------------------------------------------------
  // FIFO memories
  // --------------------------------------------------------------------------

  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] context_read_data;
  logic [63:0] luma_read_data;
  logic [63:0] cb_read_data;
  logic [63:0] cr_read_data;
  // verilator lint_on UNUSEDSIGNAL

  sram_2p_128x64 u_context_ram (
    .clk           (clk),
    .write_enable  (ctx_write),
    .write_address (context_write_pointer[6:0]),
    .write_data    (ctx_data),
    .read_enable   (prefetch_read),
    .read_address  (context_read_pointer[6:0]),
    .read_data     (context_read_data)
  );

  sram_2p_128x64 u_luma_ram (
    .clk           (clk),
    .write_enable  (luma_write),
    .write_address (luma_write_pointer[6:0]),
    .write_data    ({24'd0, luma_return}),
    .read_enable   (start),
    .read_address  (luma_read_pointer[6:0]),
    .read_data     (luma_read_data)
  );

  sram_2p_128x64 u_cb_ram (
    .clk           (clk),
    .write_enable  (chroma_write),
    .write_address (chroma_write_pointer[6:0]),
    .write_data    ({24'd0, cb_return}),
    .read_enable   (chroma_pop),
    .read_address  (chroma_read_pointer[6:0]),
    .read_data     (cb_read_data)
  );

  sram_2p_128x64 u_cr_ram (
    .clk           (clk),
    .write_enable  (chroma_write),
    .write_address (chroma_write_pointer[6:0]),
    .write_data    ({24'd0, cr_return}),
    .read_enable   (chroma_pop),
    .read_address  (chroma_read_pointer[6:0]),
    .read_data     (cr_read_data)
  );

  // --------------------------------------------------------------------------
  // Context prefetch
  // --------------------------------------------------------------------------

  logic     head_valid;
  // verilator lint_off UNUSEDSIGNAL
  context_t head;
  // verilator lint_on UNUSEDSIGNAL

  staging_prefetch u_prefetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .context_ready (context_ready),
    .read_enable   (prefetch_read),
    .read_data     (context_read_data[61:0]),
    .pop           (start),
    .head_valid    (head_valid),
    .head          (head)
  );

  // --------------------------------------------------------------------------
  // Probe start
  // --------------------------------------------------------------------------

  assign start          = head_valid & luma_ready & (!head.new_chroma | chroma_ready) & (!head.first | result_space);
  assign chroma_pop     = start & head.new_chroma;
  assign result_reserve = start & head.first;

  // --------------------------------------------------------------------------
  // Reservation counters
  // --------------------------------------------------------------------------

  // The context FIFO never holds more entries than the luma reservation
  // count, which therefore guards it as well. Both counters stay at or below
  // 128, and bit 7 alone marks a full FIFO.
  logic [7:0] luma_count;
  logic [7:0] chroma_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_count   <= 8'd0;
      chroma_count <= 8'd0;
    end else begin
      luma_count   <= luma_count + 8'(ctx_write) - 8'(start);
      chroma_count <= chroma_count + 8'(ctx_write & chroma_reserve) - 8'(chroma_pop);
    end
  end

  assign luma_space   = !luma_count[7];
  assign chroma_space = !chroma_count[7];

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  staging_credit u_luma_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .freed  (start),
    .credit (credit[0])
  );

  staging_credit u_chroma_credit (
    .clk    (clk),
    .rst_n  (rst_n),
    .freed  (chroma_pop),
    .credit (credit[1])
  );

  // --------------------------------------------------------------------------
  // Probe presentation
  // --------------------------------------------------------------------------

  logic        present_clk;
  logic [61:0] present_context;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
    end else begin
      probe_valid <= start;
    end
  end

  clock_gate u_present_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (present_clk)
  );

  always_ff @(posedge present_clk) begin
    present_context <= head[61:0];
  end

  // The quads come straight from the macro outputs, which hold until the
  // next read. The filter registers them in its first stage.
  assign probe_context = context_t'({2'b00, present_context});
  assign luma_quad     = luma_read_data[39:0];
  assign cb_quad       = cb_read_data[39:0];
  assign cr_quad       = cr_read_data[39:0];

  // --------------------------------------------------------------------------
  // Busy
  // --------------------------------------------------------------------------

  assign busy = (luma_count != 8'd0) | (chroma_count != 8'd0) | probe_valid;

endmodule
