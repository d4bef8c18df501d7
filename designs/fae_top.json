{
  "top": "fae_top",
  "files": [
    "rtl/common/fae_pkg.sv",
    "rtl/common/fae_sync.sv",
    "rtl/common/fae_clock_gate.sv",
    "rtl/common/fae_sram_256x128.sv",
    "rtl/bank/fae_bank.sv",
    "rtl/bank/fae_bank_adder.sv",
    "rtl/bank/fae_bank_cam.sv",
    "rtl/bank/fae_bank_drain.sv",
    "rtl/bank/fae_bank_export_queue.sv",
    "rtl/bank/fae_bank_input_queue.sv",
    "rtl/bank/fae_bank_interval.sv",
    "rtl/bank/fae_bank_lookup.sv",
    "rtl/bank/fae_bank_status.sv",
    "rtl/bank/fae_bank_table.sv",
    "rtl/bank/fae_bank_table_clear.sv",
    "rtl/bank/fae_bank_update.sv",
    "rtl/bank/fae_bank_write_buffer.sv",
    "rtl/top/fae_beat_buffer.sv",
    "rtl/top/fae_crossbar.sv",
    "rtl/top/fae_export_port.sv",
    "rtl/top/fae_hasher.sv",
    "rtl/top/fae_ingress.sv",
    "rtl/top/fae_key_builder.sv",
    "rtl/top/fae_merge_stage.sv",
    "rtl/top/fae_reset_control.sv",
    "rtl/top/fae_top.sv",
    "rtl/top/fae_ts_interface.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ts_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ts_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fae_tb",
    "files": [
      "tb/fae_tb_pkg.sv",
      "tb/fae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=repeat",
      "+test=reset_core",
      "+test=reset_ts",
      "+test=backpressure",
      "+test=intervals",
      "+test=spill",
      "+test=query,mark_wait_order",
      "+test=config",
      "+test=alloc",
      "+test=drops,read_starve",
      "+test=mixed"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fae_model.py",
  "macros": [
    "fakeram_256x128",
    "fae_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fae_top.tcl",
    "sdc": [
      "constraints/fae_top.func.sdc",
      "constraints/fae_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uniform_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
