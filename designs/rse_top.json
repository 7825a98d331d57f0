{
  "top": "rse_top",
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
    "rtl/rse_port.v",
    "rtl/rse_sram.v",
    "rtl/rse_pipe.v",
    "rtl/rse_reset_sync.v",
    "rtl/rse_buffer.v",
    "rtl/rse_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "p0_rx_clk_0",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p0_rx_clk_1",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p0_rx_clk_2",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p0_rx_clk_3",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p0_tx_clk",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p1_rx_clk_0",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p1_rx_clk_1",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p1_rx_clk_2",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p1_rx_clk_3",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p1_tx_clk",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p2_rx_clk_0",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p2_rx_clk_1",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p2_rx_clk_2",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p2_rx_clk_3",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p2_tx_clk",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p3_rx_clk_0",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p3_rx_clk_1",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p3_rx_clk_2",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p3_rx_clk_3",
      "period_ns": 1.505,
      "target_ns": 1.505
    },
    {
      "port": "p3_tx_clk",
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "p0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p0_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p1_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p2_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "p3_tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rse_top_tb",
    "files": [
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
    "timescale": "1ps/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rse_model.py",
  "macros": [
    "fakeram_256x128",
    "rse_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rse_top.func.sdc"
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
