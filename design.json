{
  "top": "rseq_top",
  "files": [
    "rtl/rseq_pkg.sv",
    "rtl/common/rseq_clock_gate.sv",
    "rtl/common/rseq_clock_mux.sv",
    "rtl/common/rseq_ram_64x256.sv",
    "rtl/common/rseq_ram_64x28.sv",
    "rtl/common/rseq_regfile_64x64.sv",
    "rtl/common/rseq_reset_sync.sv",
    "rtl/common/rseq_sync2.sv",
    "rtl/plane/rseq_plane.sv",
    "rtl/plane/rseq_plane_buffer.sv",
    "rtl/plane/rseq_plane_cells.sv",
    "rtl/plane/rseq_plane_deskew.sv",
    "rtl/plane/rseq_plane_lane.sv",
    "rtl/top/rseq_arbiter.sv",
    "rtl/top/rseq_cell_buffer.sv",
    "rtl/top/rseq_config.sv",
    "rtl/top/rseq_core.sv",
    "rtl/top/rseq_drain.sv",
    "rtl/top/rseq_egress.sv",
    "rtl/top/rseq_frames.sv",
    "rtl/top/rseq_prefix_or.sv",
    "rtl/top/rseq_queue_engine.sv",
    "rtl/top/rseq_round_robin.sv",
    "rtl/top/rseq_seed_engine.sv",
    "rtl/top/rseq_status.sv",
    "rtl/top/rseq_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.054,
      "target_ns": 1.054
    },
    {
      "port": "rx_lclk0",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "rx_lclk1",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "rx_lclk2",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "rx_lclk3",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "rx_lclk4",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "rx_lclk5",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "rx_lclk6",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "rx_lclk7",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "rx_lclk8",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "rx_lclk9",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "rx_lclk10",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "rx_lclk11",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "rx_lclk12",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "rx_lclk13",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "rx_lclk14",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "rx_lclk15",
      "period_ns": 1.2422,
      "target_ns": 1.2422
    },
    {
      "port": "scan_clk",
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
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n7",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n8",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n9",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n10",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n11",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n12",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n13",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n14",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n15",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rseq_tb",
    "files": [
      "model/rseq_ref_pkg.sv",
      "tb/rseq_tb_pkg.sv",
      "tb/rseq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_source +seed=2",
      "+test=core_reset +seed=3",
      "+test=lane_reset +seed=4",
      "+test=resets +seed=5",
      "+test=lock_loss +seed=6",
      "+test=errors +seed=7",
      "+test=config +seed=8",
      "+test=frame_ends +seed=9",
      "+test=backpressure +seed=10",
      "+test=stale_marker +seed=11",
      "+test=one_plane +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rseq_ref_pkg.sv",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "tb/macros/fakeram7_64x256.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "tb/macros/fakeregfile_64x64.sv"
    },
    {
      "name": "fakeram7_64x28",
      "model": "tb/macros/fakeram7_64x28.sv"
    },
    {
      "name": "rseq_plane",
      "model": null
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rseq_top/level.mk",
    "sdc": [
      "sdc/rseq_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_egress_cells_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
