{
  "top": "inari_trg",
  "files": [
    "build/fix/src/rtl/trg_sync2.sv",
    "build/fix/src/rtl/trg_reset_sync.sv",
    "build/fix/src/rtl/trg_clock_gate.sv",
    "build/fix/src/rtl/trg_section_loop.sv",
    "build/fix/src/rtl/trg_section.sv",
    "build/fix/src/rtl/trg_tile_csa.sv",
    "build/fix/src/rtl/trg_tile_csa_tree.sv",
    "build/fix/src/rtl/trg_tile_product_rows.sv",
    "build/fix/src/rtl/trg_tile_square_rows.sv",
    "build/fix/src/rtl/trg_tile_hilbert_phase.sv",
    "build/fix/src/rtl/trg_hilbert.sv",
    "build/fix/src/rtl/trg_envelope.sv",
    "build/fix/src/rtl/trg_boxcar.sv",
    "build/fix/src/rtl/trg_tile.sv",
    "build/fix/src/rtl/trg_sram.sv",
    "build/fix/src/rtl/trg_feeder.sv",
    "build/fix/src/rtl/trg_coincidence.sv",
    "build/fix/src/rtl/trg_ring.sv",
    "build/fix/src/rtl/trg_readout.sv",
    "build/fix/src/rtl/trg_regs.sv",
    "build/fix/src/rtl/trg_core_ctrl.sv",
    "build/fix/src/rtl/inari_trg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "clk_cfg",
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
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "inari_trg_tb",
    "files": [
      "build/fix/src/tb/inari_trg_bench_pkg.sv",
      "build/fix/src/tb/inari_trg_tb.sv"
    ],
    "inc": [
      "build/fix/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +revision=00000104",
      "+test=latency +revision=00000104",
      "+test=readout +revision=00000104",
      "+test=backpressure +revision=00000104",
      "+test=commit_sweep +revision=00000104",
      "+test=resets +revision=00000104",
      "+test=handshake_resets +revision=00000104",
      "+test=fill_rearm +revision=00000104",
      "+test=pole_tone +revision=00000104",
      "+test=registers +revision=00000104",
      "+test=warmup +revision=00000104",
      "+test=hit_time +revision=00000104"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trg_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "trg_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/inari_trg/config.tcl",
    "sdc": [
      "constraints/inari_trg/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_trigger_latency",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
