{
  "top": "fxu_top",
  "files": [
    "rtl/fxu_pkg.sv",
    "rtl/fxu_clock_gate.sv",
    "rtl/fxu_sram_256x64.sv",
    "rtl/fxu_lane_decode.sv",
    "rtl/fxu_bank_queue.sv",
    "rtl/fxu_bank_read.sv",
    "rtl/fxu_return.sv",
    "rtl/fxu_merge.sv",
    "rtl/fxu_level.sv",
    "rtl/fxu_slice.sv",
    "rtl/fxu_sync.sv",
    "rtl/fxu_skid_buffer.sv",
    "rtl/fxu_reset_pipe.sv",
    "rtl/fxu_fwd.sv",
    "rtl/fxu_probe_skid.sv",
    "rtl/fxu_xbar.sv",
    "rtl/fxu_bundle_fifo.sv",
    "rtl/fxu_return_fifo.sv",
    "rtl/fxu_hit_merge.sv",
    "rtl/fxu_first_hit.sv",
    "rtl/fxu_slot_table.sv",
    "rtl/fxu_result_pack.sv",
    "rtl/fxu_pair_queue.sv",
    "rtl/fxu_psearch.sv",
    "rtl/fxu_modectl.sv",
    "rtl/fxu_apb.sv",
    "rtl/fxu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_reset_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fxu_tb",
    "files": [
      "tb/fxu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sparse",
      "+test=levels",
      "+test=slots",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=protocol"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fxu_model.py",
  "macros": [
    "fakeram_256x64",
    "fxu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fxu_top.func.sdc",
      "constraints/fxu_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
