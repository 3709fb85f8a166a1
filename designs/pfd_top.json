{
  "top": "pfd_top",
  "files": [
    "rtl/common/pfd_bist_engine.sv",
    "rtl/common/pfd_clock_gate.sv",
    "rtl/common/pfd_reset_sync.sv",
    "rtl/common/pfd_sram_128x64.sv",
    "rtl/common/pfd_sram_256x128.sv",
    "rtl/common/pfd_sram_256x64.sv",
    "rtl/common/pfd_sync2.sv",
    "rtl/common/pfd_control_point.sv",
    "rtl/part/pfd_blur.sv",
    "rtl/part/pfd_channel_state.sv",
    "rtl/part/pfd_gradient.sv",
    "rtl/part/pfd_host_regs.sv",
    "rtl/part/pfd_part.sv",
    "rtl/part/pfd_record_fifo.sv",
    "rtl/part/pfd_record_format.sv",
    "rtl/part/pfd_region_accum.sv",
    "rtl/part/pfd_serial_divider.sv",
    "rtl/part/pfd_thumb_compare.sv",
    "rtl/part/pfd_tile_front.sv",
    "rtl/part/pfd_tile_mean.sv",
    "rtl/part/pfd_tile_stager.sv",
    "rtl/part/pfd_tile_update.sv",
    "rtl/top/pfd_alarm.sv",
    "rtl/top/pfd_bist_ctrl.sv",
    "rtl/top/pfd_event_log.sv",
    "rtl/top/pfd_ring_hub.sv",
    "rtl/top/pfd_skid_slice.sv",
    "rtl/top/pfd_stream_dist.sv",
    "rtl/top/pfd_tap.sv",
    "rtl/top/pfd_top.sv",
    "rtl/top/pfd_top_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfd_tb",
    "files": [
      "macros/fakeram_256x64.sv",
      "macros/fakeram_256x128.sv",
      "macros/fakeram7_128x64.sv",
      "model/pfd_model_pkg.sv",
      "tb/pfd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=region",
      "+test=alarm",
      "+test=ring",
      "+test=tap",
      "+test=errors",
      "+test=resets",
      "+test=sweep",
      "+test=memfault +stuck_macro=u_thr_ram,u_part2:u_region_ram,u_part1:g_bank5.u_thumb_ram5 +stuck_bit=17 +stuck_value=0",
      "+test=testmode",
      "+test=memfault +stuck_macro=_ram +stuck_bit=42 +stuck_value=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pfd_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64",
    "pfd_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pfd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tile",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}