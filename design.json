{
  "top": "t2_demap",
  "files": [
    "rtl/t2_demap_pkg.sv",
    "rtl/demap_tables_pkg.sv",
    "rtl/demap_slot_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_handshake.sv",
    "rtl/clock_gate.sv",
    "rtl/async_fifo.sv",
    "rtl/cmd_ctrl.sv",
    "rtl/axi_reader.sv",
    "rtl/requant.sv",
    "rtl/cell_perm.sv",
    "rtl/scatter.sv",
    "rtl/bank_merge.sv",
    "rtl/sram_2048x39.sv",
    "rtl/drain.sv",
    "rtl/pair.sv",
    "rtl/distance_unit.sv",
    "rtl/demap_min_group.sv",
    "rtl/demap_llr.sv",
    "rtl/demap.sv",
    "rtl/llr_pack.sv",
    "rtl/sram_256x64.sv",
    "rtl/llr_fifo.sv",
    "rtl/t2_demap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "aclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "t2_demap_tb",
    "files": [
      "tb/axi_slave_model.sv",
      "tb/t2_demap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=constellations",
      "+test=long_blocks",
      "+test=backpressure",
      "+test=shared_beats",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=fabric_pulse",
      "+test=gather"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/t2_demap_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/t2_demap.sdc"
    ]
  },
  "goal": {
    "figure": "qam256_cells_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}