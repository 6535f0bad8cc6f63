{
  "top": "mxu_tile",
  "files": [
    "rtl/mxu_pkg.sv",
    "rtl/mxu_residue_pkg.sv",
    "rtl/mxu_clock_gate.sv",
    "rtl/mxu_tile.sv",
    "rtl/mxu_tile_check.sv",
    "rtl/mxu_tile_compressor.sv",
    "rtl/mxu_tile_drain.sv",
    "rtl/mxu_tile_mac.sv",
    "rtl/mxu_tile_multiplier.sv",
    "rtl/mxu_tile_residue_multiplier.sv",
    "rtl/mxu_tile_shadow.sv",
    "rtl/mxu_tile_step.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "top": "mxu_top_tb",
    "files": [
      "rtl/mxu_buffer_manager.sv",
      "rtl/mxu_check_unit.sv",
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
      "rtl/mxu_top.sv",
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
    ],
    "instance": "dut.u_tile_r0_c0"
  },
  "spec": "doc/tile.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/mxu_tile_func.sdc"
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
