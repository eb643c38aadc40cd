{
  "top": "yuv_sampler",
  "files": [
    "rtl/yuv_pkg.sv",
    "rtl/bilinear_horizontal.sv",
    "rtl/bilinear_result.sv",
    "rtl/bilinear_vertical.sv",
    "rtl/clock_gate.sv",
    "rtl/config_commit.sv",
    "rtl/config_ring.sv",
    "rtl/convert_accumulate.sv",
    "rtl/convert_booth_encode.sv",
    "rtl/convert_booth_rows.sv",
    "rtl/filter_carry_save.sv",
    "rtl/filter_lane.sv",
    "rtl/footprint.sv",
    "rtl/footprint_half_step.sv",
    "rtl/footprint_pipe.sv",
    "rtl/footprint_start.sv",
    "rtl/fp16_align.sv",
    "rtl/fp16_round.sv",
    "rtl/fp32_to_fixed.sv",
    "rtl/pass_through.sv",
    "rtl/pixel_port.sv",
    "rtl/probe_lane.sv",
    "rtl/probe_sequencer.sv",
    "rtl/reset_sync.sv",
    "rtl/result_buffer.sv",
    "rtl/result_port.sv",
    "rtl/ring_node.sv",
    "rtl/sampler_lane.sv",
    "rtl/slot_packer.sv",
    "rtl/slot_queue.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/staging_credit.sv",
    "rtl/staging_prefetch.sv",
    "rtl/sync_2ff.sv",
    "rtl/texel_return_port.sv",
    "rtl/texel_staging.sv",
    "rtl/yuv_sampler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yuv_sampler_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/l1_model.sv",
      "tb/shader_model.sv",
      "tb/ring_host.sv",
      "tb/pass_stream.sv",
      "tb/yuv_sampler_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload_full",
      "+test=iso_quads",
      "+test=partial_load",
      "+test=idle",
      "+test=random_traffic",
      "+test=pass_through",
      "+test=levels_depths",
      "+test=reset_alone,core_reset_config",
      "+test=reset_core_first,reset_ring_first,reset_overlap,reset_min +verilator+rand+reset+2 +verilator+seed+13",
      "+test=commit_in_flight,commit_overwrite",
      "+test=commit_race,ring_reset_commit",
      "+test=credit_overrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/yuv_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/yuv_sampler_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probe_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
