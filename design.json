{
  "top": "camas_mud",
  "files": [
    "rtl/camas_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/rx_front.sv",
    "rtl/ingest.sv",
    "rtl/sample_store.sv",
    "rtl/coef_store.sv",
    "rtl/cfg_regs.sv",
    "rtl/mac_array.sv",
    "rtl/reciprocal.sv",
    "rtl/ldl_solver.sv",
    "rtl/estimator.sv",
    "rtl/acs_unit.sv",
    "rtl/soft_values.sv",
    "rtl/traceback.sv",
    "rtl/survivor_store.sv",
    "rtl/trellis.sv",
    "rtl/decision_store.sv",
    "rtl/cancel.sv",
    "rtl/residual_store.sv",
    "rtl/formatter.sv",
    "rtl/sequencer.sv",
    "rtl/camas_mud.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 24.0,
      "target_ns": 24.0
    },
    {
      "port": "clk_rx",
      "period_ns": 19.23,
      "target_ns": 19.23
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
    },
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "camas_mud_tb",
    "files": [
      "tb/camas_mud_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=drops",
      "+test=tables",
      "+test=reset_alone",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=cases +cases=levels,payload,lastbit,offsets,fallback",
      "+test=settings",
      "+test=rx_timing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/camas_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
