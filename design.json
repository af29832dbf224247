{
  "top": "sloe_pxp",
  "files": [
    "rtl/sloe_pxp_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/color_file.sv",
    "rtl/combiner.sv",
    "rtl/config_regs.sv",
    "rtl/coordinate_file.sv",
    "rtl/fill_channel.sv",
    "rtl/fill_channel_clk.sv",
    "rtl/fill_channel_mclk.sv",
    "rtl/fill_engine.sv",
    "rtl/input_unit.sv",
    "rtl/offset_registers.sv",
    "rtl/output_unit.sv",
    "rtl/ram_1p_256x32.sv",
    "rtl/ram_2p_256x32.sv",
    "rtl/reset_sync.sv",
    "rtl/scheduler.sv",
    "rtl/sync_bit.sv",
    "rtl/texel_cache.sv",
    "rtl/texel_filter.sv",
    "rtl/texel_tags.sv",
    "rtl/texel_wrap.sv",
    "rtl/texture_address.sv",
    "rtl/texture_unit.sv",
    "rtl/tie_high.sv",
    "rtl/tie_low.sv",
    "rtl/sloe_pxp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "mclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sloe_pxp_tb",
    "files": [
      "tb/sloe_pxp_ref.sv",
      "tb/sloe_pxp_stimulus.sv",
      "tb/fill_memory.sv",
      "tb/sloe_pxp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=indirect",
      "+test=wrap",
      "+test=config",
      "+test=backpressure +seed=3",
      "+test=core_reset",
      "+test=mem_reset",
      "+test=link_errors",
      "+test=order",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/sloe_pxp_ref.sv",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sloe_pxp_func.sdc"
    ]
  },
  "goal": {
    "figure": "pixel_stages_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
