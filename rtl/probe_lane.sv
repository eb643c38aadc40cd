// ============================================================================
// probe_lane.sv
// Pixel queue, probe stepping and admission of one lane
// ============================================================================

module probe_lane
  import yuv_pkg::*;
#(
  parameter int QUEUE_DEPTH = 2,
  parameter int MAX_PUSH    = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push_first,
  input  pixel_t      push_first_pixel,
  input  logic        push_second,
  input  pixel_t      push_second_pixel,
  output logic        queue_full_next,

  input  logic        luma_space,
  input  logic        chroma_space,
  input  logic        luma_room,
  input  logic        chroma_room,
  output logic        ctx_write,
  output logic [63:0] ctx_data,
  output logic        chroma_reserve,
  output logic [36:0] luma_slot,
  output logic [36:0] chroma_slot,

  output logic        busy
);

  localparam int CW = $clog2(QUEUE_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Pixel queue
  // --------------------------------------------------------------------------

  // The queue shifts down on a pop, so the head always sits in entry 0 and
  // the stepping logic starts from flops rather than from a read
  // multiplexer.
  pixel_t [QUEUE_DEPTH-1:0] entry;
  logic [CW-1:0]            count;
  logic [CW-1:0]            kept;
  logic [CW-1:0]            count_next;
  logic                     pop;
  pixel_t                   head;
  logic                     head_valid;

  assign kept            = count - CW'(pop);
  assign count_next      = kept + CW'(push_first) + CW'(push_second);
  assign queue_full_next = count_next > CW'(QUEUE_DEPTH - MAX_PUSH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    logic   shift;
    logic   write_first;
    logic   write_second;
    logic   entry_clk;
    pixel_t behind;
    pixel_t data;

    if (k < QUEUE_DEPTH - 1) begin : g_shift
      assign shift  = pop & (count > CW'(k + 1));
      assign behind = entry[k+1];
    end else begin : g_last
      assign shift  = 1'b0;
      assign behind = '0;
    end

    assign write_first  = push_first & (kept == CW'(k));
    assign write_second = push_second & (kept + CW'(1) == CW'(k));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (shift | write_first | write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (shift) begin
        data <= behind;
      end else if (write_second) begin
        data <= push_second_pixel;
      end else begin
        data <= push_first_pixel;
      end
    end

    assign entry[k] = data;
  end

  assign head       = entry[0];
  assign head_valid = count != '0;

  // --------------------------------------------------------------------------
  // Stepping state
  // --------------------------------------------------------------------------

  // The positions of the next luma probe and of the next chroma advance are
  // kept in flops. They step with a single 24-bit add, and they are loaded
  // with the start of a pass as the pass begins, so no start multiplexer
  // sits in front of the adders. The halving flags of the second level
  // (at most one level below the first) are set as that pass begins.
  logic [3:0]  probe_index;
  logic        at_first;
  logic        level_pass;
  logic        luma_halve;
  logic        chroma_halve;
  logic [4:0]  accumulator;
  logic        last_valid;
  logic [23:0] luma_s;
  logic [23:0] luma_t;
  logic [23:0] chroma_s;
  logic [23:0] chroma_t;
  logic [14:0] last_x;
  logic [14:0] last_y;

  logic        first_of_pass;
  logic        last_of_pass;
  logic        last_probe;
  logic [5:0]  chroma_sum;
  logic        advance;
  logic        restart;
  logic        load_start;
  // verilator lint_off UNUSEDSIGNAL
  pixel_t      start_source;
  // verilator lint_on UNUSEDSIGNAL
  logic [14:0] luma_x;
  logic [14:0] luma_y;
  logic [7:0]  luma_fx;
  logic [7:0]  luma_fy;
  logic [14:0] chroma_x;
  logic [14:0] chroma_y;
  logic [7:0]  chroma_fx;
  logic [7:0]  chroma_fy;
  logic        merged;
  logic        new_chroma;
  logic [8:0]  weight;
  logic        produce;
  logic        admit;

  // Quad corner and fraction of an S13.10 position, optionally at the next
  // level down
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [22:0] quad(input logic [23:0] position, input logic halve);
    logic [24:0] shifted;
    logic [24:0] corner;
    shifted = halve ? {{2{position[23]}}, position[23:1]} : {position[23], position};
    corner  = shifted - 25'd512;
    return {corner[24:10], corner[9:2]};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  assign first_of_pass = at_first;
  assign last_of_pass  = {1'b0, probe_index} == head.luma.count - 5'd1;
  assign last_probe    = last_of_pass & (level_pass == head.two_levels);
  assign chroma_sum    = {1'b0, accumulator} + {1'b0, head.chroma.count};
  assign advance       = first_of_pass | (chroma_sum >= {1'b0, head.luma.count});

  assign {luma_x, luma_fx}     = quad(luma_s, luma_halve);
  assign {luma_y, luma_fy}     = quad(luma_t, luma_halve);
  assign {chroma_x, chroma_fx} = quad(chroma_s, chroma_halve);
  assign {chroma_y, chroma_fy} = quad(chroma_t, chroma_halve);

  assign merged     = last_valid & (chroma_x == last_x) & (chroma_y == last_y);
  assign new_chroma = advance & !merged;

  always_comb begin
    if (!head.two_levels) begin
      weight = 9'd256;
    end else if (level_pass) begin
      weight = {1'b0, head.level_frac};
    end else begin
      weight = 9'd256 - {1'b0, head.level_frac};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_index  <= 4'd0;
      at_first     <= 1'b1;
      level_pass   <= 1'b0;
      luma_halve   <= 1'b0;
      chroma_halve <= 1'b0;
      accumulator  <= 5'd0;
      last_valid   <= 1'b0;
    end else if (produce) begin
      at_first <= last_of_pass;
      if (last_of_pass) begin
        probe_index  <= 4'd0;
        level_pass   <= !last_probe;
        luma_halve   <= !last_probe & (head.luma.level2 != head.luma.level);
        chroma_halve <= !last_probe & (head.chroma.level2 != head.chroma.level);
        accumulator <= 5'd0;
        last_valid  <= 1'b0;
      end else begin
        probe_index <= probe_index + 4'd1;
        last_valid  <= 1'b1;
        if (first_of_pass) begin
          accumulator <= 5'd0;
        end else if (advance) begin
          accumulator <= 5'(chroma_sum - {1'b0, head.luma.count});
        end else begin
          accumulator <= chroma_sum[4:0];
        end
      end
    end
  end

  assign pop = produce & last_probe;

  // A pass starts on the same pixel for its second level, on the pixel
  // behind the head after a pop, or on a pixel pushed into an empty queue.
  assign restart      = produce & last_of_pass & !last_probe;
  assign load_start   = restart | pop | (!head_valid & push_first);
  assign start_source = restart ? head : ((count > CW'(1)) ? entry[1] : push_first_pixel);

  logic luma_clk;
  logic chroma_clk;
  logic last_clk;

  clock_gate u_luma_gate (
    .clk         (clk),
    .enable      (load_start | produce),
    .test_enable (scan_en),
    .gated_clk   (luma_clk)
  );

  clock_gate u_chroma_gate (
    .clk         (clk),
    .enable      (load_start | (produce & advance)),
    .test_enable (scan_en),
    .gated_clk   (chroma_clk)
  );

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (produce & advance),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge luma_clk) begin
    if (load_start) begin
      luma_s <= start_source.luma.start_s;
      luma_t <= start_source.luma.start_t;
    end else begin
      luma_s <= luma_s + head.luma.step_s;
      luma_t <= luma_t + head.luma.step_t;
    end
  end

  always_ff @(posedge chroma_clk) begin
    if (load_start) begin
      chroma_s <= start_source.chroma.start_s;
      chroma_t <= start_source.chroma.start_t;
    end else begin
      chroma_s <= chroma_s + head.chroma.step_s;
      chroma_t <= chroma_t + head.chroma.step_t;
    end
  end

  always_ff @(posedge last_clk) begin
    last_x <= chroma_x;
    last_y <= chroma_y;
  end

  // --------------------------------------------------------------------------
  // Admission register
  // --------------------------------------------------------------------------

  logic        probe_valid;
  logic [61:0] probe_context;
  logic        probe_new_chroma;
  logic [36:0] probe_luma_slot;
  logic [36:0] probe_chroma_slot;
  logic        probe_clk;
  // verilator lint_off UNUSEDSIGNAL
  context_t    context_word;
  // verilator lint_on UNUSEDSIGNAL

  assign admit   = probe_valid & luma_space & luma_room & (!probe_new_chroma | (chroma_space & chroma_room));
  assign produce = head_valid & (!probe_valid | admit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
    end else if (produce) begin
      probe_valid <= 1'b1;
    end else if (admit) begin
      probe_valid <= 1'b0;
    end
  end

  always_comb begin
    context_word            = '0;
    context_word.both       = head.both;
    context_word.position   = head.position;
    context_word.tag        = head.tag;
    context_word.first      = first_of_pass & !level_pass;
    context_word.depth10    = head.depth10;
    context_word.last       = last_probe;
    context_word.new_chroma = new_chroma;
    context_word.weight     = weight;
    context_word.fy_c       = new_chroma ? chroma_fy : 8'd0;
    context_word.fx_c       = new_chroma ? chroma_fx : 8'd0;
    context_word.fy_l       = luma_fy;
    context_word.fx_l       = luma_fx;
  end

  clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (produce),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always_ff @(posedge probe_clk) begin
    probe_context     <= context_word[61:0];
    probe_new_chroma  <= new_chroma;
    probe_luma_slot   <= {head.descriptor, level_pass ? head.luma.level2 : head.luma.level, luma_y, luma_x};
    probe_chroma_slot <= {head.descriptor, level_pass ? head.chroma.level2 : head.chroma.level, chroma_y, chroma_x};
  end

  assign ctx_write      = admit;
  assign ctx_data       = {2'b00, probe_context};
  assign chroma_reserve = admit & probe_new_chroma;
  assign luma_slot      = probe_luma_slot;
  assign chroma_slot    = probe_chroma_slot;

  assign busy = head_valid | probe_valid;

endmodule
