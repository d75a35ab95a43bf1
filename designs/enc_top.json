{
  "top": "enc_top",
  "files": [
    "rtl/lane/enc_lane_pkg.sv",
    "rtl/lane/enc_lane_schedule_pkg.sv",
    "rtl/top/enc_top_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/common/reset_sync.sv",
    "rtl/lane/enc_lane.sv",
    "rtl/lane/enc_lane_butterfly.sv",
    "rtl/lane/enc_lane_control.sv",
    "rtl/lane/enc_lane_crossbar.sv",
    "rtl/lane/enc_lane_intake.sv",
    "rtl/lane/enc_lane_multiplier.sv",
    "rtl/lane/enc_lane_staging_port.sv",
    "rtl/lane/enc_lane_table_port.sv",
    "rtl/top/broadcast.sv",
    "rtl/top/csr_port.sv",
    "rtl/top/csr_regs.sv",
    "rtl/top/enc_sequencer.sv",
    "rtl/top/enc_top.sv",
    "rtl/top/gauss_sampler.sv",
    "rtl/top/merge.sv",
    "rtl/top/slot_intake.sv",
    "rtl/top/ternary_sampler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "enc_top_tb",
    "files": [
      "tb/enc_ref_pkg.sv",
      "tb/enc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden_ct0.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=half_entropy +seed=2",
      "+test=entropy_stop +seed=3",
      "+test=backpressure +seed=4",
      "+test=stalls +seed=5",
      "+test=lift +seed=6",
      "+test=registers +seed=7",
      "+test=core_reset +seed=8",
      "+test=reg_reset +seed=9",
      "+test=both_resets +seed=10",
      "+test=run_end +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/enc_model.py",
  "macros": [
    "fakeram_256x128",
    "enc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/enc_top/settings.tcl",
    "sdc": [
      "constraints/enc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ciphertext_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
