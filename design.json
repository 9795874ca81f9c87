{
  "top": "pilotfish_bdec",
  "files": [
    "rtl/bdec_clock_gate.v",
    "rtl/bdec_sync2.v",
    "rtl/bdec_reset_sync.v",
    "rtl/bdec_sram_64x256.v",
    "rtl/bdec_sram_256x128.v",
    "rtl/bdec_sram_2048x39.v",
    "rtl/bdec_sram_256x64.v",
    "rtl/bdec_regfile_128x64.v",
    "rtl/bdec_secded_encode.v",
    "rtl/bdec_secded_decode.v",
    "rtl/bdec_key_search.v",
    "rtl/bdec_classifier.v",
    "rtl/bdec_ingress.v",
    "rtl/bdec_ring_node.v",
    "rtl/bdec_table_port.v",
    "rtl/bdec_lookup.v",
    "rtl/bdec_doorbell_link.v",
    "rtl/bdec_trap_queue.v",
    "rtl/bdec_completion_queue.v",
    "rtl/bdec_response_port.v",
    "rtl/bdec_shadow_bank.v",
    "rtl/bdec_shadow_pool.v",
    "rtl/bdec_tracker.v",
    "rtl/bdec_wait_queue.v",
    "rtl/bdec_dispatch.v",
    "rtl/pilotfish_bdec.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bdec_tb",
    "files": [
      "tb/models/fakeram7_64x256.v",
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_2048x39.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_128x64.v",
      "tb/bdec_bench_if.sv",
      "tb/bdec_model.sv",
      "tb/bdec_stimulus.sv",
      "tb/bdec_ring_master.sv",
      "tb/bdec_runs.sv",
      "tb/bdec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ordering",
      "+test=held",
      "+test=backpressure",
      "+test=ecc",
      "+test=table_writes",
      "+test=core_reset_ring",
      "+test=ring_reset",
      "+test=shadow",
      "+test=responses",
      "+test=unsupported",
      "+test=range_tree"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/bdec_model.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram7_2048x39", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
