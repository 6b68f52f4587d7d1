{
  "top": "pts",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_delay.sv",
    "rtl/clock_gate.sv",
    "rtl/async_fifo.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_128x64.sv",
    "rtl/pcie_ingress.sv",
    "rtl/rx_events.sv",
    "rtl/display_in.sv",
    "rtl/deferred_ack.sv",
    "rtl/bank_column.sv",
    "rtl/queue_buffer.sv",
    "rtl/queue_manager.sv",
    "rtl/replay.sv",
    "rtl/ack_unit.sv",
    "rtl/scheduler.sv",
    "rtl/framer.sv",
    "rtl/tx_stage.sv",
    "rtl/config_regs.sv",
    "rtl/pts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0666667,
      "target_ns": 1.0666667
    },
    {
      "port": "clk_tx",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "clk_pcie",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "clk_rx",
      "period_ns": 2.1333333,
      "target_ns": 2.1333333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_pcie_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pts_tb",
    "files": [
      "tb/pts_ref.sv",
      "tb/pts_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=replay",
      "+test=inflight",
      "+test=owed",
      "+test=config",
      "+test=calendar",
      "+test=banks",
      "+test=reset_each",
      "+test=reset_fifo",
      "+test=reset_min",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/pts_ref.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/pts_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
