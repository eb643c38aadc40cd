// ============================================================================
// shader_model.sv
// Shader-side pixel driver and result checker
// ============================================================================

module shader_model
  import bench_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         pix_req_valid,
  output logic [511:0] pix_req_data,
  input  logic         pix_req_ready,
  input  logic         res_valid,
  input  logic [159:0] res_data,
  output logic         res_ready
);

  // --------------------------------------------------------------------------
  // Run controls, set by the test
  // --------------------------------------------------------------------------

  int offer_period  = 0;
  int offer_percent = 100;
  int ready_percent = 100;
  bit hold_results  = 1'b0;
  bit noisy_idle    = 1'b0;
  bit reset_offer   = 1'b1;
  bit either        = 1'b0;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [511:0] beats        [$];
  // Expected entry: [336] moved result given, [335:176] result after a
  // configuration move, [175:160] luma probes, [159:0] result
  logic [336:0] expected     [$];
  bit           moved        [$];
  longint       result_cycle [$];
  real          result_time  [$];
  int           result_probes[$];
  longint       cycle          = 0;
  longint       offer_cycle    = -1000;
  int           beats_sent     = 0;
  int           results_seen   = 0;
  int           results_lost   = 0;
  bit           offering       = 1'b0;
  bit           offering_empty = 1'b0;
  bit           empty_pending  = 1'b0;
  bit           stalled        = 1'b0;
  logic [159:0] stalled_data   = '0;
  bit           move_armed     = 1'b0;
  bit           move_seen      = 1'b0;
  int           beats_before_move = 0;
  int           beats_after_move  = 0;
  int           either_pick       = -1;

  initial begin
    pix_req_valid = 1'b0;
    pix_req_data  = '0;
    res_ready     = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Test interface
  // --------------------------------------------------------------------------

  function automatic bit idle();
    return beats.size() == 0 && expected.size() == 0 && !offering;
  endfunction

  // A beat whose two pixel valid bits are 0: accepted without a result.
  function automatic logic [511:0] empty_beat();
    logic [511:0] beat;
    beat      = random_bits512();
    beat[196] = 1'b0;
    beat[452] = 1'b0;
    return beat;
  endfunction

  function automatic string pixel_text(input logic [159:0] beat, input int p);
    return $sformatf("valid %b tag %h RGBA %h %h %h %h", beat[128 + p],
                     beat[130 + 15*p +: 15], beat[64*p +: 16], beat[64*p + 16 +: 16],
                     beat[64*p + 32 +: 16], beat[64*p + 48 +: 16]);
  endfunction

  function automatic bit same_result(input logic [159:0] beat, input logic [159:0] entry);
    for (int p = 0; p < 2; p++) begin
      if (beat[128 + p] !== entry[128 + p] || beat[130 + 15*p +: 15] !== entry[130 + 15*p +: 15]
          || beat[64*p +: 64] !== entry[64*p +: 64]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // With either set, a result given under two configurations may match
  // either one, but every such result must then match the same one.
  // either_pick stays -1 while the results cannot tell them apart.
  function automatic bit pick_either(input logic [159:0] beat, inout logic [336:0] entry);
    bit matches_first;
    bit matches_second;

    if (either_pick < 0) begin
      matches_first  = same_result(beat, entry[159:0]);
      matches_second = same_result(beat, entry[335:176]);
      if (matches_first != matches_second) begin
        either_pick = matches_second;
      end else if (!matches_first) begin
        fail($sformatf("result beat %0d matches neither configuration: got %s / %s, first %s / %s, second %s / %s",
                       results_seen, pixel_text(beat, 0), pixel_text(beat, 1),
                       pixel_text(entry[159:0], 0), pixel_text(entry[159:0], 1),
                       pixel_text(entry[335:176], 0), pixel_text(entry[335:176], 1)));
        return 1'b0;
      end
    end
    if (either_pick == 1) begin
      entry[159:0] = entry[335:176];
    end
    return 1'b1;
  endfunction

  function automatic void check_result(input logic [159:0] beat);
    logic [336:0] entry;
    bit           after_move;

    if (expected.size() == 0) begin
      fail($sformatf("unexpected result beat %0d: pixel 0 %s, pixel 1 %s", results_seen,
                     pixel_text(beat, 0), pixel_text(beat, 1)));
      results_seen++;
      return;
    end

    if (moved.size() == 0) begin
      fail($sformatf("result beat %0d came before its pixel beat was accepted", results_seen));
      after_move = 1'b0;
    end else begin
      after_move = moved.pop_front();
    end
    entry = expected.pop_front();
    if (entry[336] && either) begin
      if (!pick_either(beat, entry)) begin
        results_seen++;
        return;
      end
    end else if (entry[336] && after_move) begin
      entry[159:0] = entry[335:176];
    end
    for (int p = 0; p < 2; p++) begin
      if (beat[128 + p] !== entry[128 + p] || beat[130 + 15*p +: 15] !== entry[130 + 15*p +: 15]
          || beat[64*p +: 64] !== entry[64*p +: 64]) begin
        fail($sformatf("result beat %0d pixel %0d: expected %s, got %s", results_seen, p,
                       pixel_text(entry[159:0], p), pixel_text(beat, p)));
      end
    end
    results_seen++;
    result_cycle.push_back(cycle);
    result_time.push_back($realtime);
    result_probes.push_back(int'(entry[175:160]));
  endfunction

  // --------------------------------------------------------------------------
  // Clocked behaviour
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    bit start;

    cycle++;
    if (!rst_n) begin
      // The core reset clears the shader side of the port as well
      results_lost  += expected.size();
      beats.delete();
      expected.delete();
      moved.delete();
      stalled        = 1'b0;
      empty_pending  = reset_offer;
      if (reset_offer && !offering_empty) begin
        pix_req_data <= empty_beat();
      end
      offering       = reset_offer;
      offering_empty = reset_offer;
      pix_req_valid <= reset_offer;
    end else begin

      // Results
      if (stalled && !(res_valid && res_data === stalled_data)) begin
        fail($sformatf("result beat changed while res_ready was 0: %h became %h (valid %b)",
                       stalled_data, res_data, res_valid));
      end
      if (res_valid && res_ready) begin
        check_result(res_data);
      end
      stalled      = res_valid && !res_ready;
      stalled_data = res_data;

      // Pixel beats. Once a commit is armed, the first cycle with
      // pix_req_ready at 0 starts the configuration move, and every beat
      // accepted after it belongs to the new configuration.
      if (move_armed && !pix_req_ready) begin
        move_seen = 1'b1;
      end
      if (pix_req_valid && pix_req_ready) begin
        if (offering_empty) begin
          empty_pending = 1'b0;
        end else begin
          void'(beats.pop_front());
          beats_sent++;
          if (pix_req_data[196] || pix_req_data[452]) begin
            moved.push_back(move_seen);
          end
          if (move_armed) begin
            beats_before_move += !move_seen;
            beats_after_move  += move_seen;
          end
        end
        offering       = 1'b0;
        offering_empty = 1'b0;
      end

      if (!offering) begin
        start = 1'b0;
        if (empty_pending) begin
          pix_req_data  <= empty_beat();
          offering_empty = 1'b1;
          start          = 1'b1;
        end else if (beats.size() != 0) begin
          if (offer_period > 0 ? cycle - offer_cycle >= longint'(offer_period) : chance(offer_percent)) begin
            pix_req_data <= beats[0];
            start         = 1'b1;
          end
        end
        if (start) begin
          offering    = 1'b1;
          offer_cycle = cycle;
        end else if (noisy_idle) begin
          pix_req_data <= random_bits512();
        end
        pix_req_valid <= start;
      end
    end
    res_ready <= !hold_results && chance(ready_percent);
  end

endmodule
