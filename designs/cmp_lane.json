{
  "top": "cmp_lane",
  "files": [
    "rtl/cmp_lane_pkg.sv",
    "rtl/cmp_fifo.sv",
    "rtl/cmp_token_queue.sv",
    "rtl/cmp_dict_ram.sv",
    "rtl/cmp_lookup.sv",
    "rtl/cmp_binarizer.sv",
    "rtl/cmp_ctx_ram.sv",
    "rtl/cmp_coder.sv",
    "rtl/cmp_packer.sv",
    "rtl/cmp_output_queue.sv",
    "rtl/cmp_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cmp_lane_tb",
    "files": [
      "tb/cmp_sram_watch.sv",
      "tb/cmp_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=hits",
      "+test=misses",
      "+test=mixed",
      "+test=ctx_behind_hit",
      "+test=flush",
      "+test=credits",
      "+test=runs",
      "+test=stalls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cmp_lane_func.sdc"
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