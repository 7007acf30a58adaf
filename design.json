{
  "top": "julgoldite_ilc",
  "files": [
    "rtl/ilc_pkg.sv",
    "rtl/ilc_async_fifo.sv",
    "rtl/ilc_channel.sv",
    "rtl/ilc_clock_gate.sv",
    "rtl/ilc_clock_mux.sv",
    "rtl/ilc_fabric_port.sv",
    "rtl/ilc_issue.sv",
    "rtl/ilc_merge_copy.sv",
    "rtl/ilc_merge_lane.sv",
    "rtl/ilc_merge_port.sv",
    "rtl/ilc_merge_xbar.sv",
    "rtl/ilc_migration.sv",
    "rtl/ilc_occ.sv",
    "rtl/ilc_read_tracker.sv",
    "rtl/ilc_region_unit.sv",
    "rtl/ilc_reorder_bank.sv",
    "rtl/ilc_request_map.sv",
    "rtl/ilc_request_queue.sv",
    "rtl/ilc_request_xbar.sv",
    "rtl/ilc_reset_sync.sv",
    "rtl/ilc_ring_station.sv",
    "rtl/ilc_skid_buffer.sv",
    "rtl/ilc_sram_128x64.sv",
    "rtl/ilc_sync.sv",
    "rtl/ilc_write_mover.sv",
    "rtl/ilc_write_tracker.sv",
    "rtl/julgoldite_ilc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fclk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "mclk",
      "period_ns": 0.9381,
      "target_ns": 0.9381
    },
    {
      "port": "rclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_fabric_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_memory_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "julgoldite_ilc_tb",
    "files": [
      "tb/ilc_tb_channel_model.sv",
      "tb/ilc_tb_fabric_master.sv",
      "tb/ilc_tb_ring_master.sv",
      "tb/ilc_tb_scoreboard.sv",
      "tb/julgoldite_ilc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/map_vectors.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1",
      "+test=errors",
      "+test=collide,forward_read,forward_own_read,forward_block_read",
      "+test=migrate,migrate_traffic",
      "+test=migrate_fault,migrate_pressure,migrate_restart,migrate_resume_held",
      "+test=reset_fabric,restore_fabric_twice,open_fabric_twice",
      "+test=reset_memory",
      "+test=reset_ring,restore_ring_twice",
      "+test=reset_min,restore_ring_late",
      "+test=workload",
      "+test=latency",
      "+test=ring,capture"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
