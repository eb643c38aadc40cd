// ============================================================================
// yuv_pkg.sv
// Shared types, field widths and lookup tables
// ============================================================================

package yuv_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int LANES_MAX      = 3;
  localparam int FIFO_DEPTH     = 128;
  localparam int POS_WIDTH      = 24;
  localparam int ACC_WIDTH      = 26;

  // Result entries of each lane. An entry is held about 21 cycles. One lane
  // alone starts a pixel every cycle, while with two or three lanes the
  // texel ports pass 1.5 isotropic pixels per cycle in all.
  function automatic int result_entries(input int lanes);
    return (lanes == 1) ? 24 : 16;
  endfunction

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       depth10;
    logic [3:0] last_level;
    logic [3:0] lh;
    logic [3:0] lw;
  } descriptor_t;

  typedef struct packed {
    descriptor_t [7:0] descriptor;
    logic [8:0][13:0]  coeff;
    logic [9:0]        y_offset;
    logic [9:0]        c_offset;
    logic [15:0]       alpha;
    logic [4:0]        aniso_limit;
    logic [7:0]        lod_bias;
    logic [7:0]        lod_min;
    logic [7:0]        lod_max;
  } config_t;

  // --------------------------------------------------------------------------
  // Footprint to sequencer
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [POS_WIDTH-1:0] start_s;
    logic [POS_WIDTH-1:0] start_t;
    logic [POS_WIDTH-1:0] step_s;
    logic [POS_WIDTH-1:0] step_t;
    logic [4:0]           count;
    logic [3:0]           level;
    logic [3:0]           level2;
  } plane_t;

  typedef struct packed {
    plane_t      luma;
    plane_t      chroma;
    logic        two_levels;
    logic [7:0]  level_frac;
    logic        depth10;
    logic [2:0]  descriptor;
    logic [14:0] tag;
    logic        position;
    logic        both;
  } pixel_t;

  // --------------------------------------------------------------------------
  // Probe context FIFO entry
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]  spare;
    logic        both;
    logic        position;
    logic [14:0] tag;
    logic        first;
    logic        depth10;
    logic        last;
    logic        new_chroma;
    logic [8:0]  weight;
    logic [7:0]  fy_c;
    logic [7:0]  fx_c;
    logic [7:0]  fy_l;
    logic [7:0]  fx_l;
  } context_t;

  // --------------------------------------------------------------------------
  // Port slot layouts
  // --------------------------------------------------------------------------

  localparam int REQ_SLOT_BITS = 64;
  localparam int RTN_SLOT_BITS = 85;
  localparam int RTN_SLOT_USED = 84;

  // --------------------------------------------------------------------------
  // Tables
  // --------------------------------------------------------------------------

  // floor(log2(n) * 256)
  function automatic logic [10:0] log2n(input logic [4:0] n);
    case (n)
      5'd1:    return 11'd0;
      5'd2:    return 11'd256;
      5'd3:    return 11'd405;
      5'd4:    return 11'd512;
      5'd5:    return 11'd594;
      5'd6:    return 11'd661;
      5'd7:    return 11'd718;
      5'd8:    return 11'd768;
      5'd9:    return 11'd811;
      5'd10:   return 11'd850;
      5'd11:   return 11'd885;
      5'd12:   return 11'd917;
      5'd13:   return 11'd947;
      5'd14:   return 11'd974;
      5'd15:   return 11'd1000;
      5'd16:   return 11'd1024;
      default: return 11'd0;
    endcase
  endfunction

  // round(2048 / n): half the probe spacing
  function automatic logic [11:0] half_step_recip(input logic [4:0] n);
    case (n)
      5'd1:    return 12'd2048;
      5'd2:    return 12'd1024;
      5'd3:    return 12'd683;
      5'd4:    return 12'd512;
      5'd5:    return 12'd410;
      5'd6:    return 12'd341;
      5'd7:    return 12'd293;
      5'd8:    return 12'd256;
      5'd9:    return 12'd228;
      5'd10:   return 12'd205;
      5'd11:   return 12'd186;
      5'd12:   return 12'd171;
      5'd13:   return 12'd158;
      5'd14:   return 12'd146;
      5'd15:   return 12'd137;
      5'd16:   return 12'd128;
      default: return 12'd2048;
    endcase
  endfunction

  // round(65536 / n): normalization
  function automatic logic [16:0] norm_recip(input logic [4:0] n);
    case (n)
      5'd1:    return 17'd65536;
      5'd2:    return 17'd32768;
      5'd3:    return 17'd21845;
      5'd4:    return 17'd16384;
      5'd5:    return 17'd13107;
      5'd6:    return 17'd10923;
      5'd7:    return 17'd9362;
      5'd8:    return 17'd8192;
      5'd9:    return 17'd7282;
      5'd10:   return 17'd6554;
      5'd11:   return 17'd5958;
      5'd12:   return 17'd5461;
      5'd13:   return 17'd5041;
      5'd14:   return 17'd4681;
      5'd15:   return 17'd4369;
      5'd16:   return 17'd4096;
      default: return 17'd65536;
    endcase
  endfunction

endpackage
