{
  "top": "trg_tile",
  "files": [
    "rtl/trg_reset_sync.sv",
    "rtl/trg_clock_gate.sv",
    "rtl/trg_section_loop.sv",
    "rtl/trg_section.sv",
    "rtl/trg_tile_csa.sv",
    "rtl/trg_tile_csa_tree.sv",
    "rtl/trg_tile_product_rows.sv",
    "rtl/trg_tile_square_rows.sv",
    "rtl/trg_tile_hilbert_phase.sv",
    "rtl/trg_hilbert.sv",
    "rtl/trg_envelope.sv",
    "rtl/trg_boxcar.sv",
    "rtl/trg_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 6.667, "target_ns": 6.667}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "inari_trg_tb",
    "instance": "dut.u_tile0",
    "files": [
      "rtl/trg_sync2.sv",
      "rtl/trg_sram.sv",
      "rtl/trg_feeder.sv",
      "rtl/trg_coincidence.sv",
      "rtl/trg_ring.sv",
      "rtl/trg_readout.sv",
      "rtl/trg_regs.sv",
      "rtl/trg_core_ctrl.sv",
      "rtl/inari_trg.sv",
      "tb/inari_trg_bench_pkg.sv",
      "tb/inari_trg_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=readout",
      "+test=backpressure",
      "+test=commit_sweep",
      "+test=resets",
      "+test=handshake_resets",
      "+test=fill_rearm",
      "+test=pole_tone",
      "+test=registers",
      "+test=warmup"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trg_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/trg_tile/config.tcl", "sdc": ["constraints/trg_tile/func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
