{
  "top": "dtu_setup",
  "files": [
    "rtl/dtu_pkg.sv",
    "rtl/dtu_sram_128x64.sv",
    "rtl/dtu_setup.sv",
    "rtl/dtu_setup_adder.sv",
    "rtl/dtu_setup_booth.sv",
    "rtl/dtu_setup_compress.sv",
    "rtl/dtu_setup_convert.sv",
    "rtl/dtu_setup_expand.sv",
    "rtl/dtu_setup_fix.sv",
    "rtl/dtu_setup_product.sv",
    "rtl/dtu_setup_queue.sv",
    "rtl/dtu_setup_saturate.sv"
  ],
  "inc": [],
  "spec": "doc/spec.rst",
  "model": "model/dtu_model.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dtu_tb",
    "files": [
      "rtl/dtu_clock_gate.sv",
      "rtl/dtu_reset_sync.sv",
      "rtl/dtu_slice.sv",
      "rtl/dtu_slice_bank_scheduler.sv",
      "rtl/dtu_slice_compare.sv",
      "rtl/dtu_slice_evaluator.sv",
      "rtl/dtu_slice_lookup.sv",
      "rtl/dtu_slice_order.sv",
      "rtl/dtu_slice_plane_cache.sv",
      "rtl/dtu_slice_queue.sv",
      "rtl/dtu_slice_resolve.sv",
      "rtl/dtu_slice_result.sv",
      "rtl/dtu_slice_tile_state.sv",
      "rtl/dtu_slice_write_buffer.sv",
      "rtl/dtu_sram_256x128.sv",
      "rtl/dtu_sync.sv",
      "rtl/dtu_top.sv",
      "rtl/dtu_top_ahb.sv",
      "rtl/dtu_top_broadcast.sv",
      "rtl/dtu_top_config_apply.sv",
      "rtl/dtu_top_config_send.sv",
      "rtl/dtu_top_control.sv",
      "rtl/dtu_top_crossbar.sv",
      "rtl/dtu_top_crossbar_queue.sv",
      "rtl/dtu_top_egress.sv",
      "rtl/dtu_top_gating.sv",
      "rtl/dtu_top_ingress.sv",
      "rtl/dtu_top_merge.sv",
      "rtl/dtu_top_merge_order.sv",
      "rtl/dtu_top_prim.sv",
      "rtl/dtu_top_resolve.sv",
      "rtl/dtu_top_sensor.sv",
      "rtl/dtu_top_stage.sv",
      "rtl/dtu_top_status_capture.sv",
      "rtl/dtu_top_status_count.sv",
      "rtl/dtu_top_status_counter.sv",
      "rtl/thermal_droop_sensor.sv",
      "tb/dtu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=sensor",
      "+test=registers",
      "+test=idle",
      "+test=resolve",
      "+test=depth",
      "+test=backpressure +seed=1",
      "+test=protocol",
      "+test=tag_wrap"
    ],
    "instance": "dut.u_setup"
  },
  "macros": [
    "fakeram7_128x64"
  ],
  "flow": {
    "config": "flow/dtu_setup.mk",
    "sdc": [
      "constraints/dtu_setup.sdc"
    ]
  }
}
