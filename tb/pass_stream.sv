// ============================================================================
// pass_stream.sv
// Pass-through bus driver and two-cycle checker
// ============================================================================

module pass_stream
  import bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         pt_in_valid,
  output logic [7:0]   pt_in_tag,
  output logic [511:0] pt_in_data,
  input  logic         pt_out_valid,
  input  logic [7:0]   pt_out_tag,
  input  logic [511:0] pt_out_data
);

  // --------------------------------------------------------------------------
  // Run controls, set by the test
  // --------------------------------------------------------------------------

  int valid_percent = 0;
  bit noisy_idle    = 1'b0;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Entry: [520] valid, [519:512] tag, [511:0] data
  logic [520:0] sent [$];
  logic [519:0] held          = '0;
  bit           held_known    = 1'b0;
  longint       edges         = 0;
  int           beats         = 0;
  bit           reset_sampled = 1'b1;

  initial begin
    pt_in_valid = 1'b0;
    pt_in_tag   = '0;
    pt_in_data  = '0;
    sent.push_back('0);
  end

  // --------------------------------------------------------------------------
  // Clocked behaviour
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    logic [520:0] entry;
    logic [511:0] noise;
    bit           valid;
    bit           release_cycle;

    edges++;

    // Output of the beat driven three edges ago. The tag and data hold the
    // last valid beat while pt_out_valid is 0.
    if (edges >= 3) begin
      entry = sent.pop_front();
      if (pt_out_valid !== entry[520]) begin
        fail($sformatf("pt_out_valid is %b, expected %b", pt_out_valid, entry[520]));
      end
      if (entry[520]) begin
        held       = entry[519:0];
        held_known = 1'b1;
        beats++;
      end
      if (held_known && {pt_out_tag, pt_out_data} !== held) begin
        fail($sformatf("pass-through %s: tag %h data %h, expected tag %h data %h",
                       entry[520] ? "beat" : "hold", pt_out_tag, pt_out_data,
                       held[519:512], held[511:0]));
      end
    end

    // Next beat: the first cycle after a core reset always carries one
    release_cycle = rst_n && !reset_sampled;
    reset_sampled = rst_n;
    valid         = release_cycle || (valid_percent > 0 && chance(valid_percent));
    entry         = {1'b0, pt_in_tag, pt_in_data};
    if (valid || noisy_idle) begin
      noise = random_bits512();
      entry = {valid, 8'($urandom), noise};
    end
    pt_in_valid <= entry[520];
    pt_in_tag   <= entry[519:512];
    pt_in_data  <= entry[511:0];
    sent.push_back(entry);
  end

endmodule
