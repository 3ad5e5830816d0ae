{
  "top": "lonavala_niu",
  "files": [
    "rtl/niu_pkg.sv",
    "rtl/niu_sync.sv",
    "rtl/niu_rst_sync.sv",
    "rtl/niu_clock_gate.sv",
    "rtl/niu_occ.sv",
    "rtl/niu_wake.sv",
    "rtl/niu_reset_bridge.sv",
    "rtl/niu_async_fifo.sv",
    "rtl/niu_axi_slave.sv",
    "rtl/niu_host_tracker.sv",
    "rtl/niu_host_core.sv",
    "rtl/niu_sram_512x96.sv",
    "rtl/niu_txn_tracker.sv",
    "rtl/niu_packetizer.sv",
    "rtl/niu_shadow_check.sv",
    "rtl/niu_replay.sv",
    "rtl/niu_rx_check.sv",
    "rtl/niu_ack_gen.sv",
    "rtl/niu_rx_buffer.sv",
    "rtl/niu_config.sv",
    "rtl/niu_fab_core.sv",
    "rtl/lonavala_niu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fab_clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "host_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "fab_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_lonavala_niu",
    "files": [
      "model/niu_ref_pkg.sv",
      "model/niu_ref_fabric.sv",
      "model/niu_ref_axi_master.sv",
      "tb/tb_lonavala_niu.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=bursts",
      "+test=link_errors",
      "+test=multi_source",
      "+test=host_reset",
      "+test=fab_reset",
      "+test=both_resets",
      "+test=config",
      "+test=wake",
      "+test=pause",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/niu_ref_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write16_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
