// ============================================================================
// yuv_sampler_tb.sv
// Self-checking top-level testbench of yuv_sampler
// ============================================================================

module yuv_sampler_tb;
  import bench_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  // ring_clk rises first at RING_PHASE and then every RING_PERIOD. The phase
  // is not a multiple of the core period, so the two clocks drift.
  localparam real RING_PERIOD = 4.0;
  localparam real RING_PHASE  = 1.37;

  logic  clk        = 1'b0;
  logic  ring_clk   = 1'b0;
  logic  rst_n      = 1'b1;
  logic  ring_rst_n = 1'b1;
  real   clk_period = 0.889;
  real   clk_low    = 0.445;
  string test_name  = "";
  string test_list  = "";
  string vector_name = "";
  int    part_errors = 0;
  int    core_resets_since_group = 0;
  bit    bar_ready     = 1'b0;
  bit    ready_barred  = 1'b0;
  int    barred_cycles = 0;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic               pix_req_valid;
  logic [511:0]       pix_req_data;
  logic               pix_req_ready;
  logic               res_valid;
  logic [159:0]       res_data;
  logic               res_ready;
  logic               tex_req_valid;
  logic [191:0]       tex_req_data;
  logic               tex_req_ready;
  logic               tex_rtn_valid;
  logic [255:0]       tex_rtn_data;
  logic [STREAMS-1:0] tex_rtn_credit;
  logic               pt_in_valid;
  logic [7:0]         pt_in_tag;
  logic [511:0]       pt_in_data;
  logic               pt_out_valid;
  logic [7:0]         pt_out_tag;
  logic [511:0]       pt_out_data;
  logic               ring_in_valid;
  logic [47:0]        ring_in_data;
  logic               ring_out_valid;
  logic [47:0]        ring_out_data;
  logic               scan_en = 1'b0;
  logic [15:0]        scan_in = '0;
  logic [15:0]        scan_out;

