{
  "top": "pfit",
  "files": [
    "rtl/pfit_pkg.sv",
    "rtl/pfit_sync.sv",
    "rtl/pfit_reset_sync.sv",
    "rtl/pfit_clock_gate.sv",
    "rtl/pfit_sram_512x32.sv",
    "rtl/pfit_sram_256x32.sv",
    "rtl/pfit_rec_store.sv",
    "rtl/pfit_tmpl_bank.sv",
    "rtl/pfit_res_store.sv",
    "rtl/pfit_mac.sv",
    "rtl/pfit_detect.sv",
    "rtl/pfit_solver.sv",
    "rtl/pfit_seq.sv",
    "rtl/pfit_ingest.sv",
    "rtl/pfit_event.sv",
    "rtl/pfit_ring.sv",
    "rtl/pfit_trace.sv",
    "rtl/pfit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfit_tb",
    "files": [
      "model/pfit_model.sv",
      "tb/pfit_tb_pkg.sv",
      "tb/pfit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=reload",
      "+test=ring,single_mixed",
      "+test=core_reset,single_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=onsets,single_one,single_hidden,single_time",
      "+test=extremes",
      "+test=malformed,single_void",
      "+test=passthrough",
      "+test=amplitude,empty_counts"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pfit_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pfit_func.sdc"
    ]
  },
  "goal": {
    "figure": "single_pulse_pass_times",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}