{
  "top": "kladno_ces",
  "files": [
    "grade_1ghz/rtl/ces_pkg.sv",
    "rtl/ces_ingress.sv",
    "rtl/ces_dq.sv",
    "rtl/ces_arb.sv",
    "rtl/ces_chunker.sv",
    "grade_1ghz/rtl/ces_tlb.sv",
    "rtl/ces_cpl.sv",
    "rtl/ces_macro_clock_gate.sv",
    "rtl/ces_sram_dq.sv",
    "rtl/ces_sram_tlb.sv",
    "rtl/ces_sram_cnt.sv",
    "rtl/ces_sram_sem.sv",
    "rtl/ces_clock_gate.sv",
    "rtl/kladno_ces.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kladno_ces_tb",
    "files": [
      "tb/ces_bench_pkg.sv",
      "tb/ces_ref_model_pkg.sv",
      "tb/ces_host_driver.sv",
      "tb/ces_engine_model.sv",
      "tb/ces_mmu_model.sv",
      "tb/ces_sem_receiver.sv",
      "tb/ces_flt_receiver.sv",
      "tb/kladno_ces_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=latency",
      "+test=workload +seed=1",
      "+test=aligned",
      "+test=pages,translation",
      "+test=faults",
      "+test=completion",
      "+test=backpressure",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ces_ref_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "deep/flow/config.mk",
    "sdc": [
      "constraints/kladno_ces_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
