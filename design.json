{
  "top": "rpl_top",
  "files": [
    "rtl/rpl_pkg.sv",
    "rtl/rpl_sync2.sv",
    "rtl/rpl_reset_sync.sv",
    "rtl/rpl_clock_gate.sv",
    "rtl/rpl_sram_2p_256x32.sv",
    "rtl/rpl_sram_1p_512x64.sv",
    "rtl/rpl_capture.sv",
    "rtl/rpl_read_dedup.sv",
    "rtl/rpl_encoder.sv",
    "rtl/rpl_channel.sv",
    "rtl/rpl_packer.sv",
    "rtl/rpl_ring.sv",
    "rtl/rpl_drain_fifo.sv",
    "rtl/rpl_serializer.sv",
    "rtl/rpl_clock_inverter.sv",
    "rtl/rpl_trace_lane.sv",
    "rtl/rpl_drain.sv",
    "rtl/rpl_register_port.sv",
    "rtl/rpl_registers.sv",
    "rtl/rpl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_trc",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_dbg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_trc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_dbg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rpl_tb",
    "files": [
      "model/rpl_model_pkg.sv",
      "tb/rpl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=dedup",
      "+test=flush_enable",
      "+test=ring",
      "+test=registers",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=restart",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=fifo"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rpl_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/rpl_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accept_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
