{
  "top": "surabaya_cmp",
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
    "rtl/cmp_lane.sv",
    "rtl/cmp_sync.sv",
    "rtl/cmp_clock_gate.sv",
    "rtl/cmp_clock_mux.sv",
    "rtl/cmp_pll.sv",
    "rtl/cmp_clock_control.sv",
    "rtl/cmp_reset_control.sv",
    "rtl/cmp_ingress.sv",
    "rtl/cmp_field_extract.sv",
    "rtl/cmp_parser.sv",
    "rtl/cmp_steering.sv",
    "rtl/cmp_token_transport.sv",
    "rtl/cmp_word_transport.sv",
    "rtl/cmp_merger.sv",
    "rtl/cmp_egress.sv",
    "rtl/surabaya_cmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "surabaya_cmp_tb",
    "files": [
      "sim/cmp_pll_ctrl_pkg.sv",
      "tb/cmp_sram_watch.sv",
      "tb/surabaya_cmp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_record",
      "+test=config_order",
      "+test=backpressure +seed=1",
      "+test=bad_opcode",
      "+test=latency",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=switch_resets",
      "+test=pll_stop",
      "+test=columns"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "cmp_lane",
    "cmp_pll",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/surabaya_cmp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fields_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}