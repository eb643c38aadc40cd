// ============================================================================
// probe_sequencer.sv
// Probe stepping, admission and texel request packing
// ============================================================================

module probe_sequencer
  import yuv_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [1:0]             fp_valid,
  input  pixel_t [1:0]           fp_pixel,
  output logic                   fe_hold,

  output logic [LANES-1:0]       ctx_write,
  output logic [LANES-1:0][63:0] ctx_data,
  output logic [LANES-1:0]       chroma_reserve,
  input  logic [LANES-1:0]       luma_space,
  input  logic [LANES-1:0]       chroma_space,

  output logic                   tex_req_valid,
  output logic [191:0]           tex_req_data,
  input  logic                   tex_req_ready,

  output logic                   busy
);

  // A single lane takes both pixels of a beat, so it needs one more entry
  localparam int QUEUE_DEPTH = (LANES == 1) ? 3 : 2;
  localparam int MAX_PUSH    = (LANES == 1) ? 2 : 1;
  localparam int LW          = (LANES > 1) ? $clog2(LANES) : 1;

  // A stream takes at most one slot in and one out per cycle and its room
  // flag already counts the pop, so two entries keep every slot of the
  // request beat in use.
  localparam int SLOT_DEPTH  = 2;

  // --------------------------------------------------------------------------
  // Lane assignment
  // --------------------------------------------------------------------------

  logic             take;
  logic [LW-1:0]    lane_pointer;
  logic [LW-1:0]    second_lane;
  logic [LANES-1:0] push_first;
  logic [LANES-1:0] push_second;
  pixel_t           first_pixel;
  logic [LANES-1:0] lane_full_next;

  assign take        = |fp_valid & !fe_hold;
  assign second_lane = LW'((int'(lane_pointer) + 1) % LANES);
  assign first_pixel = fp_valid[0] ? fp_pixel[0] : fp_pixel[1];

  // Valid pixels go to lanes in round-robin order, pixel 0 first
  always_comb begin
    push_first  = '0;
    push_second = '0;
    if (take) begin
      if (LANES == 1) begin
        push_first[0]  = 1'b1;
        push_second[0] = &fp_valid;
      end else begin
        push_first[lane_pointer] = 1'b1;
        if (&fp_valid) begin
          push_first[second_lane] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pointer <= '0;
      fe_hold      <= 1'b0;
    end else begin
      if (take) begin
        lane_pointer <= LW'((int'(lane_pointer) + (fp_valid[0] ? 1 : 0) + (fp_valid[1] ? 1 : 0)) % LANES);
      end
      fe_hold <= |lane_full_next;
    end
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]       luma_room;
  logic [LANES-1:0]       chroma_room;
  logic [LANES-1:0][36:0] luma_slot;
  logic [LANES-1:0][36:0] chroma_slot;
  logic [LANES-1:0]       lane_busy;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    pixel_t lane_pixel;

    // With two pixels in the beat the second lane takes pixel 1
    assign lane_pixel = (LANES > 1 && &fp_valid && second_lane == LW'(l)) ? fp_pixel[1] : first_pixel;

    probe_lane #(
      .QUEUE_DEPTH (QUEUE_DEPTH),
      .MAX_PUSH    (MAX_PUSH)
    ) u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .scan_en           (scan_en),
      .push_first        (push_first[l]),
      .push_first_pixel  (lane_pixel),
      .push_second       (push_second[l]),
      .push_second_pixel (fp_pixel[1]),
      .queue_full_next   (lane_full_next[l]),
      .luma_space        (luma_space[l]),
      .chroma_space      (chroma_space[l]),
      .luma_room         (luma_room[l]),
      .chroma_room       (chroma_room[l]),
      .ctx_write         (ctx_write[l]),
      .ctx_data          (ctx_data[l]),
      .chroma_reserve    (chroma_reserve[l]),
      .luma_slot         (luma_slot[l]),
      .chroma_slot       (chroma_slot[l]),
      .busy              (lane_busy[l])
    );
  end

  // --------------------------------------------------------------------------
  // Stream queues
  // --------------------------------------------------------------------------

  logic [LANES-1:0]       luma_valid;
  logic [LANES-1:0][36:0] luma_head;
  logic [LANES-1:0]       luma_pop;
  logic [LANES-1:0]       chroma_valid;
  logic [LANES-1:0][36:0] chroma_head;
  logic [LANES-1:0]       chroma_pop;

  for (genvar l = 0; l < LANES; l++) begin : g_stream
    slot_queue #(
      .DEPTH (SLOT_DEPTH),
      .WIDTH (37)
    ) u_luma_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (ctx_write[l]),
      .push_data  (luma_slot[l]),
      .pop        (luma_pop[l]),
      .head_valid (luma_valid[l]),
      .head_data  (luma_head[l]),
      .room       (luma_room[l])
    );

    slot_queue #(
      .DEPTH (SLOT_DEPTH),
      .WIDTH (37)
    ) u_chroma_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (chroma_reserve[l]),
      .push_data  (chroma_slot[l]),
      .pop        (chroma_pop[l]),
      .head_valid (chroma_valid[l]),
      .head_data  (chroma_head[l]),
      .room       (chroma_room[l])
    );
  end

  // --------------------------------------------------------------------------
  // Packer and output
  // --------------------------------------------------------------------------

  logic packer_busy;

  slot_packer #(
    .LANES (LANES)
  ) u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .luma_valid    (luma_valid),
    .luma_head     (luma_head),
    .luma_pop      (luma_pop),
    .chroma_valid  (chroma_valid),
    .chroma_head   (chroma_head),
    .chroma_pop    (chroma_pop),
    .tex_req_valid (tex_req_valid),
    .tex_req_data  (tex_req_data),
    .tex_req_ready (tex_req_ready),
    .busy          (packer_busy)
  );

  assign busy = |lane_busy | |luma_valid | |chroma_valid | packer_busy;

endmodule
