{
  "top": "dmt_port",
  "files": [
    "rtl/dmt_clock_mux.v",
    "rtl/dmt_reset_sync.v",
    "rtl/dmt_lane_rx.v",
    "rtl/dmt_clock_gate.v",
    "rtl/dmt_sync.v",
    "rtl/dmt_elastic_buffer.v",
    "rtl/dmt_lane_watchdog.v",
    "rtl/dmt_marker_lock.v",
    "rtl/dmt_align.v",
    "rtl/dmt_descrambler.v",
    "rtl/dmt_framer.v",
    "rtl/dmt_record_fifo.v",
    "rtl/dmt_counter.v",
    "rtl/dmt_port_regs.v",
    "rtl/dmt_port.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "tb"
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
      "+test=lane_margins"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "files": [
      "rtl/dmt_record_places.v",
      "rtl/dmt_hash.v",
      "rtl/dmt_sram_bank.v",
      "rtl/dmt_write_queue.v",
      "rtl/dmt_stash.v",
      "rtl/dmt_aging.v",
      "rtl/dmt_table_row_check.v",
      "rtl/dmt_table_decide.v",
      "rtl/dmt_result_fifo.v",
      "rtl/dmt_table.v",
      "rtl/dmt_reg_port.v",
      "rtl/dmt_top_regs.v",
      "rtl/dmt_top.v",
      "tb/dmt_tb.sv"
    ],
    "instance": "dut.u_port0"
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    {
      "name": "fakeram7_256x256",
      "model": "tb/models/fakeram7_256x256.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmt_port_revb/config.mk",
    "sdc": [
      "constraints/dmt_port.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
