{
  "top": "dmt_port",
  "files": [
    "build/g1100/rtl/dmt_clock_mux.v",
    "build/g1100/rtl/dmt_reset_sync.v",
    "build/g1100/rtl/dmt_lane_rx.v",
    "build/g1100/rtl/dmt_clock_gate.v",
    "build/g1100/rtl/dmt_sync.v",
    "build/g1100/rtl/dmt_elastic_buffer.v",
    "build/g1100/rtl/dmt_lane_watchdog.v",
    "build/g1100/rtl/dmt_marker_lock.v",
    "build/g1100/rtl/dmt_align.v",
    "build/g1100/rtl/dmt_descrambler.v",
    "build/g1100/rtl/dmt_framer.v",
    "build/g1100/rtl/dmt_record_fifo.v",
    "build/g1100/rtl/dmt_counter.v",
    "build/g1100/rtl/dmt_port_regs.v",
    "build/g1100/rtl/dmt_port.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 0.909
    },
    {
      "port": "rx_clk_0",
      "period_ns": 3.102,
      "target_ns": 3.102
    },
    {
      "port": "rx_clk_1",
      "period_ns": 3.102,
      "target_ns": 3.102
    },
    {
      "port": "rx_clk_2",
      "period_ns": 3.102,
      "target_ns": 3.102
    },
    {
      "port": "rx_clk_3",
      "period_ns": 3.102,
      "target_ns": 3.102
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
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb",
    "inc": [
      "build/g1100/tb"
    ],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=latency",
      "+test=hazards",
      "+test=aging",
      "+test=backpressure",
      "+test=resets",
      "+test=lanes",
      "+test=registers",
      "+test=repeat",
      "+test=lane_margins",
      "+test=lock_rules"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "files": [
      "build/g1100/rtl/dmt_record_places.v",
      "build/g1100/rtl/dmt_hash.v",
      "build/g1100/rtl/dmt_sram_bank.v",
      "build/g1100/rtl/dmt_write_queue.v",
      "build/g1100/rtl/dmt_stash.v",
      "build/g1100/rtl/dmt_aging.v",
      "build/g1100/rtl/dmt_table_row_check.v",
      "build/g1100/rtl/dmt_table_decide.v",
      "build/g1100/rtl/dmt_result_fifo.v",
      "build/g1100/rtl/dmt_table.v",
      "build/g1100/rtl/dmt_reg_port.v",
      "build/g1100/rtl/dmt_top_regs.v",
      "build/g1100/rtl/dmt_top.v",
      "build/g1100/tb/dmt_tb.sv"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    {
      "name": "fakeram7_256x256",
      "model": "build/g1100/tb/models/fakeram7_256x256.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmt_port_1100/config.mk",
    "sdc": [
      "constraints/dmt_port_1100.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
