// ============================================================================
// config_commit.sv
// Commit acknowledge, pending and active configuration
// ============================================================================

module config_commit
  import yuv_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,
  input  logic    scan_en,

  input  logic    commit_request,
  input  config_t shadow,
  output logic    commit_acknowledge,
  output logic    commit_armed,

  input  logic    pipe_busy,
  output config_t active,
  output logic    config_hold
);

  // --------------------------------------------------------------------------
  // Acknowledge and copy
  // --------------------------------------------------------------------------

  logic request_sync;
  logic copy;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_request),
    .q     (request_sync)
  );

  // The ring side may hold a request that no commit raised: its flops come
  // up at random, and the ring reset may come long after the core reset. So
  // after a core reset the core copies only a request that rises after it
  // has seen the request low. A request that is already high when the
  // synchronizer's output becomes valid, two cycles after the reset, is
  // acknowledged without a copy (discarded); commit_armed is low meanwhile,
  // which tells the ring side to set dropped.
  logic [1:0] sampled;
  logic       discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled <= 2'b00;
    end else begin
      sampled <= {sampled[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_armed <= 1'b0;
    end else if (sampled[1] & !request_sync) begin
      commit_armed <= 1'b1;
    end
  end

  // A commit that arrives while an earlier set still waits for the drain
  // overwrites that set. No pixel is accepted while a set waits, so nothing
  // is converted with the overwritten set, and the handshake never waits for
  // the drain.
  assign copy    = commit_armed & request_sync & !commit_acknowledge;
  assign discard = !commit_armed & sampled[1] & request_sync & !commit_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_acknowledge <= 1'b0;
    end else if (copy | discard) begin
      commit_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      commit_acknowledge <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Pending set
  // --------------------------------------------------------------------------

  // The shadow is stable from the request edge until the acknowledge has
  // crossed back, so this is a qualified crossing bounded by max delay.
  config_t pending;
  logic    pending_clk;

  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending <= shadow;
  end

  // --------------------------------------------------------------------------
  // Drain wait
  // --------------------------------------------------------------------------

  // The busy flags of every unit are ORed across the whole block, which left
  // no time for the active set's gate enable, so the OR is registered. A beat
  // accepted in the cycle after the copy reaches pipe_busy two cycles later
  // and busy_seen three, so the move waits until settle reaches 4.
  logic       busy_seen;
  logic       commit_pending;
  logic [2:0] settle;
  logic       move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= pipe_busy;
    end
  end

  assign move = commit_pending & (settle == 3'd4) & !busy_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (copy) begin
      commit_pending <= 1'b1;
    end else if (move) begin
      commit_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 3'd0;
    end else if (copy) begin
      settle <= 3'd0;
    end else if (commit_pending & (settle != 3'd4)) begin
      settle <= settle + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Active set
  // --------------------------------------------------------------------------

  logic active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (move | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= pending;
    end
  end

  // --------------------------------------------------------------------------
  // Pixel hold
  // --------------------------------------------------------------------------

  // A core reset clears the active set, and the ring does not repeat a commit
  // that completed before it. Pixels are held off until a commit made after
  // the reset has moved, so none is converted with the cleared set.
  logic active_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
    end else if (move) begin
      active_valid <= 1'b1;
    end
  end

  assign config_hold = commit_pending | !active_valid;

endmodule
