{
  "top": "fal_site",
  "files": [
    "rtl/common/sram_1p_256x64.v",
    "rtl/common/sram_2p_256x32.v",
    "rtl/common/clock_gate.v",
    "rtl/common/sync_2ff.v",
    "rtl/common/sync_2ff_rst.v",
    "rtl/common/reset_sync.v",
    "rtl/site/site_clock_ctrl.v",
    "rtl/site/site_reset.v",
    "rtl/site/cfg_mailbox.v",
    "rtl/site/site_status.v",
    "rtl/site/joint_reset.v",
    "rtl/site/record_fifo.v",
    "rtl/site/site_input.v",
    "rtl/site/chain_map.v",
    "rtl/site/attribution.v",
    "rtl/site/bitmap_banks.v",
    "rtl/site/drain.v",
    "rtl/site/tagger.v",
    "rtl/site/fal_site.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "site_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "fab_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "site_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fal_tb",
    "files": [
      "rtl/common/sram_1p_512x64.v",
      "rtl/common/clock_mux.v",
      "rtl/top/site_port_regs.v",
      "rtl/top/merge.v",
      "rtl/top/fail_memory.v",
      "rtl/top/ahb_slave.v",
      "rtl/top/control_regs.v",
      "rtl/top/fal_top.v",
      "tb/fal_model.sv",
      "tb/fal_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=interleave +interleave=all",
      "+test=directed",
      "+test=mailbox",
      "+test=site_reset",
      "+test=fab_reset",
      "+test=backlog",
      "+test=stop",
      "+test=loss_merge",
      "+test=drain",
      "+test=clear_directed",
      "+test=clear_random"
    ],
    "instance": "dut.u_site0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/fal_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fal_site/config.mk",
    "sdc": [
      "constraints/fal_site_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}