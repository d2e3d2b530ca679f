{
  "top": "pbc_top",
  "files": [
    "rtl/pbc_pkg.sv",
    "rtl/axi_writer.sv",
    "rtl/block_drain.sv",
    "rtl/cfg_sync.sv",
    "rtl/dedupe.sv",
    "rtl/desc_out.sv",
    "rtl/index_store.sv",
    "rtl/oct_encode.sv",
    "rtl/packer.sv",
    "rtl/pbc_clock_gate.sv",
    "rtl/pbc_index_rf.sv",
    "rtl/pbc_reset_sync.sv",
    "rtl/pbc_sram_clock_gate.sv",
    "rtl/pbc_stage_ram.sv",
    "rtl/pbc_sync_bit.sv",
    "rtl/pbc_tag_ram.sv",
    "rtl/pbc_top.sv",
    "rtl/quant_lane.sv",
    "rtl/range_tracker.sv",
    "rtl/ring_node.sv",
    "rtl/stage_buffer.sv",
    "rtl/step_unit.sv",
    "rtl/vtx_ingest.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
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
    "port": "rst_n",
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
    "top": "pbc_tb",
    "files": [
      "tb/pbc_tb_handshake.sv",
      "tb/pbc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mesh",
      "+test=backpressure",
      "+test=limits",
      "+test=special",
      "+test=overflow",
      "+test=ring",
      "+test=resets",
      "+test=sweep_config",
      "+test=sweep_status",
      "+test=address"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pbc_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_32x46",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pbc_top/config.mk",
    "sdc": [
      "flow/pbc_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_vertex",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
