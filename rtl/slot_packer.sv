// ============================================================================
// slot_packer.sv
// Texel request beat packing and output skid buffer
// ============================================================================

module slot_packer #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [LANES-1:0]            luma_valid,
  input  logic [LANES-1:0][36:0]      luma_head,
  output logic [LANES-1:0]            luma_pop,
  input  logic [LANES-1:0]            chroma_valid,
  input  logic [LANES-1:0][36:0]      chroma_head,
  output logic [LANES-1:0]            chroma_pop,

  output logic                        tex_req_valid,
  output logic [191:0]                tex_req_data,
  input  logic                        tex_req_ready,

  output logic                        busy
);

  localparam int SLOTS      = 3;
  localparam int LUMA_SLOTS = (LANES < 2) ? LANES : 2;
  localparam int LW         = (LANES > 1) ? $clog2(LANES) : 1;

  // Slot as held in the beat registers: lane, plane, descriptor, level, y, x
  typedef struct packed {
    logic        valid;
    logic [1:0]  lane;
    logic        plane;
    logic [36:0] request;
  } slot_t;

  typedef slot_t [SLOTS-1:0] beat_t;

  // --------------------------------------------------------------------------
  // Stream grants
  // --------------------------------------------------------------------------

  logic          skid_full;
  logic [LW-1:0] luma_pointer;
  logic [LW-1:0] chroma_pointer;
  logic [LW-1:0] luma_pointer_next;
  logic [LW-1:0] chroma_pointer_next;
  logic [LANES-1:0] luma_grant;
  logic [LANES-1:0] chroma_grant;
  logic          issue;

  // Luma streams go first, at most two per beat; chroma streams take the
  // slots left over, both in round-robin order from their pointers.
  always_comb begin
    int luma_count;
    int chroma_count;
    int lane;

    luma_grant          = '0;
    chroma_grant        = '0;
    luma_count          = 0;
    chroma_count        = 0;
    luma_pointer_next   = luma_pointer;
    chroma_pointer_next = chroma_pointer;

    for (int offset = 0; offset < LANES; offset++) begin
      lane = (int'(luma_pointer) + offset) % LANES;
      if (luma_valid[lane] && luma_count < LUMA_SLOTS && !skid_full) begin
        luma_grant[lane]  = 1'b1;
        luma_count        = luma_count + 1;
        luma_pointer_next = LW'((lane + 1) % LANES);
      end
    end

    for (int offset = 0; offset < LANES; offset++) begin
      lane = (int'(chroma_pointer) + offset) % LANES;
      if (chroma_valid[lane] && luma_count + chroma_count < SLOTS && !skid_full) begin
        chroma_grant[lane]  = 1'b1;
        chroma_count        = chroma_count + 1;
        chroma_pointer_next = LW'((lane + 1) % LANES);
      end
    end
  end

  assign luma_pop   = luma_grant;
  assign chroma_pop = chroma_grant;
  assign issue      = |luma_grant | |chroma_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_pointer   <= '0;
      chroma_pointer <= '0;
    end else begin
      luma_pointer   <= luma_pointer_next;
      chroma_pointer <= chroma_pointer_next;
    end
  end

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------

  // Granted streams fill the slots from slot 0 in stream order. Slot k
  // takes the granted stream that has k granted streams ahead of it.
  beat_t beat;

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    slot_t slot;

    always_comb begin
      int filled;

      slot   = '0;
      filled = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (luma_grant[lane]) begin
          if (filled == k) begin
            slot.valid   = 1'b1;
            slot.lane    = 2'(lane);
            slot.plane   = 1'b0;
            slot.request = luma_head[lane];
          end
          filled = filled + 1;
        end
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (chroma_grant[lane]) begin
          if (filled == k) begin
            slot.valid   = 1'b1;
            slot.lane    = 2'(lane);
            slot.plane   = 1'b1;
            slot.request = chroma_head[lane];
          end
          filled = filled + 1;
        end
      end
    end

    assign beat[k] = slot;
  end

  // --------------------------------------------------------------------------
  // Output register and skid buffer
  // --------------------------------------------------------------------------

  // tex_req_ready only chooses between the two precomputed next states of
  // each register below (port transfer or hold), so it meets its short
  // input budget. The packer stops while both skid entries are in use.
  logic        out_valid;
  beat_t       out_beat;
  logic [1:0]  skid_count;
  logic        skid_read;
  logic        skid_write;
  beat_t [1:0] skid_beat;
  logic        skid_any;
  logic        hold_path;

  assign skid_any  = skid_count != 2'd0;
  assign hold_path = out_valid & !tex_req_ready;

  // Next state on a transfer or with the output empty
  logic       move_out_load;
  logic       move_skid_push;
  logic [1:0] move_skid_count;

  assign move_out_load   = skid_any | issue;
  assign move_skid_push  = issue & skid_any;
  assign move_skid_count = skid_count - {1'b0, skid_any} + {1'b0, move_skid_push};

  // Next state while the output holds
  logic [1:0] hold_skid_count;

  assign hold_skid_count = skid_count + {1'b0, issue};

  // Port ready selects
  logic out_load;
  logic skid_push;
  logic skid_pop;

  assign out_load  = hold_path ? 1'b0 : move_out_load;
  assign skid_push = hold_path ? issue : move_skid_push;
  assign skid_pop  = hold_path ? 1'b0 : skid_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_count <= 2'd0;
      skid_read  <= 1'b0;
      skid_write <= 1'b0;
      skid_full  <= 1'b0;
    end else begin
      out_valid  <= hold_path ? 1'b1 : move_out_load;
      skid_count <= hold_path ? hold_skid_count : move_skid_count;
      skid_full  <= hold_path ? (hold_skid_count == 2'd2) : (move_skid_count == 2'd2);
      skid_write <= skid_write ^ skid_push;
      skid_read  <= skid_read ^ skid_pop;
    end
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat <= skid_any ? skid_beat[skid_read] : beat;
  end

  for (genvar k = 0; k < 2; k++) begin : g_skid
    logic  skid_clk;
    beat_t data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push & (skid_write == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      data <= beat;
    end

    assign skid_beat[k] = data;
  end

  // --------------------------------------------------------------------------
  // Port
  // --------------------------------------------------------------------------

  assign tex_req_valid = out_valid;

  for (genvar k = 0; k < SLOTS; k++) begin : g_port
    logic [36:0] request;

    assign request = out_beat[k].request;
    assign tex_req_data[64*k +: 64] = {out_beat[k].valid, 21'd0, out_beat[k].lane, out_beat[k].plane,
                                       request[36:30], {2{request[29]}}, request[28:15],
                                       {2{request[14]}}, request[13:0]};
  end

  assign busy = out_valid | skid_any;

endmodule
