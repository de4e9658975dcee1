{
  "top": "pcc_top",
  "files": [
    "build/eco/source/rtl/pcc_top.v",
    "build/eco/source/rtl/pcc_bank_arbiter.v",
    "build/eco/source/rtl/pcc_bin_manager.v",
    "build/eco/source/rtl/pcc_clock_gate.v",
    "build/eco/source/rtl/pcc_command_decoder.v",
    "build/eco/source/rtl/pcc_config_decoder.v",
    "build/eco/source/rtl/pcc_config_registers.v",
    "build/eco/source/rtl/pcc_credit_return.v",
    "build/eco/source/rtl/pcc_crossbar_arbiter.v",
    "build/eco/source/rtl/pcc_fifo.v",
    "build/eco/source/rtl/pcc_find_first.v",
    "build/eco/source/rtl/pcc_halo_buffer.v",
    "build/eco/source/rtl/pcc_insertion_unit.v",
    "build/eco/source/rtl/pcc_migration_crossbar.v",
    "build/eco/source/rtl/pcc_migration_filter.v",
    "build/eco/source/rtl/pcc_migration_queue.v",
    "build/eco/source/rtl/pcc_network_interface.v",
    "build/eco/source/rtl/pcc_order_queue.v",
    "build/eco/source/rtl/pcc_output_skid.v",
    "build/eco/source/rtl/pcc_partition.v",
    "build/eco/source/rtl/pcc_sram_256x128.v",
    "build/eco/source/rtl/pcc_stream_buffer.v",
    "build/eco/source/rtl/pcc_stream_merge.v",
    "build/eco/source/rtl/pcc_stream_reader.v",
    "build/eco/source/rtl/pcc_word_select.v",
    "build/eco/source/rtl/pcc_write_queue.v",
    "build/eco/source/rtl/pcc_writeback_lane.v",
    "build/eco/source/rtl/pcc_writeback_router.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pcc_tb",
    "files": [
      "build/eco/source/tb/pcc_model.sv",
      "build/eco/source/tb/pcc_tb.sv"
    ],
    "inc": [],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=stall",
      "+test=refill",
      "+test=empty",
      "+test=halo",
      "+test=reset",
      "+test=registers",
      "+test=idle",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/source/tb/pcc_model.sv",
  "macros": [
    "fakeram_256x128",
    "pcc_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco.mk",
    "sdc": [
      "constraints/pcc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_records_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
