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

  localparam int PW = (QUEUE_DEPTH > 2) ? $clog2(QUEUE_DEPTH) : 1;
  localparam int CW = $clog2(QUEUE_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Pixel queue
  // --------------------------------------------------------------------------

  pixel_t [QUEUE_DEPTH-1:0] entry;
  logic [PW-1:0]            write_pointer;
  logic [PW-1:0]            write_pointer_second;
  logic [PW-1:0]            read_pointer;
  logic [CW-1:0]            count;
  logic [CW-1:0]            count_next;
  logic                     pop;
  pixel_t                   head;
  logic                     head_valid;

  function automatic logic [PW-1:0] next_pointer(input logic [PW-1:0] pointer);
    return (pointer == PW'(QUEUE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign write_pointer_second = next_pointer(write_pointer);
  assign count_next           = count + CW'(push_first) + CW'(push_second) - CW'(pop);
  assign queue_full_next      = count_next > CW'(QUEUE_DEPTH - MAX_PUSH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push_second) begin
        write_pointer <= next_pointer(write_pointer_second);
      end else if (push_first) begin
        write_pointer <= write_pointer_second;
      end
      if (pop) begin
        read_pointer <= next_pointer(read_pointer);
      end
      count <= count_next;
    end
  end

  for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
    logic   write_first;
    logic   write_second;
    logic   entry_clk;
    pixel_t data;

    assign write_first  = push_first & (write_pointer == PW'(k));
    assign write_second = push_second & (write_pointer_second == PW'(k));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_first | write_second),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= write_second ? push_second_pixel : push_first_pixel;
    end

    assign entry[k] = data;
  end

  assign head       = entry[read_pointer];
  assign head_valid = count != '0;

  // --------------------------------------------------------------------------
  // Stepping state
  // --------------------------------------------------------------------------

  // Positions of the next luma and chroma probe are kept ready, so one probe
  // leaves per cycle with a single 24-bit add in the loop.
  logic [3:0]  probe_index;
  logic        level_pass;
  logic [4:0]  accumulator;
  logic        last_valid;
  logic [23:0] luma_next_s;
  logic [23:0] luma_next_t;
  logic [23:0] chroma_next_s;
  logic [23:0] chroma_next_t;
  logic [14:0] last_x;
  logic [14:0] last_y;

  logic        first_of_pass;
  logic        last_of_pass;
  logic        last_probe;
  logic [5:0]  chroma_sum;
  logic        advance;
  logic [23:0] luma_s;
  logic [23:0] luma_t;
  logic [23:0] chroma_s;
  logic [23:0] chroma_t;
  logic        luma_halve;
  logic        chroma_halve;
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

  assign first_of_pass = probe_index == 4'd0;
  assign last_of_pass  = {1'b0, probe_index} == head.luma.count - 5'd1;
  assign last_probe    = last_of_pass & (level_pass == head.two_levels);
  assign chroma_sum    = {1'b0, accumulator} + {1'b0, head.chroma.count};
  assign advance       = first_of_pass | (chroma_sum >= {1'b0, head.luma.count});

  assign luma_s   = first_of_pass ? head.luma.start_s : luma_next_s;
  assign luma_t   = first_of_pass ? head.luma.start_t : luma_next_t;
  assign chroma_s = first_of_pass ? head.chroma.start_s : chroma_next_s;
  assign chroma_t = first_of_pass ? head.chroma.start_t : chroma_next_t;

  // The second level is at most one below the first
  assign luma_halve   = level_pass & (head.luma.level2 != head.luma.level);
  assign chroma_halve = level_pass & (head.chroma.level2 != head.chroma.level);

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
      probe_index <= 4'd0;
      level_pass  <= 1'b0;
      accumulator <= 5'd0;
      last_valid  <= 1'b0;
    end else if (produce) begin
      if (last_of_pass) begin
        probe_index <= 4'd0;
        level_pass  <= !last_probe;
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

  logic step_clk;
  logic chroma_step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (produce),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  clock_gate u_chroma_step_gate (
    .clk         (clk),
    .enable      (produce & advance),
    .test_enable (scan_en),
    .gated_clk   (chroma_step_clk)
  );

  always_ff @(posedge step_clk) begin
    luma_next_s <= luma_s + head.luma.step_s;
    luma_next_t <= luma_t + head.luma.step_t;
  end

  always_ff @(posedge chroma_step_clk) begin
    chroma_next_s <= chroma_s + head.chroma.step_s;
    chroma_next_t <= chroma_t + head.chroma.step_t;
    last_x        <= chroma_x;
    last_y        <= chroma_y;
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
