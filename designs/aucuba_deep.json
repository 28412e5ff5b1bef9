{
  "top": "aucuba_chip",
  "files": [
    "rtl/clk_mux.sv",
    "rtl/clk_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/test_mux.sv",
    "rtl/sram_2p_256x16.sv",
    "rtl/sram_1p_256x16.sv",
    "rtl/sram_1p_1024x32.sv",
    "rtl/sync_fifo.sv",
    "rtl/link_fir.sv",
    "rtl/ped_sub.sv",
    "rtl/cm_engine.sv",
    "rtl/cm_sub.sv",
    "rtl/hit_thr.sv",
    "rtl/clus_enc.sv",
    "rtl/evt_bank.sv",
    "rtl/evt_ring.sv",
    "rtl/strip_pipe.sv",
    "rtl/core_phase.sv",
    "rtl/cmd_rx.sv",
    "rtl/cfg_regs.sv",
    "rtl/trig_ctrl.sv",
    "rtl/adc_capture.sv",
    "rtl/bus_serializer.sv",
    "rtl/evt_builder.sv",
    "rtl/mbist.sv",
    "rtl/aucuba_core.sv",
    "rtl/aucuba_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "sys_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sys_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aucuba_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=frames",
      "+test=cmode",
      "+test=config",
      "+test=virus",
      "+test=overflow",
      "+test=refused",
      "+test=token",
      "+test=collide",
      "+test=bist",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=token +seed=2"
    ],
    "defines": [
      "AUCUBA_DEEP"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/aucuba_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "ir_drop_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "AUCUBA_DEEP"
  ]
}
