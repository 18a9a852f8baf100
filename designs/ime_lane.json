{
  "top": "ime_lane",
  "files": [
    "rtl/ime_pkg.sv",
    "rtl/lib/ime_clock_gate.sv",
    "rtl/lib/ime_sram_256x128.sv",
    "rtl/lane/ime_lane_sbox.sv",
    "rtl/lane/ime_lane_mixcolumn.sv",
    "rtl/lane/ime_lane_key_expand.sv",
    "rtl/lane/ime_lane_keys.sv",
    "rtl/lane/ime_lane_aes.sv",
    "rtl/lane/ime_lane_hash.sv",
    "rtl/lane/ime_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ime_tb",
    "files": [
      "rtl/lib/ime_sram_256x34.sv",
      "rtl/lib/ime_sram_256x256.sv",
      "rtl/lib/ime_sram_64x256.sv",
      "rtl/lib/ime_sram_128x64.sv",
      "rtl/top/ime_transactions.sv",
      "rtl/top/ime_ingress.sv",
      "rtl/top/ime_region.sv",
      "rtl/top/ime_seed_cache.sv",
      "rtl/top/ime_dispatch.sv",
      "rtl/top/ime_pad_buffer.sv",
      "rtl/top/ime_line_buffer.sv",
      "rtl/top/ime_datapath.sv",
      "rtl/top/ime_walker.sv",
      "rtl/top/ime_node_cache.sv",
      "rtl/top/ime_config.sv",
      "rtl/top/ime_egress.sv",
      "rtl/top/ime.sv",
      "tb/ime_ref_pkg.sv",
      "tb/ime_link_if.sv",
      "tb/ime_bench_pkg.sv",
      "tb/ime_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bypass",
      "+test=walk",
      "+test=config",
      "+test=epoch",
      "+test=integrity",
      "+test=errors",
      "+test=domains",
      "+test=reuse",
      "+test=reset +seed=1",
      "+test=reset +seed=2 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/lane.mk",
    "sdc": [
      "constraints/ime_lane_func.sdc"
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
