// ============================================================================
// l1_model.sv
// L1 texel cache model with request and credit checks
// ============================================================================

module l1_model
  import bench_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               tex_req_valid,
  input  logic [191:0]       tex_req_data,
  output logic               tex_req_ready,
  output logic               tex_rtn_valid,
  output logic [255:0]       tex_rtn_data,
  input  logic [STREAMS-1:0] tex_rtn_credit
);

  // --------------------------------------------------------------------------
  // Run controls, set by the test
  // --------------------------------------------------------------------------

  int latency_min   = 100;
  int latency_max   = 100;
  int ready_percent = 100;
  int send_percent  = 100;
  bit scatter       = 1'b0;
  int overrun       [$];

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // Filled by the test from the configuration records of its vectors
  logic [12:0]  descriptors [MAX_CONFIGS][8];
  logic [71:0]  expected    [STREAMS][$];
  longint       due         [STREAMS][$];
  logic [79:0]  quads       [STREAMS][$];
  int           credits     [STREAMS];
  int           sent        [STREAMS];
  logic [79:0]  recent      [STREAMS][$];
  longint       cycle         = 0;
  int           requests      = 0;
  int           returns       = 0;
  int           overruns      = 0;
  int           chroma_turn   = 0;
  bit           stalled       = 1'b0;
  logic [191:0] stalled_data  = '0;

  initial begin
    tex_req_ready = 1'b0;
    tex_rtn_valid = 1'b0;
    tex_rtn_data  = '0;
    for (int s = 0; s < STREAMS; s++) begin
      credits[s] = 0;
      sent[s]    = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Test interface
  // --------------------------------------------------------------------------

  function automatic void expect_request(input logic [71:0] entry);
    int stream;
    stream = 2 * int'(entry[41:40]) + int'(entry[39]);
    expected[stream].push_back(entry);
  endfunction

  function automatic bit idle();
    for (int s = 0; s < STREAMS; s++) begin
      if (expected[s].size() != 0 || due[s].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int waiting();
    int count;
    count = 0;
    for (int s = 0; s < STREAMS; s++) begin
      count += expected[s].size();
    end
    return count;
  endfunction

  // Every entry that a stream ever filled has been freed and credited back
  // once the block is quiet.
  function automatic void check_quiet();
    for (int s = 0; s < STREAMS; s++) begin
      if (expected[s].size() != 0) begin
        fail($sformatf("stream %0d: %0d expected texel requests never came", s, expected[s].size()));
      end
      if (due[s].size() != 0) begin
        fail($sformatf("stream %0d: %0d texel returns still held by the L1", s, due[s].size()));
      end
      if (credits[s] != FIFO_CREDITS) begin
        fail($sformatf("stream %0d: L1 holds %0d credits when quiet, expected %0d",
                       s, credits[s], FIFO_CREDITS));
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Request intake
  // --------------------------------------------------------------------------

  function automatic void accept(input logic [191:0] beat);
    bit [STREAMS-1:0] seen;
    bit               gap;
    logic [63:0]      slot;
    logic [71:0]      entry;
    logic [12:0]      descriptor_word;
    logic [79:0]      data;
    int               stream;
    int               lane;
    int               level;
    int               x;
    int               y;
    int               descriptor;
    int               latency;
    longint           ready_at;

    seen = '0;
    gap  = 1'b0;
    for (int k = 0; k < 3; k++) begin
      slot = beat[64*k +: 64];
      if (!slot[63]) begin
        if (slot != '0) begin
          fail($sformatf("texel request slot %0d is unused but not zero: %h", k, slot));
        end
        gap = 1'b1;
        continue;
      end

      if (gap) begin
        fail($sformatf("texel request slot %0d is valid after an unused slot: %h", k, beat));
      end
      if (slot[62:42] != '0) begin
        fail($sformatf("texel request slot %0d has reserved bits set: %h", k, slot));
      end
      lane = int'(slot[41:40]);
      if (lane >= LANES) begin
        fail($sformatf("texel request slot %0d names lane %0d", k, lane));
        continue;
      end
      stream = 2 * lane + int'(slot[39]);
      if (seen[stream]) begin
        fail($sformatf("texel request beat carries two slots of stream %0d: %h", stream, beat));
      end
      seen[stream] = 1'b1;
      requests++;

      if (expected[stream].size() == 0) begin
        fail($sformatf("unexpected texel request on stream %0d: %h", stream, slot));
        continue;
      end
      entry = expected[stream].pop_front();
      if (slot != entry[63:0]) begin
        fail($sformatf("texel request on stream %0d: expected %h (x %0d y %0d level %0d desc %0d), got %h (x %0d y %0d level %0d desc %0d)",
                       stream, entry[63:0], $signed(entry[15:0]), $signed(entry[31:16]),
                       entry[35:32], entry[38:36], slot, $signed(slot[15:0]),
                       $signed(slot[31:16]), slot[35:32], slot[38:36]));
      end

      // Fetch at request time with the configuration the request belongs to
      x               = int'($signed(slot[15:0]));
      y               = int'($signed(slot[31:16]));
      level           = int'(slot[35:32]);
      descriptor      = int'(slot[38:36]);
      descriptor_word = descriptors[entry[66:64]][descriptor];
      if (slot[39]) begin
        data = {quad(descriptor_word, descriptor, 2, level, x, y),
                quad(descriptor_word, descriptor, 1, level, x, y)};
      end else begin
        data = {scatter ? {8'($urandom), 32'($urandom)} : 40'd0,
                quad(descriptor_word, descriptor, 0, level, x, y)};
      end

      // Keep each stream in request order
      latency  = $urandom_range(latency_max, latency_min);
      ready_at = cycle + longint'(latency);
      if (due[stream].size() != 0 && due[stream][$] > ready_at) begin
        ready_at = due[stream][$];
      end
      due[stream].push_back(ready_at);
      quads[stream].push_back(data);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Return beat assembly
  // --------------------------------------------------------------------------

  function automatic void build_return(output logic valid, output logic [255:0] beat);
    int           order[$];
    int           picked[$];
    int           positions[$];
    int           stream;
    logic [84:0]  slot;
    logic [511:0] noise;

    for (int l = 0; l < LANES; l++) begin
      order.push_back(2 * l);
    end
    for (int l = 0; l < LANES; l++) begin
      order.push_back(2 * ((chroma_turn + l) % LANES) + 1);
    end
    if (scatter) begin
      order.shuffle();
    end

    foreach (order[i]) begin
      stream = order[i];
      if (picked.size() < 3 && due[stream].size() != 0 && due[stream][0] <= cycle
          && credits[stream] > 0 && chance(send_percent)) begin
        picked.push_back(stream);
        if (stream % 2 == 1) begin
          chroma_turn = (stream / 2 + 1) % LANES;
        end
      end
    end

    positions = '{0, 1, 2};
    if (scatter) begin
      positions.shuffle();
    end

    noise = random_bits512();
    beat  = scatter ? noise[255:0] : '0;
    for (int k = 0; k < 3; k++) begin
      beat[85*k + 83] = 1'b0;
    end

    foreach (picked[i]) begin
      stream = picked[i];
      if (credits[stream] <= 0) begin
        fail($sformatf("L1 model sends on stream %0d without a credit", stream));
      end
      for (int j = 0; j < i; j++) begin
        if (picked[j] == stream) begin
          fail($sformatf("L1 model puts two slots of stream %0d in one beat", stream));
        end
      end
      credits[stream]--;
      void'(due[stream].pop_front());
      slot        = '0;
      slot[79:0]  = quads[stream].pop_front();
      slot[80]    = stream[0];
      slot[82:81] = 2'(stream / 2);
      slot[83]    = 1'b1;
      slot[84]    = scatter ? 1'($urandom) : 1'b0;
      beat[85*positions[i] +: 85] = slot;
      returns++;
      sent[stream]++;
      recent[stream].push_back(slot[79:0]);
      if (recent[stream].size() > FIFO_CREDITS) begin
        void'(recent[stream].pop_front());
      end
    end

    // Slots without a credit, one for each stream the test names. They take
    // the free positions and bypass the credit check above. With a full
    // FIFO, the quad is the oldest entry's with its 8-bit values inverted,
    // so an overwrite of that entry shows in the result.
    while (overrun.size() != 0 && picked.size() < 3) begin
      stream = overrun[0];
      foreach (picked[i]) begin
        if (picked[i] == stream) begin
          stream = -1;
        end
      end
      if (stream < 0 || recent[stream].size() == 0) begin
        break;
      end
      void'(overrun.pop_front());
      slot        = '0;
      slot[79:0]  = recent[stream][0] ^ {8{10'h0FF}};
      slot[80]    = stream[0];
      slot[82:81] = 2'(stream / 2);
      slot[83]    = 1'b1;
      beat[85*positions[picked.size()] +: 85] = slot;
      picked.push_back(stream);
      overruns++;
      $display("L1 model at %0.3f ns: slot on stream %0d sent without a credit (credit check off for this slot)",
               $realtime, stream);
    end

    // With no slot picked, scattered beats keep their random slot valid bits
    // and rely on tex_rtn_valid alone.
    if (picked.size() == 0 && scatter) begin
      for (int k = 0; k < 3; k++) begin
        beat[85*k + 83] = 1'($urandom);
      end
    end
    valid = picked.size() != 0;
  endfunction

  // --------------------------------------------------------------------------
  // Clocked behaviour
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    logic         next_valid;
    logic [255:0] next_data;

    cycle++;
    if (!rst_n) begin
      for (int s = 0; s < STREAMS; s++) begin
        expected[s].delete();
        due[s].delete();
        quads[s].delete();
        recent[s].delete();
        credits[s] = 0;
        sent[s]    = 0;
      end
      stalled = 1'b0;
      tex_rtn_valid <= 1'b0;
    end else begin
      // Credits granted in the cycle just ended
      for (int s = 0; s < STREAMS; s++) begin
        if (tex_rtn_credit[s]) begin
          credits[s]++;
          if (credits[s] > FIFO_CREDITS) begin
            fail($sformatf("stream %0d was granted %0d credits for a %0d-entry FIFO",
                           s, credits[s], FIFO_CREDITS));
          end
        end
      end

      if (stalled && !(tex_req_valid && tex_req_data == stalled_data)) begin
        fail($sformatf("texel request beat changed while tex_req_ready was 0: %h became %h (valid %b)",
                       stalled_data, tex_req_data, tex_req_valid));
      end
      if (tex_req_valid && tex_req_ready) begin
        accept(tex_req_data);
      end
      stalled      = tex_req_valid && !tex_req_ready;
      stalled_data = tex_req_data;

      build_return(next_valid, next_data);
      tex_rtn_valid <= next_valid;
      tex_rtn_data  <= next_data;
    end
    tex_req_ready <= chance(ready_percent);
  end

endmodule
