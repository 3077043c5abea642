{
  "top": "icu_pair",
  "files": [
    "rtl/icu_pkg.sv",
    "rtl/icu_regs_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_arbiter.sv",
    "rtl/sync_2ff.sv",
    "rtl/cdc_handshake.sv",
    "rtl/integrator_product.sv",
    "rtl/integrator_lane.sv",
    "rtl/integrator.sv",
    "rtl/reduce_chain.sv",
    "rtl/reduce_energy.sv",
    "rtl/reduce_unit.sv",
    "rtl/reg_block.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_stage.sv",
    "rtl/settle_mac.sv",
    "rtl/settle_angles.sv",
    "rtl/settle_frame.sv",
    "rtl/settle_load.sv",
    "rtl/settle_restore.sv",
    "rtl/settle_rsqrt_table.sv",
    "rtl/settle_rsqrt.sv",
    "rtl/settle_store.sv",
    "rtl/settle_unit.sv",
    "rtl/shake_bonds.sv",
    "rtl/shake_issue.sv",
    "rtl/shake_lane.sv",
    "rtl/shake_scratch.sv",
    "rtl/shake_topology.sv",
    "rtl/shake_transfer.sv",
    "rtl/shake_engine.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/step_ctrl.sv",
    "rtl/stream_out.sv",
    "rtl/stream_skid.sv",
    "rtl/stream_ctrl.sv",
    "rtl/icu.sv",
    "rtl/icu_pair.sv",
    "sim/models/fakeram_256x128.sv",
    "sim/models/fakeram_256x64.sv",
    "sim/models/fakeram7_64x28.sv",
    "sim/models/ICGx2_ASAP7_75t_L.sv",
    "sim/models/INVx2_ASAP7_75t_R.sv",
    "sim/models/AO22x2_ASAP7_75t_R.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "c0_core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "c0_fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "c1_core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "c1_fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "c0_core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "c0_fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "c0_net_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "c1_core_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "c1_fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "c1_net_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "icu_pair_tb",
    "files": [
      "tb/tb_ahb_master.sv",
      "tb/tb_force_source.sv",
      "tb/tb_pos_sink.sv",
      "tb/tb_ring_check.sv",
      "tb/tb_chain_port.sv",
      "tb/tb_icu_host.sv",
      "tb/icu_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=pair",
      "+test=registers",
      "+test=resets",
      "+test=stream",
      "+test=arith",
      "+test=chain",
      "+test=scan"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/step.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28",
    "icu"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/icu_pair_func.sdc"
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
