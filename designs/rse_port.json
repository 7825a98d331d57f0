{
  "top": "rse_port",
  "files": [
    "rtl/rse_sync.v",
    "rtl/rse_clock_gate.v",
    "rtl/rse_clock_mux.v",
    "rtl/rse_gray_fifo.v",
    "rtl/rse_crc32.v",
    "rtl/rse_rx_lane.v",
    "rtl/rse_deskew.v",
    "rtl/rse_rx_queue.v",
    "rtl/rse_lane.v",
    "rtl/rse_block_scale.v",
    "rtl/rse_reduce.v",
    "rtl/rse_issue.v",
    "rtl/rse_prefetch.v",
    "rtl/rse_drain_out.v",
    "rtl/rse_tx.v",
    "rtl/rse_cfg.v",
    "rtl/rse_port.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "rx_clk_0",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "rx_clk_1",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "rx_clk_2",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "rx_clk_3",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "tx_clk",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rse_top_tb",
    "files": [
      "rtl/rse_sram.v",
      "rtl/rse_pipe.v",
      "rtl/rse_reset_sync.v",
      "rtl/rse_buffer.v",
      "rtl/rse_top.v",
      "tb/rse_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hops",
      "+test=resets",
      "+test=skew",
      "+test=errors",
      "+test=backpressure",
      "+test=config",
      "+test=numerics",
      "+test=xcheck",
      "+test=ring",
      "+test=link",
      "+test=sequence"
    ],
    "timescale": "1ps/1ps",
    "instance": "dut.u_port0"
  },
  "spec": "doc/spec.rst",
  "model": "model/rse_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rse_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "OCP Microscaling Formats (MX) Specification v1.0"
    ]
  }
}
