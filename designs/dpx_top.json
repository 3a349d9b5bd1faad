{
  "top": "dpx_top",
  "files": [
    "rtl/dpx_pkg.sv",
    "rtl/common/dpx_clock_gate.sv",
    "rtl/common/dpx_sram_256x128.sv",
    "rtl/common/dpx_sram_256x32.sv",
    "rtl/common/dpx_sram_64x256.sv",
    "rtl/common/dpx_sync.sv",
    "rtl/slice/dpx_cell_writer.sv",
    "rtl/slice/dpx_container_xbar.sv",
    "rtl/slice/dpx_deparser.sv",
    "rtl/slice/dpx_egress_stage.sv",
    "rtl/slice/dpx_header_store.sv",
    "rtl/slice/dpx_ingress_stage.sv",
    "rtl/slice/dpx_merge_rotator.sv",
    "rtl/slice/dpx_payload_store.sv",
    "rtl/slice/dpx_pointer_queue.sv",
    "rtl/slice/dpx_read_tracker.sv",
    "rtl/slice/dpx_slice.sv",
    "rtl/slice/dpx_slot_pool.sv",
    "rtl/slice/dpx_splitter.sv",
    "rtl/slice/dpx_strip_rotator.sv",
    "rtl/slice/dpx_template_table.sv",
    "rtl/top/dpx_axi_slave.sv",
    "rtl/top/dpx_buffer_manager.sv",
    "rtl/top/dpx_config.sv",
    "rtl/top/dpx_return_xbar.sv",
    "rtl/top/dpx_router.sv",
    "rtl/top/dpx_tm_link.sv",
    "rtl/top/dpx_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "axi_clk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dpx_tb",
    "files": [
      "tb/dpx_bench_pkg.sv",
      "tb/dpx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/egress_vectors.memh"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=long",
      "+test=onecell",
      "+test=templates",
      "+test=resets",
      "+test=discard",
      "+test=malformed",
      "+test=registers",
      "+test=vectors",
      "+test=stale",
      "+test=chunks"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpx_model.py",
  "macros": [
    "dpx_slice",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dpx_top/config.mk",
    "sdc": [
      "constraints/dpx_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
