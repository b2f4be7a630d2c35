{
  "top": "lompoc_kc",
  "files": [
    "rtl/kc_pkg.sv",
    "rtl/kc_sync.sv",
    "rtl/kc_reset_sync.sv",
    "rtl/kc_clock_gate.sv",
    "rtl/kc_async_fifo.sv",
    "rtl/kc_axi_reader.sv",
    "rtl/kc_bank_array.sv",
    "rtl/kc_clause_queue.sv",
    "rtl/kc_descriptor_table.sv",
    "rtl/kc_front_end.sv",
    "rtl/kc_lock_table.sv",
    "rtl/kc_operand_out.sv",
    "rtl/kc_port_mux.sv",
    "rtl/kc_refill.sv",
    "rtl/kc_refill_core.sv",
    "rtl/kc_reset_handshake.sv",
    "rtl/kc_search_port.sv",
    "rtl/kc_sram_128x64.sv",
    "rtl/kc_swizzle.sv",
    "rtl/kc_victim_select.sv",
    "rtl/lompoc_kc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lompoc_kc_tb",
    "files": [
      "tb/fakeregfile_128x64.sv",
      "tb/kc_reference.sv",
      "tb/kc_l2_model.sv",
      "tb/lompoc_kc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=table",
      "+test=stale",
      "+test=random +seed=1",
      "+test=random +seed=2 +l2=slow",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=fabric_reset +seed=78",
      "+test=resets",
      "+test=protocol",
      "+test=fairness"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/kc_reference.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lompoc_kc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_reads_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
