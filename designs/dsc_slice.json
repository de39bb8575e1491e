{
  "top": "dsc_slice",
  "files": [
    "rtl/slice/dsc_tables_pkg.sv",
    "rtl/common/dsc_clock_gate.sv",
    "rtl/common/dsc_sync.sv",
    "rtl/slice/dsc_bank.sv",
    "rtl/slice/dsc_ring.sv",
    "rtl/slice/dsc_chip_writer.sv",
    "rtl/slice/dsc_correlator.sv",
    "rtl/slice/dsc_coef_gen.sv",
    "rtl/slice/dsc_interp.sv",
    "rtl/slice/dsc_combiner.sv",
    "rtl/slice/dsc_phase_loop.sv",
    "rtl/slice/dsc_sequencer.sv",
    "rtl/slice/dsc_regs.sv",
    "rtl/slice/dsc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dsc_slice_tb",
    "files": [
      "tb/dsc_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/slice"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=budget",
      "+test=credits",
      "+test=credits +credit=3",
      "+test=backpressure",
      "+test=recovery",
      "+test=partial",
      "+test=losses",
      "+test=enable",
      "+test=registers",
      "+test=framing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dsc_slice_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/dsc_slice.tcl",
    "sdc": [
      "flow/sdc/dsc_slice.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
