// ============================================================================
// result_port.sv
// In-order result beat assembly and output
// ============================================================================

module result_port
  import yuv_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Only the alpha field is used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                active,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [LANES-1:0]       lane_result_valid,
  input  logic [LANES-1:0][47:0] lane_result_rgb,
  input  logic [LANES-1:0][14:0] lane_result_tag,
  input  logic [LANES-1:0]       lane_result_position,
  input  logic [LANES-1:0]       lane_result_both,
  output logic [LANES-1:0]       result_space,
  input  logic [LANES-1:0]       result_reserve,

  output logic                   res_valid,
  output logic [159:0]           res_data,
  input  logic                   res_ready,
  output logic                   busy
);

  // Buffer entry: {both, position, tag[14:0], rgb[47:0]}
  localparam int BOTH     = 64;
  localparam int POSITION = 63;

  function automatic logic [1:0] next_lane(input logic [1:0] lane);
    if (32'(lane) == LANES - 1) begin
      return 2'd0;
    end
    return lane + 2'd1;
  endfunction

  // --------------------------------------------------------------------------
  // Lane buffers
  // --------------------------------------------------------------------------

  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0][64:0] head_entry;
  logic [LANES-1:0]       pop;
  logic [LANES-1:0]       reserved_any;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    result_buffer #(
      .ENTRIES (result_entries(LANES))
    ) u_buffer (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .reserve      (result_reserve[lane]),
      .space        (result_space[lane]),
      .write        (lane_result_valid[lane]),
      .write_entry  ({lane_result_both[lane], lane_result_position[lane], lane_result_tag[lane], lane_result_rgb[lane]}),
      .pop          (pop[lane]),
      .head_valid   (head_valid[lane]),
      .head_entry   (head_entry[lane]),
      .reserved_any (reserved_any[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Lane order
  // --------------------------------------------------------------------------

  // Valid pixels were handed to the lanes in round-robin order, so the next
  // result always sits at the head of lane first_lane. A two-pixel beat has
  // its second pixel at the head of the following lane. first_select is a
  // one-hot copy of first_lane that drives only the control path, to keep
  // it off the fanout of the data multiplexers.
  logic [LANES-1:0] first_select;
  logic [LANES-1:0] second_select;
  logic [LANES-1:0] third_select;
  logic [LANES-1:0] head_both;
  logic [3:0][64:0] entry_by_lane;
  logic [1:0]       first_lane;
  logic [1:0]       second_lane;
  logic             first_valid;
  logic             first_both;
  logic [64:0]      first_head;
  logic             second_valid;
  // verilator lint_off UNUSEDSIGNAL
  logic [64:0]      second_entry;
  // verilator lint_on UNUSEDSIGNAL
  logic [62:0]      second_head;

  always_comb begin
    entry_by_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      entry_by_lane[lane] = head_entry[lane];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_select
    assign second_select[lane] = first_select[(lane + LANES - 1) % LANES];
    assign third_select[lane]  = second_select[(lane + LANES - 1) % LANES];
    assign head_both[lane]     = head_entry[lane][BOTH];
  end

  assign second_lane  = next_lane(first_lane);
  assign first_valid  = |(head_valid & first_select);
  assign first_both   = |(head_both & first_select);
  assign first_head   = entry_by_lane[first_lane];
  assign second_valid = (LANES > 1) & (|(head_valid & second_select));
  assign second_entry = entry_by_lane[second_lane];
  assign second_head  = second_entry[62:0];

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------

  // With one lane, or when the second lane is late, the first pixel of a
  // two-pixel beat is parked in the partial register and the beat completes
  // with the next pixel taken.
  logic        half;
  logic [63:0] partial;
  logic [1:0]  skid_count;
  logic        beat_valid;
  logic        room;
  logic        single;
  logic        pair;
  logic        park;
  logic        finish;
  logic        launch;
  logic        take_first;
  logic        take_second;

  // The beat register and the skid must absorb a launched beat without
  // looking at res_ready, so room counts both.
  assign room = (skid_count + {1'b0, beat_valid}) < 2'd2;

  assign single = !half & first_valid & !first_both;
  assign pair   = !half & first_valid & first_both & second_valid;
  assign park   = !half & first_valid & first_both & !second_valid;
  assign finish = half & first_valid;

  assign launch      = room & (single | pair | finish);
  assign take_first  = launch | park;
  assign take_second = room & pair;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pop
    assign pop[lane] = (take_first & first_select[lane]) | (take_second & second_select[lane]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_lane   <= 2'd0;
      first_select <= LANES'(1);
      half         <= 1'b0;
    end else begin
      if (take_second) begin
        first_lane   <= next_lane(second_lane);
        first_select <= third_select;
      end else if (take_first) begin
        first_lane   <= second_lane;
        first_select <= second_select;
      end

      if (park) begin
        half <= 1'b1;
      end else if (launch) begin
        half <= 1'b0;
      end
    end
  end

  logic partial_clk;

  clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (park),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= first_head[63:0];
  end

  // --------------------------------------------------------------------------
  // Pixel placement
  // --------------------------------------------------------------------------

  // The two pixels of a beat always carry different positions, so the
  // valid bits follow from the first pixel's position alone.
  logic [63:0]      early;
  logic [62:0]      late;
  logic             late_used;
  logic [1:0]       slot_valid;
  logic [1:0][47:0] slot_rgb;
  logic [1:0][14:0] slot_tag;

  assign early     = half ? partial : first_head[63:0];
  assign late      = half ? first_head[62:0] : second_head;
  assign late_used = half | first_head[BOTH];

  assign slot_valid[0] = late_used | !early[POSITION];
  assign slot_valid[1] = late_used | early[POSITION];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      if (early[POSITION] == slot[0]) begin
        slot_rgb[slot] = early[47:0];
        slot_tag[slot] = early[62:48];
      end else if (late_used) begin
        slot_rgb[slot] = late[47:0];
        slot_tag[slot] = late[62:48];
      end else begin
        slot_rgb[slot] = 48'd0;
        slot_tag[slot] = 15'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat register
  // --------------------------------------------------------------------------

  logic [127:0] beat;
  logic         beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= launch;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat <= {slot_tag[1], slot_tag[0], slot_valid, slot_rgb[1], slot_rgb[0]};
  end

  // --------------------------------------------------------------------------
  // Skid entries
  // --------------------------------------------------------------------------

  // res_ready only steers the output register and these two entries.
  logic              output_free;
  logic              skid_any;
  logic              skid_push;
  logic              skid_pop;
  logic              skid_write;
  logic              skid_read;
  logic [1:0][127:0] skid;

  assign output_free = !res_valid | res_ready;
  assign skid_any    = skid_count != 2'd0;
  assign skid_pop    = output_free & skid_any;
  assign skid_push   = beat_valid & (!output_free | skid_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      skid_write <= skid_write ^ skid_push;
      skid_read  <= skid_read ^ skid_pop;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic         skid_clk;
    logic [127:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push & (skid_write == entry[0])),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      value <= beat;
    end

    assign skid[entry] = value;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  logic         output_load;
  logic         output_clk;
  logic [127:0] source;
  logic [15:0]  alpha0;
  logic [15:0]  alpha1;

  assign output_load = output_free & (skid_any | beat_valid);
  assign source      = skid_any ? skid[skid_read] : beat;
  assign alpha0      = source[96] ? active.alpha : 16'd0;
  assign alpha1      = source[97] ? active.alpha : 16'd0;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= skid_any | beat_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    res_data <= {source[127:98], source[97:96], alpha1, source[95:48], alpha0, source[47:0]};
  end

  assign busy = (|reserved_any) | half | beat_valid | res_valid | skid_any;

endmodule
