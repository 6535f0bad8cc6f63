{
  "top": "mxu_top",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_residue_pkg.sv",
    "rtl/mxu_buffer_manager.sv",
    "rtl/mxu_check_unit.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_command_unit.sv",
    "rtl/mxu_drain_collector.sv",
    "rtl/mxu_drain_column.sv",
    "rtl/mxu_feeder.sv",
    "rtl/mxu_load_writer.sv",
    "rtl/mxu_reg_file.sv",
    "rtl/mxu_reset_sync.sv",
    "rtl/mxu_ring_crossing.sv",
    "rtl/mxu_ring_node.sv",
    "rtl/mxu_sequencer.sv",
    "rtl/mxu_sram_checksum.sv",
    "rtl/mxu_sram_log.sv",
    "rtl/mxu_sram_operand.sv",
    "rtl/mxu_status_fifo.sv",
    "rtl/mxu_status_select.sv",
    "rtl/mxu_sync.sv",
    "rtl/mxu_tile.sv",
    "rtl/mxu_tile_check.sv",
    "rtl/mxu_tile_compressor.sv",
    "rtl/mxu_tile_drain.sv",
    "rtl/mxu_tile_mac.sv",
    "rtl/mxu_tile_multiplier.sv",
    "rtl/mxu_tile_residue_multiplier.sv",
    "rtl/mxu_tile_shadow.sv",
    "rtl/mxu_tile_step.sv",
    "rtl/mxu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mxu_top_tb",
    "files": [
      "model/mxu_ref_pkg.sv",
      "tb/mxu_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=masks",
      "+test=idle",
      "+test=backpressure",
      "+test=resets",
      "+test=crossing",
      "+test=ring",
      "+test=inject",
      "+test=faults",
      "+test=review",
      "+test=protocol",
      "+test=backpressure +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mxu_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "mxu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mxu_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_result_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
