{
  "top": "aucuba_chip",
  "files": [
    "build/fix/readback_lost/rtl/clk_mux.sv",
    "build/fix/readback_lost/rtl/clk_gate.sv",
    "build/fix/readback_lost/rtl/reset_sync.sv",
    "build/fix/readback_lost/rtl/test_mux.sv",
    "build/fix/readback_lost/rtl/sram_2p_256x16.sv",
    "build/fix/readback_lost/rtl/sram_1p_256x16.sv",
    "build/fix/readback_lost/rtl/sram_1p_512x32.sv",
    "build/fix/readback_lost/rtl/sync_fifo.sv",
    "build/fix/readback_lost/rtl/link_fir.sv",
    "build/fix/readback_lost/rtl/ped_sub.sv",
    "build/fix/readback_lost/rtl/cm_engine.sv",
    "build/fix/readback_lost/rtl/cm_sub.sv",
    "build/fix/readback_lost/rtl/hit_thr.sv",
    "build/fix/readback_lost/rtl/clus_enc.sv",
    "build/fix/readback_lost/rtl/evt_bank.sv",
    "build/fix/readback_lost/rtl/evt_ring.sv",
    "build/fix/readback_lost/rtl/strip_pipe.sv",
    "build/fix/readback_lost/rtl/core_phase.sv",
    "build/fix/readback_lost/rtl/cmd_rx.sv",
    "build/fix/readback_lost/rtl/cfg_regs.sv",
    "build/fix/readback_lost/rtl/trig_ctrl.sv",
    "build/fix/readback_lost/rtl/adc_capture.sv",
    "build/fix/readback_lost/rtl/bus_serializer.sv",
    "build/fix/readback_lost/rtl/evt_builder.sv",
    "build/fix/readback_lost/rtl/mbist.sv",
    "build/fix/readback_lost/rtl/aucuba_core.sv",
    "build/fix/readback_lost/rtl/aucuba_chip.sv"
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
      "build/fix/readback_lost/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/fix/readback_lost/tests/cases"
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/fix/readback_lost/model/aucuba_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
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
  }
}
