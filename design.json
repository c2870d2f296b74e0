{
  "top": "skip_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_2048x39.sv",
    "rtl/config_regs.sv",
    "rtl/desc_unit.sv",
    "rtl/src_fifo.sv",
    "rtl/dec_fifo.sv",
    "rtl/scheduler.sv",
    "rtl/predictor.sv",
    "rtl/context_store.sv",
    "rtl/window_store.sv",
    "rtl/window_align.sv",
    "rtl/residual.sv",
    "rtl/transform.sv",
    "rtl/quantizer.sv",
    "rtl/rate_estimator.sv",
    "rtl/decide.sv",
    "rtl/skip_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "skip_engine_tb",
    "files": [
      "tb/skip_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=config",
      "+test=reset",
      "+test=slots",
      "+test=clamp",
      "+test=bottom",
      "+test=zero",
      "+test=short_vectors",
      "+test=scan_shift"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/skip_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_ctu",
    "claimed": 384
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
