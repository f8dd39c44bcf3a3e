{
  "top": "smolyan_mps",
  "files": [
    "rtl/chan_queue.v",
    "rtl/clock_gate.v",
    "rtl/cmd_ingress.v",
    "rtl/config_regs.v",
    "rtl/cpl_egress.v",
    "rtl/cpl_unit.v",
    "rtl/die_decoder.v",
    "rtl/dispatcher.v",
    "rtl/done_fifo.v",
    "rtl/parent_counter.v",
    "rtl/regfile_128x64.v",
    "rtl/reset_sync.v",
    "rtl/slot_store.v",
    "rtl/smolyan_mps.v",
    "rtl/sram_256x64.v",
    "rtl/sync_2ff.v",
    "rtl/window_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "chan_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "chan_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "smolyan_mps_tb",
    "files": [
      "tb/mps_model.sv",
      "tb/mps_bench_pkg.sv",
      "tb/smolyan_mps_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=batching",
      "+test=config",
      "+test=credit",
      "+test=core_reset",
      "+test=chan_reset",
      "+test=first_access",
      "+test=ids_slots",
      "+test=error_query+beyond_size",
      "+test=zero_count",
      "+test=chain_enable"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mps_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
