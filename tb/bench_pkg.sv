// ============================================================================
// bench_pkg.sv
// Testbench constants, failure reporting and test texture
// ============================================================================

package bench_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  // A build with BENCH_LANES defined runs the block at that lane count
`ifdef BENCH_LANES
  localparam int LANES        = `BENCH_LANES;
`else
  localparam int LANES        = 2;
`endif
  localparam int STREAMS      = 2 * LANES;
  localparam int FIFO_CREDITS = 128;
  localparam int MAX_CONFIGS  = 8;
  localparam int MAX_ERRORS   = 4;

  // --------------------------------------------------------------------------
  // Vector records
  // --------------------------------------------------------------------------

  localparam logic [7:0] RECORD_CONFIG  = 8'h01;
  localparam logic [7:0] RECORD_PIXEL   = 8'h02;
  localparam logic [7:0] RECORD_RESULT  = 8'h03;
  localparam logic [7:0] RECORD_REQUEST = 8'h04;
  localparam logic [7:0] RECORD_GROUP   = 8'h05;
  localparam logic [7:0] RECORD_MOVED   = 8'h06;
  localparam logic [7:0] RECORD_END     = 8'hFF;

  // --------------------------------------------------------------------------
  // Ring addresses
  // --------------------------------------------------------------------------

  localparam logic [7:0] ADDR_ALPHA  = 8'h1A;
  localparam logic [7:0] ADDR_STATUS = 8'hFE;
  localparam logic [7:0] ADDR_COMMIT = 8'hFF;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  int    errors     = 0;
  int    max_errors = MAX_ERRORS;
  string part       = "";

  // The run stops after a few failures so that a broken design does not
  // flood the log.
  function automatic void fail(input string message);
    $display("BENCH FAIL at %0.3f ns in %s: %s", $realtime, part, message);
    errors++;
    if (errors >= max_errors) begin
      $display("BENCH FAIL stopped after %0d failures", errors);
      $finish;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Test texture
  // --------------------------------------------------------------------------

  function automatic logic [9:0] texel(input logic [12:0] descriptor_word,
                                       input int descriptor, input int component,
                                       input int level, input int x, input int y);
    int          width_log;
    int          height_log;
    int          width;
    int          height;
    int          xc;
    int          yc;
    logic [31:0] h;

    width_log  = int'(descriptor_word[3:0]) - (component == 0 ? 0 : 1);
    height_log = int'(descriptor_word[7:4]) - (component == 0 ? 0 : 1);
    width      = width_log > level ? 1 << (width_log - level) : 1;
    height     = height_log > level ? 1 << (height_log - level) : 1;
    xc         = x < 0 ? 0 : (x > width - 1 ? width - 1 : x);
    yc         = y < 0 ? 0 : (y > height - 1 ? height - 1 : y);

    h = 32'(xc) * 32'd2654435761 + 32'(yc) * 32'd2246822519
      + 32'(level) * 32'd3266489917 + 32'(descriptor) * 32'd668265263
      + 32'(component) * 32'd374761393;
    h = h ^ (h >> 15);
    h = h * 32'd2246822519;
    h = h ^ (h >> 13);
    return descriptor_word[12] ? h[9:0] : {2'b00, h[7:0]};
  endfunction

  function automatic logic [39:0] quad(input logic [12:0] descriptor_word,
                                       input int descriptor, input int component,
                                       input int level, input int x, input int y);
    return {texel(descriptor_word, descriptor, component, level, x + 1, y + 1),
            texel(descriptor_word, descriptor, component, level, x,     y + 1),
            texel(descriptor_word, descriptor, component, level, x + 1, y),
            texel(descriptor_word, descriptor, component, level, x,     y)};
  endfunction

  // --------------------------------------------------------------------------
  // Random words
  // --------------------------------------------------------------------------

  function automatic logic [511:0] random_bits512();
    logic [511:0] word;
    for (int k = 0; k < 16; k++) begin
      word[32*k +: 32] = $urandom;
    end
    return word;
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

endpackage