`ifdef BENCH_LANES
  yuv_sampler #(.LANES(LANES)) dut (
`else
  yuv_sampler dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .pix_req_valid  (pix_req_valid),
    .pix_req_data   (pix_req_data),
    .pix_req_ready  (pix_req_ready),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .tex_req_valid  (tex_req_valid),
    .tex_req_data   (tex_req_data),
    .tex_req_ready  (tex_req_ready),
    .tex_rtn_valid  (tex_rtn_valid),
    .tex_rtn_data   (tex_rtn_data),
    .tex_rtn_credit (tex_rtn_credit),
    .pt_in_valid    (pt_in_valid),
    .pt_in_tag      (pt_in_tag),
    .pt_in_data     (pt_in_data),
    .pt_out_valid   (pt_out_valid),
    .pt_out_tag     (pt_out_tag),
    .pt_out_data    (pt_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Port models
  // --------------------------------------------------------------------------

  // The shader and the L1 stay in reset until the core's first reset, since
  // before it the core's outputs hold their power-up values
  logic core_reset_seen = 1'b0;
  logic port_rst_n;

  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
  end

  assign port_rst_n = rst_n && core_reset_seen;

  shader_model u_shader (
    .clk           (clk),
    .rst_n         (port_rst_n),
    .pix_req_valid (pix_req_valid),
    .pix_req_data  (pix_req_data),
    .pix_req_ready (pix_req_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_ready     (res_ready)
  );

  l1_model u_l1 (
    .clk            (clk),
    .rst_n          (port_rst_n),
    .tex_req_valid  (tex_req_valid),
    .tex_req_data   (tex_req_data),
    .tex_req_ready  (tex_req_ready),
    .tex_rtn_valid  (tex_rtn_valid),
    .tex_rtn_data   (tex_rtn_data),
    .tex_rtn_credit (tex_rtn_credit)
  );

  ring_host u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  pass_stream u_pass (
    .clk          (clk),
    .rst_n        (rst_n),
    .pt_in_valid  (pt_in_valid),
    .pt_in_tag    (pt_in_tag),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_tag   (pt_out_tag),
    .pt_out_data  (pt_out_data)
  );

  // --------------------------------------------------------------------------
  // Outputs while the core is in reset
  // --------------------------------------------------------------------------

  // rst_n as sampled at the last three rising edges. The outputs are 0 from
  // the first edge after rst_n falls until the reset synchronizer has
  // released, two edges after rst_n rises.
  logic [2:0] reset_history = 3'b111;

  always @(posedge clk) begin
    if (reset_history != 3'b111) begin
      if (pix_req_ready !== 1'b0 || res_valid !== 1'b0 || tex_req_valid !== 1'b0
          || tex_rtn_credit !== '0) begin
        fail($sformatf("core in reset: pix_req_ready %b res_valid %b tex_req_valid %b tex_rtn_credit %b",
                       pix_req_ready, res_valid, tex_req_valid, tex_rtn_credit));
      end
    end
    reset_history = {reset_history[1:0], rst_n};
  end

  // --------------------------------------------------------------------------
  // Progress watchdog
  // --------------------------------------------------------------------------

  longint core_cycle     = 0;
  longint progress_cycle = 0;
  longint progress_mark  = 0;

  always @(negedge clk) begin
    longint mark;
    core_cycle++;
    mark = longint'(u_shader.results_seen) + longint'(u_shader.beats_sent)
         + longint'(u_l1.requests) + longint'(u_l1.returns);
    if (mark != progress_mark || (u_shader.idle() && u_l1.idle())) begin
      progress_mark  = mark;
      progress_cycle = core_cycle;
    end else if (core_cycle - progress_cycle > 5000) begin
      fail($sformatf("no progress for 5000 cycles: %0d beats and %0d results waiting, %0d texel requests expected",
                     u_shader.beats.size(), u_shader.expected.size(), u_l1.waiting()));
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  localparam int VECTOR_DEPTH = 16384;

  logic [519:0] vectors         [VECTOR_DEPTH];
  logic [47:0]  config_packets  [MAX_CONFIGS][$];
  logic [511:0] beat_list       [$];
  int           beat_group      [$];
  logic [336:0] result_list     [$];
  int           result_group    [$];
  logic [71:0]  request_list    [$];
  int           request_group   [$];
  int           group_config    [$];
  int           group_lane      [$];
  int           group_moved     [$];
  logic [31:0]  shadow          [256];
  bit           shadow_known    [256];
  int           active_config   = -1;

  task automatic load_vectors();
    string       path;
    logic [7:0]  kind;
    logic [47:0] packet;
    int          config_index;
    int          group;
    bit          ended;

    for (int i = 0; i < VECTOR_DEPTH; i++) begin
      vectors[i] = '0;
    end
    for (int c = 0; c < MAX_CONFIGS; c++) begin
      config_packets[c].delete();
    end
    beat_list.delete();
    beat_group.delete();
    result_list.delete();
    result_group.delete();
    request_list.delete();
    request_group.delete();
    group_config.delete();
    group_lane.delete();
    group_moved.delete();
    active_config = -1;
    for (int a = 0; a < 256; a++) begin
      shadow[a]       = '0;
      shadow_known[a] = 1'b0;
    end
    path = {"tests/cases/bench/", vector_name, ".hex"};
    $readmemh(path, vectors);

    group = -1;
    ended = 1'b0;
    for (int i = 0; i < VECTOR_DEPTH && !ended; i++) begin
      kind = vectors[i][7:0];
      case (kind)
        RECORD_CONFIG: begin
          packet       = vectors[i][55:8];
          config_index = int'(vectors[i][63:56]);
          config_packets[config_index].push_back(packet);
          if (packet[39:32] < 8'h08) begin
            u_l1.descriptors[config_index][packet[34:32]] = packet[12:0];
          end
        end
        RECORD_PIXEL: begin
          beat_list.push_back(vectors[i][519:8]);
          beat_group.push_back(group);
        end
        RECORD_RESULT: begin
          result_list.push_back({161'h0, vectors[i][183:8]});
          result_group.push_back(group);
        end
        RECORD_MOVED: begin
          result_list[$][336:176] = {1'b1, vectors[i][167:8]};
        end
        RECORD_REQUEST: begin
          request_list.push_back(vectors[i][79:8]);
          request_group.push_back(group);
        end
        RECORD_GROUP: begin
          group++;
          group_config.push_back(int'(vectors[i][15:8]));
          group_lane.push_back(int'(vectors[i][23:16]));
          group_moved.push_back(int'(vectors[i][31:24]) - 1);
        end
        RECORD_END: begin
          ended = 1'b1;
        end
        default: begin
          fail($sformatf("%s: record %0d has unknown kind %h", path, i, kind));
          $finish;
        end
      endcase
    end
    if (!ended) begin
      fail($sformatf("%s has no end record", path));
      $finish;
    end

    // The vectors deal the pixels to two lanes. A single lane takes every
    // pixel in order, so each of its streams keeps the order of the file.
    if (LANES == 1) begin
      foreach (request_list[i]) begin
        request_list[i][41:40] = 2'b00;
      end
      foreach (group_lane[g]) begin
        group_lane[g] = 0;
      end
    end

    $display("%s: %0d groups, %0d pixel beats, %0d result beats, %0d texel requests",
             path, group_config.size(), beat_list.size(), result_list.size(), request_list.size());
  endtask

  // --------------------------------------------------------------------------
  // Reset sequences
  // --------------------------------------------------------------------------

  function automatic bit near_edge(input real t, input real first, input real period);
    real phase;
    phase = t - first - period * $floor((t - first) / period);
    return phase < 0.08 || phase > period - 0.08;
  endfunction

  // First time at or after t that is clear of both clocks' rising edges
  function automatic real clear_time(input real t);
    real result;
    result = t;
    while (near_edge(result, clk_low, clk_period) || near_edge(result, RING_PHASE, RING_PERIOD)) begin
      result += 0.05;
    end
    return result;
  endfunction

  task automatic wait_until(input real t);
    if (t > $realtime) begin
      #(t - $realtime);
    end
  endtask

  // Both resets from time 0, or from the start of a later part of the run,
  // each for its own number of cycles
  task automatic power_on(input int core_cycles, input int ring_cycles);
    wait_until(clear_time($realtime + 0.1));
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(core_cycles * clk_period);
        rst_n = 1'b1;
      end
      begin
        #(ring_cycles * RING_PERIOD);
        ring_rst_n = 1'b1;
      end
    join
    core_resets_since_group++;
    repeat (4) @(negedge ring_clk);
  endtask

  // Resets starting at a time clear of the clock edges. Each lasts exactly
  // its cycles of its own clock, so its release is clear of them too.
  task automatic pulse_resets(input real start, input bit core, input bit ring,
                              input int core_cycles, input int ring_cycles);
    wait_until(clear_time(start));
    if (core) begin
      rst_n = 1'b0;
      core_resets_since_group++;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    fork
      begin
        if (core) begin
          #(core_cycles * clk_period);
          rst_n = 1'b1;
        end
      end
      begin
        if (ring) begin
          #(ring_cycles * RING_PERIOD);
          ring_rst_n = 1'b1;
        end
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // Ring host sequences
  // --------------------------------------------------------------------------

  bit ring_traffic = 1'b0;

  task automatic ring_wait();
    do begin
      @(negedge ring_clk);
    end while (!u_ring.drained());
  endtask

  // Writes the registers of a configuration that differ from the shadow
  function automatic void write_config(input int index);
    logic [47:0] packet;
    logic [7:0]  address;

    foreach (config_packets[index][i]) begin
      packet  = config_packets[index][i];
      address = packet[39:32];
      if (!shadow_known[address] || shadow[address] != packet[31:0]) begin
        u_ring.write(address, packet[31:0]);
        shadow[address]       = packet[31:0];
        shadow_known[address] = 1'b1;
        if (ring_traffic && chance(30)) begin
          u_ring.forward();
        end
        if (ring_traffic && chance(20)) begin
          u_ring.stray_write();
        end
      end
    end
  endfunction

  task automatic configure(input int index);
    @(negedge ring_clk);
    write_config(index);
    u_ring.commit();
    u_ring.status(1'b0);
    ring_wait();
    active_config = index;
  endtask

  task automatic recommit();
    @(negedge ring_clk);
    u_ring.commit();
    u_ring.status(1'b0);
    ring_wait();
  endtask

  // --------------------------------------------------------------------------
  // Pixel groups
  // --------------------------------------------------------------------------

  task automatic start_group(input int group);
    @(negedge clk);
    if (core_resets_since_group != 0 && group_lane[group] != 0) begin
      fail($sformatf("group %0d starts on lane %0d, but a core reset has set the lane pointer to 0",
                     group, group_lane[group]));
    end
    if (group_config[group] != active_config) begin
      fail($sformatf("group %0d needs configuration %0d, but %0d is committed",
                     group, group_config[group], active_config));
    end
    core_resets_since_group = 0;
    foreach (result_list[i]) begin
      if (result_group[i] == group) begin
        u_shader.expected.push_back(result_list[i]);
      end
    end
    foreach (request_list[i]) begin
      if (request_group[i] == group) begin
        u_l1.expect_request(request_list[i]);
      end
    end
    foreach (beat_list[i]) begin
      if (beat_group[i] == group) begin
        u_shader.beats.push_back(beat_list[i]);
      end
    end
  endtask

  task automatic wait_group();
    do begin
      @(negedge clk);
    end while (!(u_shader.idle() && u_l1.idle()));
  endtask

  // Every group in file order, committing its configuration when it changes
  task automatic play_groups();
    foreach (group_config[g]) begin
      if (group_config[g] != active_config) begin
        configure(group_config[g]);
      end
      start_group(g);
      wait_group();
    end
  endtask

  task automatic wait_results(input int count);
    do begin
      @(negedge clk);
    end while (u_shader.results_seen < count);
  endtask

  // --------------------------------------------------------------------------
  // Figures
  // --------------------------------------------------------------------------

  // Steady-state window over the result beats, leaving out the L1 fill at the
  // start and the drain at the end
  function automatic void result_window(output int first, output int last);
    int count;
    count = u_shader.result_cycle.size();
    first = count / 8;
    last  = count - 1 - count / 16;
  endfunction

  function automatic void print_window(input int first, input int last);
    $display("FIGURE window_start_ns %0.3f", u_shader.result_time[first]);
    $display("FIGURE window_end_ns %0.3f", u_shader.result_time[last]);
  endfunction

  // Luma probes retired per lane per cycle, counted at the result port: each
  // result beat carries the luma probe count of its pixels from the vectors.
  task automatic report_probe_rate();
    int     first;
    int     last;
    longint probes;
    longint cycles;

    result_window(first, last);
    if (last - first < 16) begin
      fail($sformatf("only %0d result beats, too few for a probe rate", u_shader.result_cycle.size()));
      return;
    end
    probes = 0;
    for (int k = first + 1; k <= last; k++) begin
      probes += longint'(u_shader.result_probes[k]);
    end
    cycles = u_shader.result_cycle[last] - u_shader.result_cycle[first];
    $display("FIGURE probe_rate_pct %0.1f", 100.0 * real'(probes) / (real'(LANES) * real'(cycles)));
    $display("FIGURE cycles %0d", core_cycle);
    print_window(first, last);
  endtask

  // Two result beats make one 2x2 quad
  function automatic real quad_cycles();
    int first;
    int last;

    result_window(first, last);
    if (last - first < 16) begin
      fail($sformatf("only %0d result beats, too few for a quad rate", u_shader.result_cycle.size()));
      return 0.0;
    end
    return 2.0 * real'(u_shader.result_cycle[last] - u_shader.result_cycle[first]) / real'(last - first);
  endfunction

  task automatic report_quad_cycles();
    $display("FIGURE iso_quad_cycles %0.2f", quad_cycles());
  endtask

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  task automatic finish_part();
    wait_group();
    repeat (300) @(negedge clk);
    ring_wait();
    u_l1.check_quiet();
    if (pix_req_ready !== 1'b1) begin
      fail("pix_req_ready is 0 with the block quiet");
    end
    $display("%s: %0d pixel beats, %0d result beats, %0d lost to resets, %0d texel requests, %0d returns, %0d pass-through beats, %0d ring packets forwarded, %0d status replies",
             test_name, u_shader.beats_sent, u_shader.results_seen, u_shader.results_lost,
             u_l1.requests, u_l1.returns, u_pass.beats, u_ring.forwarded, u_ring.replies);
    $display("%s: %0d failures", test_name, errors - part_errors);
  endtask

  // --------------------------------------------------------------------------
  // Parts of a run
  // --------------------------------------------------------------------------

  // +test= may name several tests, separated by commas. Each is a part of
  // the run with its own vectors, and starts from its own power-on.
  function automatic void split_list(input string list, output string names [$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start) begin
          names.push_back(list.substr(start, i - 1));
        end
        start = i + 1;
      end
    end
  endfunction

  // Run controls and counters back to their starting values
  function automatic void restore_controls();
    u_shader.offer_period      = 0;
    u_shader.offer_percent     = 100;
    u_shader.ready_percent     = 100;
    u_shader.hold_results      = 1'b0;
    u_shader.noisy_idle        = 1'b0;
    u_shader.reset_offer       = 1'b1;
    u_shader.either            = 1'b0;
    u_shader.either_pick       = -1;
    u_shader.move_armed        = 1'b0;
    u_shader.move_seen         = 1'b0;
    u_shader.beats_before_move = 0;
    u_shader.beats_after_move  = 0;
    u_shader.beats_sent        = 0;
    u_shader.results_seen      = 0;
    u_shader.results_lost      = 0;
    u_shader.result_cycle.delete();
    u_shader.result_time.delete();
    u_shader.result_probes.delete();
    u_l1.latency_min           = 100;
    u_l1.latency_max           = 100;
    u_l1.ready_percent         = 100;
    u_l1.send_percent          = 100;
    u_l1.scatter               = 1'b0;
    u_l1.overrun.delete();
    u_l1.requests              = 0;
    u_l1.returns               = 0;
    u_l1.overruns              = 0;
    u_pass.valid_percent       = 0;
    u_pass.noisy_idle          = 1'b0;
    u_pass.beats               = 0;
    u_ring.forward_percent     = 0;
    u_ring.noisy_idle          = 1'b0;
    u_ring.forwarded           = 0;
    u_ring.replies             = 0;
    ring_traffic               = 1'b0;
    bar_ready                  = 1'b0;
    ready_barred               = 1'b0;
    barred_cycles              = 0;
  endfunction

  task automatic start_part(input string name);
    test_name   = name;
    part        = name;
    case (name)
      "credit_overrun", "iso_quads_one_lane":                  vector_name = "iso_quads";
      "reset_core_first", "reset_ring_first", "reset_overlap": vector_name = "core_reset_config";
      default:                                                 vector_name = name;
    endcase
    part_errors = errors;
    restore_controls();
    load_vectors();
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic run_workload();
    power_on(16, 6);
    configure(0);
    start_group(0);
    wait_group();
    report_probe_rate();
  endtask

  task automatic run_iso_quads();
    power_on(16, 6);
    configure(0);
    start_group(0);
    wait_group();
    report_quad_cycles();
  endtask

  // One lane retires one probe per cycle, so an isotropic quad takes four
  // cycles when the L1 answers at once
  task automatic run_iso_quads_one_lane();
    real cycles;

    if (LANES != 1) begin
      fail($sformatf("iso_quads_one_lane needs a bench built with BENCH_LANES=1, not %0d lanes", LANES));
      return;
    end
    u_l1.latency_min = 1;
    u_l1.latency_max = 1;
    power_on(16, 6);
    configure(0);
    start_group(0);
    wait_group();
    cycles = quad_cycles();
    $display("%s: %0.2f cycles per isotropic quad, %0d result beats in %0d cycles",
             test_name, cycles, u_shader.results_seen,
             u_shader.result_cycle[$] - u_shader.result_cycle[0]);
    if (cycles < 4.0 * 0.97 || cycles > 4.0 * 1.03) begin
      fail($sformatf("%0.2f cycles per isotropic quad with one lane, expected 4.00 within 3%%", cycles));
    end
  endtask

  task automatic run_partial_load();
    int first;
    int last;

    u_shader.offer_period = 8;
    power_on(16, 6);
    configure(0);
    start_group(0);
    wait_group();
    result_window(first, last);
    print_window(first, last);
  endtask

  task automatic run_idle();
    real start;

    power_on(16, 6);
    configure(0);
    repeat (100) @(negedge clk);
    start = $realtime;
    repeat (1500) @(negedge clk);
    $display("FIGURE window_start_ns %0.3f", start);
    $display("FIGURE window_end_ns %0.3f", $realtime);
  endtask

  task automatic run_random_traffic();
    u_l1.latency_min        = 20;
    u_l1.latency_max        = 200;
    u_l1.ready_percent      = 70;
    u_l1.send_percent       = 75;
    u_l1.scatter            = 1'b1;
    u_shader.offer_percent  = 60;
    u_shader.ready_percent  = 65;
    u_shader.noisy_idle     = 1'b1;
    u_pass.valid_percent    = 30;
    u_pass.noisy_idle       = 1'b1;
    u_ring.forward_percent  = 25;
    u_ring.noisy_idle       = 1'b1;
    ring_traffic            = 1'b1;
    power_on(12, 5);
    play_groups();
  endtask

  // Pass-through beats stream through a core reset, checked every cycle
  task automatic run_pass_through();
    u_pass.valid_percent   = 70;
    u_pass.noisy_idle      = 1'b1;
    u_ring.forward_percent = 30;
    u_l1.latency_min       = 40;
    u_l1.latency_max       = 60;
    ring_traffic           = 1'b1;
    power_on(16, 6);
    configure(0);
    start_group(0);
    wait_group();
    repeat (200) @(negedge clk);
    pulse_resets($realtime + 0.3, 1'b1, 1'b0, 12, 0);
    recommit();
    start_group(1);
    wait_group();
    repeat (200) @(negedge clk);
  endtask

  task automatic run_levels_depths();
    u_l1.latency_min = 30;
    u_l1.latency_max = 90;
    power_on(16, 6);
    play_groups();
  endtask

  // Core reset, then ring reset, each alone in mid-traffic
  task automatic run_reset_alone();
    u_l1.latency_min       = 30;
    u_l1.latency_max       = 80;
    u_l1.ready_percent     = 90;
    u_shader.ready_percent = 90;
    u_pass.valid_percent   = 40;
    u_ring.forward_percent = 20;
    ring_traffic           = 1'b1;
    power_on(16, 6);
    configure(0);

    // Core reset with pixels, texel returns and results in flight
    start_group(0);
    wait_results(12);
    if (u_shader.beats.size() == 0 || u_l1.idle()) begin
      fail("core reset test: traffic drained before the reset");
    end
    pulse_resets($realtime + 0.2, 1'b1, 1'b0, 10, 0);
    recommit();

    // Ring reset with pixels in flight: the active configuration stays
    start_group(1);
    wait_results(u_shader.results_seen + 10);
    if (u_shader.idle()) begin
      fail("ring reset test: traffic drained before the reset");
    end
    pulse_resets($realtime + 0.2, 1'b0, 1'b1, 0, 6);
    repeat (5) @(negedge ring_clk);
    u_ring.status(1'b0);
    ring_wait();
    wait_group();

    // The ring works after its reset
    configure(group_config[2]);
    start_group(2);
    wait_group();
  endtask

  // The dropped bit after a core reset of core_cycles that starts offset ns
  // after the host drives a commit onto ring_in: 1 when the request ends
  // without a copy, 0 when it is copied, 2 when either may happen. The node
  // raises req two ring edges after the host, and its synchronizer can first
  // sample ack at the next ring edge.
  function automatic int dropped_after_core_reset(input real offset, input int core_cycles);
    real request_rise;
    real release_time;

    request_rise = 2.0 * RING_PERIOD;
    release_time = offset + real'(core_cycles) * clk_period;
    if (request_rise >= release_time) begin
      return 2;
    end else if (offset < request_rise + RING_PERIOD - clk_period) begin
      return 1;
    end else if (offset > request_rise + 2.0 * RING_PERIOD + 0.5) begin
      return 0;
    end
    return 2;
  endfunction

  // Resets at their minimum length, stepped over the commit handshake. The
  // configurations alternate, so every step ends with the new one checked.
  task automatic run_reset_min();
    int  group;
    real commit_time;
    real offset;
    bit  core;
    bit  ring;

    u_l1.latency_min = 20;
    u_l1.latency_max = 30;
    power_on(4, 4);
    configure(group_config[0]);
    start_group(0);
    wait_group();
    group = 1;

    for (int kind = 0; kind < 3; kind++) begin
      core = kind != 1;
      ring = kind != 0;
      for (int step = 0; step < 26; step++) begin
        @(negedge ring_clk);
        write_config(group_config[group]);
        u_ring.idle(3);
        commit_time = u_ring.commit_time;
        u_ring.commit();
        do begin
          @(negedge ring_clk);
        end while (u_ring.commit_time == commit_time);
        commit_time = u_ring.commit_time;
        offset      = 2.0 * real'(step + 1) + 0.3;
        pulse_resets(commit_time + offset, core, ring, 4, 4);

        // Let the handshake settle, then commit again. A ring reset clears
        // dropped, and a core reset alone may have discarded the request.
        repeat (16) @(negedge ring_clk);
        ring_wait();
        case (ring ? 0 : dropped_after_core_reset(offset, 4))
          0:       u_ring.status(1'b0);
          1:       u_ring.status(1'b1);
          default: u_ring.status_either();
        endcase
        u_ring.commit();
        u_ring.status(1'b0);
        ring_wait();
        active_config = group_config[group];
        start_group(group);
        wait_group();
        group++;
      end
    end

    // Both resets, then the core reset alone, in mid-traffic
    for (int kind = 0; kind < 2; kind++) begin
      start_group(group);
      wait_results(u_shader.results_seen + 2);
      pulse_resets($realtime + real'($urandom_range(1000)) / 1000.0, 1'b1, kind == 0, 4, 4);
      repeat (16) @(negedge ring_clk);
      recommit();
      group++;
      start_group(group);
      wait_group();
      group++;
    end
  endtask

  // A commit while pixels are in flight and res_ready is held at 0
  task automatic run_commit_in_flight();
    int sent;

    u_ring.forward_percent = 10;
    power_on(16, 6);
    configure(group_config[0]);
    start_group(0);
    do begin
      @(negedge clk);
    end while (u_shader.beats.size() != 0 || u_shader.offering);
    u_shader.hold_results = 1'b1;

    // New configuration, and a write inside the handshake that must be dropped
    @(negedge ring_clk);
    write_config(group_config[1]);
    u_ring.commit_then_write(ADDR_ALPHA, ~shadow[ADDR_ALPHA]);
    u_ring.status(1'b1);
    u_ring.status(1'b0);
    ring_wait();
    active_config = group_config[1];

    // The move waits for the old pixels, which wait for res_ready
    start_group(1);
    sent = u_shader.beats_sent;
    repeat (300) begin
      @(negedge clk);
      if (pix_req_ready !== 1'b0) begin
        fail("pix_req_ready is 1 while a configuration move waits");
      end
    end
    if (u_shader.beats_sent != sent) begin
      fail("a pixel beat was accepted while a configuration move waited");
    end
    if (u_shader.results_seen == 0 && u_shader.expected.size() == 0) begin
      fail("commit test: no pixels were in flight");
    end
    u_shader.hold_results = 1'b0;
    wait_group();

    // A second commit shows that the dropped write never reached the shadow
    recommit();
    start_group(2);
    wait_group();

    // A commit while beats stream at a rate that never fills the block. Beats
    // accepted before the move are checked against the old configuration.
    u_shader.offer_period = 4;
    start_group(3);
    do begin
      @(negedge clk);
    end while (u_shader.beats_sent < 20);
    @(negedge ring_clk);
    write_config(group_config[4]);
    ring_wait();
    u_shader.move_armed = 1'b1;
    u_ring.commit();
    u_ring.status(1'b0);
    ring_wait();
    active_config = group_config[4];
    wait_group();
    if (!u_shader.move_seen || u_shader.beats_before_move == 0 || u_shader.beats_after_move == 0) begin
      fail($sformatf("streaming commit: move seen %b, %0d beats before it, %0d after it",
                     u_shader.move_seen, u_shader.beats_before_move, u_shader.beats_after_move));
    end
    start_group(4);
    wait_group();
  endtask

  // A lone beat offered at a time stepped across the commit crossing, so that
  // some steps hit the cycle in which the pending set arrives
  task automatic run_commit_race();
    real commit_time;

    u_l1.latency_min = 16;
    u_l1.latency_max = 24;
    power_on(16, 6);
    configure(group_config[0]);
    start_group(0);
    wait_group();

    for (int step = 1; step < group_config.size(); step++) begin
      @(negedge ring_clk);
      write_config(group_moved[step]);
      ring_wait();
      u_shader.move_seen  = 1'b0;
      u_shader.move_armed = 1'b1;
      commit_time         = u_ring.commit_time;
      u_ring.commit_then_stray();
      u_ring.status(1'b0);
      do begin
        @(negedge ring_clk);
      end while (u_ring.commit_time == commit_time);
      wait_until(u_ring.commit_time + 6.0 + 0.25 * real'(step % 48));
      start_group(step);
      ring_wait();
      active_config = group_moved[step];
      wait_group();
      if (!u_shader.move_seen) begin
        fail($sformatf("commit step %0d: pix_req_ready never fell for the configuration move", step));
      end
      u_shader.move_armed = 1'b0;
    end
  endtask

  // The L1 breaks the credit rule once on every stream, on the iso_quads
  // vectors (one luma and one chroma probe per pixel). With res_ready held,
  // the FIFOs fill to their 128 entries, and one more slot of each stream
  // comes without a credit. The FIFOs must drop them, so every pixel whose
  // texels are already in the FIFOs comes out right. Later results are
  // undefined until a core reset.
  task automatic run_credit_overrun();
    int waited;
    int quiet;
    int complete;
    bit full;

    power_on(16, 6);
    configure(0);
    u_shader.hold_results = 1'b1;
    start_group(0);

    // A stream is full when the L1 holds no credit for it, has nothing left
    // to return on it and the block grants none, for long enough that no
    // slot is still on its way
    waited = 0;
    quiet  = 0;
    do begin
      @(negedge clk);
      waited++;
      full = 1'b1;
      for (int s = 0; s < STREAMS; s++) begin
        if (u_l1.credits[s] != 0 || u_l1.due[s].size() != 0 || tex_rtn_credit[s]) begin
          full = 1'b0;
        end
      end
      quiet = full ? quiet + 1 : 0;
    end while (quiet < 64 && waited < 4000);
    for (int s = 0; s < STREAMS; s++) begin
      if (quiet < 64 || u_l1.sent[s] <= FIFO_CREDITS) begin
        fail($sformatf("credit overrun: stream %0d not full after %0d cycles (%0d slots sent, %0d credits held)",
                       s, waited, u_l1.sent[s], u_l1.credits[s]));
      end
    end
    if (errors != 0) begin
      $finish;
    end

    // Returns stop, so no pixel beyond the FIFO contents can complete
    u_l1.send_percent = 0;
    for (int s = 0; s < STREAMS; s++) begin
      u_l1.overrun.push_back(s);
    end
    do begin
      @(negedge clk);
    end while (u_l1.overrun.size() != 0);
    repeat (8) @(negedge clk);

    complete = u_l1.sent[0];
    for (int s = 1; s < STREAMS; s++) begin
      complete = u_l1.sent[s] < complete ? u_l1.sent[s] : complete;
    end
    u_shader.hold_results = 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (u_shader.results_seen < complete && waited < 3000);
    repeat (200) @(negedge clk);
    if (u_shader.results_seen != complete) begin
      fail($sformatf("credit overrun: %0d result beats after the extra slots, expected %0d",
                     u_shader.results_seen, complete));
    end
    $display("credit overrun: %0d extra slots, %0d result beats checked, %0d slots sent before them",
             u_l1.overruns, u_shader.results_seen, u_l1.returns);

    // Normal traffic after a core reset
    u_l1.send_percent = 100;
    pulse_resets($realtime + 0.3, 1'b1, 1'b0, 8, 0);
    recommit();
    start_group(0);
    wait_group();
  endtask

  // --------------------------------------------------------------------------
  // Configuration commit and resets
  // --------------------------------------------------------------------------

  task automatic wait_sent(input int limit, input string what);
    int waited;

    waited = 0;
    while ((u_shader.beats.size() != 0 || u_shader.offering) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (u_shader.beats.size() != 0 || u_shader.offering) begin
      fail($sformatf("%s: %0d beats still waiting after %0d cycles", what, u_shader.beats.size(), limit));
    end
  endtask

  // pix_req_ready must stay 0 while a beat is offered
  task automatic watch_ready(input int cycles, input string moment);
    int sent;
    int ready_cycles;

    sent         = u_shader.beats_sent;
    ready_cycles = 0;
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      if (pix_req_ready !== 1'b0) begin
        if (ready_cycles == 0) begin
          fail($sformatf("pix_req_ready is %b in cycle %0d of %0d %s", pix_req_ready, c, cycles, moment));
        end
        ready_cycles++;
      end
    end
    if (ready_cycles != 0 || u_shader.beats_sent != sent) begin
      $display("%s: pix_req_ready was 1 in %0d of %0d cycles %s, %0d beats accepted",
               test_name, ready_cycles, cycles, moment, u_shader.beats_sent - sent);
    end
    if (ready_cycles == 0 && u_shader.beats_sent != sent) begin
      fail($sformatf("%0d beats accepted %s", u_shader.beats_sent - sent, moment));
    end
  endtask

  // Three commits 12 ring cycles apart while old pixels hold the first one
  // pending, then set 1 written again without a commit. Only the last
  // committed set may reach the pixels offered meanwhile.
  task automatic run_commit_overwrite();
    int  commits;
    int  queued;
    real hold_end;

    u_l1.latency_min = 20;
    u_l1.latency_max = 40;
    power_on(16, 6);
    configure(0);

    // Old pixels held in the block
    u_shader.hold_results = 1'b1;
    start_group(0);
    wait_sent(2000, "old pixels");

    // Sets 1, 2 and 3, then a status read
    commits = u_ring.commits;
    @(negedge ring_clk);
    for (int index = 1; index <= 3; index++) begin
      write_config(index);
      u_ring.commit();
    end
    u_ring.status(1'b0);

    // Writes after the last handshake reach the shadow and never the
    // waiting set
    queued = u_ring.send_queue.size();
    write_config(1);
    if (u_ring.send_queue.size() == queued) begin
      fail("commit overwrite: sets 1 and 3 are equal, so the late writes test nothing");
    end
    u_ring.status(1'b0);
    do begin
      @(negedge ring_clk);
    end while (u_ring.commits == commits);
    hold_end = u_ring.commit_time + 3000.0;

    // New pixels offered until res_ready returns
    repeat (13) @(negedge ring_clk);
    active_config = 3;
    start_group(1);
    watch_ready(int'((hold_end - $realtime) / clk_period), "while a commit waited for its drain");
    if (!u_ring.drained() || u_ring.commits != commits + 3) begin
      fail($sformatf("%0d of 3 commits and the late writes sent before res_ready returned",
                     u_ring.commits - commits));
    end
    if (u_shader.results_seen != 0) begin
      fail("results left the block while res_ready was 0");
    end
    u_shader.hold_results = 1'b0;
    wait_group();
  endtask

  // Ring reset stepped across the handshake of a second commit, made while
  // the first one waits for its drain. Before the node can raise req the
  // first set must move, and after the 12-cycle bound the second one.
  task automatic run_ring_reset_commit();
    real   offsets [20] = '{4.6, 6.3, 7.7, 8.3, 9.1, 9.8, 10.4, 10.9, 11.6, 13.4,
                            16.2, 19.7, 23.5, 28.8, 34.1, 41.3, 47.9, 52.6, 55.1, 58.9};
    real   request_edge;
    real   bound;
    real   commit_time;
    real   offset;
    int    group;
    int    commits;
    string moved;

    request_edge     = 2.0 * RING_PERIOD;
    bound            = 13.0 * RING_PERIOD;
    u_l1.latency_min = 20;
    u_l1.latency_max = 30;
    u_shader.either  = 1'b1;
    power_on(16, 6);
    configure(group_config[0]);
    if (group_config.size() != 3 * $size(offsets)) begin
      fail($sformatf("%0d groups in the vectors, expected %0d", group_config.size(), 3 * $size(offsets)));
      return;
    end

    foreach (offsets[step]) begin
      group = 3 * step;

      // Old pixels held in the block
      u_shader.hold_results = 1'b1;
      start_group(group);
      wait_sent(2000, $sformatf("step %0d old pixels", step));

      // Both commits, then the ring reset at its step
      commits = u_ring.commits;
      @(negedge ring_clk);
      write_config(group_config[group + 1]);
      u_ring.commit();
      write_config(group_moved[group + 1]);
      u_ring.commit();
      do begin
        @(negedge ring_clk);
      end while (u_ring.commits < commits + 2);
      commit_time = u_ring.commit_time;
      offset      = clear_time(commit_time + offsets[step]) - commit_time;
      pulse_resets(commit_time + offset, 1'b0, 1'b1, 0, 4);
      ring_wait();
      repeat (4) @(negedge ring_clk);

      // Drain, then the check group shows which set moved
      u_shader.either_pick = -1;
      active_config        = group_config[group + 1];
      start_group(group + 1);
      u_shader.hold_results = 1'b0;
      wait_group();
      moved = u_shader.either_pick == 0 ? "first" : (u_shader.either_pick == 1 ? "second" : "neither");
      $display("step %0d: ring reset %0.2f ns after the second commit, %s set active", step, offset, moved);
      if (u_shader.either_pick < 0) begin
        fail($sformatf("step %0d: the check group did not show which set is active", step));
      end else if (offset < request_edge - 0.1 && u_shader.either_pick != 0) begin
        fail($sformatf("step %0d: ring reset %0.2f ns after the second commit, before req could rise, but the second set is active",
                       step, offset));
      end else if (offset > bound + 0.1 && u_shader.either_pick != 1) begin
        fail($sformatf("step %0d: ring reset %0.2f ns after the second commit, after its handshake bound, but the first set is active",
                       step, offset));
      end

      // A commit after the reset
      configure(group_config[group + 2]);
      start_group(group + 2);
      wait_group();
    end
  endtask

  // A beat offered from power-on and from the end of a core reset must wait
  // for a commit made after that reset
  task automatic run_core_reset_config();
    u_shader.reset_offer = 1'b0;
    u_l1.latency_min     = 20;
    u_l1.latency_max     = 40;
    power_on(4, 4);

    // From power-on
    active_config = group_config[0];
    start_group(0);
    watch_ready(600, "after power-on with no commit");
    configure(group_config[0]);
    wait_group();

    // Core reset alone with pixels in flight
    start_group(1);
    wait_results(u_shader.results_seen + 2);
    if (u_shader.idle()) begin
      fail("traffic drained before the core reset");
    end
    pulse_resets($realtime + 0.2, 1'b1, 1'b0, 4, 0);

    // From the end of the core reset
    active_config = group_config[2];
    start_group(2);
    watch_ready(600, "after the core reset with no commit");
    configure(group_config[2]);
    wait_group();
  endtask

  // --------------------------------------------------------------------------
  // Reset orders
  // --------------------------------------------------------------------------

  // With bar_ready set, pix_req_ready must be 0 from the first clk edge of
  // the next core reset until the host commits after both resets
  always @(posedge clk) begin
    if (bar_ready && !rst_n) begin
      ready_barred = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (ready_barred && pix_req_ready !== 1'b0) begin
      if (barred_cycles == 0) begin
        fail($sformatf("pix_req_ready is %b after the resets and before any commit that followed them",
                       pix_req_ready));
      end
      barred_cycles++;
    end
  end

  task automatic reset_level(input bit core, input bit level);
    wait_until(clear_time($realtime));
    if (core) begin
      rst_n = level;
      core_resets_since_group += !level;
    end else begin
      ring_rst_n = level;
    end
  endtask

  // The node takes a commit while rst_n is low. With ring_inside, a ring
  // reset falls and rises within the core reset before the commit.
  task automatic commit_in_core_reset(input bit ring_inside);
    int commits;

    reset_level(1'b1, 1'b0);
    if (ring_inside) begin
      @(negedge ring_clk);
      pulse_resets($realtime, 1'b0, 1'b1, 0, 4);
      repeat (4) @(negedge ring_clk);
    end
    @(negedge ring_clk);
    commits = u_ring.commits;
    u_ring.commit();
    do begin
      @(negedge ring_clk);
    end while (u_ring.commits == commits);
    repeat (4) @(negedge ring_clk);
    reset_level(1'b1, 1'b1);

    // The request ends without a copy within 12 ring cycles
    repeat (13) @(negedge ring_clk);
    u_ring.status(1'b1);
    ring_wait();
  endtask

  // The first commit after both resets lifts the bar once it leaves ring_in
  task automatic commit_after_resets(input int index);
    int commits;

    @(negedge ring_clk);
    write_config(index);
    commits = u_ring.commits;
    u_ring.commit();
    u_ring.status(1'b0);
    do begin
      @(negedge ring_clk);
    end while (u_ring.commits == commits);
    bar_ready    = 1'b0;
    ready_barred = 1'b0;
    ring_wait();
    active_config = index;
  endtask

  // The core reset first and the ring reset 600 cycles later, without a
  // packet, then the same order with a commit inside the core reset. The run
  // that starts with this part gives a random power-up whose seed sets the
  // ring node's req flop to 1.
  task automatic run_reset_core_first();
    u_l1.latency_min = 20;
    u_l1.latency_max = 40;
    bar_ready        = 1'b1;

    // No packet
    pulse_resets($realtime + 0.1, 1'b1, 1'b0, 4, 0);
    repeat (600) @(negedge clk);
    pulse_resets($realtime + 0.1, 1'b0, 1'b1, 0, 4);
    repeat (600) @(negedge clk);

    // Commit inside the core reset
    commit_in_core_reset(1'b0);
    repeat (600) @(negedge clk);
    pulse_resets($realtime + 0.1, 1'b0, 1'b1, 0, 4);
    repeat (4) @(negedge ring_clk);
    u_ring.status(1'b0);
    repeat (600) @(negedge clk);

    // Commit after both resets
    commit_after_resets(group_config[1]);
    start_group(1);
    wait_group();
  endtask

  // The ring reset first and the core reset 600 cycles later, without a
  // packet, then the same order with a commit inside the core reset
  task automatic run_reset_ring_first();
    u_l1.latency_min = 20;
    u_l1.latency_max = 40;
    bar_ready        = 1'b1;

    // No packet
    pulse_resets($realtime + 0.1, 1'b0, 1'b1, 0, 4);
    repeat (600) @(negedge clk);
    pulse_resets($realtime + 0.1, 1'b1, 1'b0, 4, 0);
    repeat (600) @(negedge clk);

    // Commit inside the core reset
    pulse_resets($realtime + 0.1, 1'b0, 1'b1, 0, 4);
    repeat (600) @(negedge clk);
    commit_in_core_reset(1'b0);
    repeat (600) @(negedge clk);

    // Commit after both resets
    commit_after_resets(group_config[1]);
    start_group(1);
    wait_group();
  endtask

  // Both resets fall together and the core's rises first, then a ring reset
  // inside a core reset, with a commit between their releases
  task automatic run_reset_overlap();
    u_l1.latency_min = 20;
    u_l1.latency_max = 40;
    bar_ready        = 1'b1;

    // No packet
    pulse_resets($realtime + 0.1, 1'b1, 1'b1, 4, 4);
    repeat (600) @(negedge clk);

    // Commit inside the core reset
    commit_in_core_reset(1'b1);
    repeat (600) @(negedge clk);

    // Commit after both resets
    commit_after_resets(group_config[1]);
    start_group(1);
    wait_group();
  endtask

  // --------------------------------------------------------------------------
  // Main sequence
  // --------------------------------------------------------------------------

  initial begin
    string names [$];
    real   watchdog_ns;

    if (!$value$plusargs("test=%s", test_list)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    split_list(test_list, names);
    if (names.size() == 0) begin
      $display("BENCH FAIL +test= names no test");
      $finish;
    end
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = MAX_ERRORS;
    end
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 0.889;
    end
    clk_low = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    $display("test %s, clk period %0.3f ns, ring_clk period %0.3f ns", test_list, clk_period, RING_PERIOD);

    fork
      forever begin
        #(clk_low);
        clk = 1'b1;
        #(clk_period - clk_low);
        clk = 1'b0;
      end
      begin
        #(RING_PHASE);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD / 2.0);
        end
      end
    join_none

    watchdog_ns = 0.0;
    foreach (names[i]) begin
      watchdog_ns += names[i] == "reset_min" ? 60000.0 : 30000.0;
    end
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_list, watchdog_ns));
        $finish;
      end
    join_none

    foreach (names[i]) begin
      start_part(names[i]);
      run_part();
      finish_part();
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", errors);
    end
    $finish;
  end

  task automatic run_part();
    case (test_name)
      "workload_full":      run_workload();
      "iso_quads":          run_iso_quads();
      "partial_load":       run_partial_load();
      "idle":               run_idle();
      "random_traffic":     run_random_traffic();
      "pass_through":       run_pass_through();
      "levels_depths":      run_levels_depths();
      "reset_alone":        run_reset_alone();
      "reset_min":          run_reset_min();
      "commit_in_flight":   run_commit_in_flight();
      "commit_race":        run_commit_race();
      "credit_overrun":     run_credit_overrun();
      "commit_overwrite":   run_commit_overwrite();
      "ring_reset_commit":  run_ring_reset_commit();
      "core_reset_config":  run_core_reset_config();
      "reset_core_first":   run_reset_core_first();
      "reset_ring_first":   run_reset_ring_first();
      "reset_overlap":      run_reset_overlap();
      "iso_quads_one_lane": run_iso_quads_one_lane();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  endtask

endmodule
