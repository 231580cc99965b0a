{
  "top": "dvmp",
  "files": [
    "rtl/dvmp_ahb_bridge.sv",
    "rtl/dvmp_clock_gate.sv",
    "rtl/dvmp_collector.sv",
    "rtl/dvmp_entry_pick.sv",
    "rtl/dvmp_event_cross.sv",
    "rtl/dvmp_fanout.sv",
    "rtl/dvmp_fifo_ram.sv",
    "rtl/dvmp_ingress.sv",
    "rtl/dvmp_limiter.sv",
    "rtl/dvmp_link_cross.sv",
    "rtl/dvmp_link_port.sv",
    "rtl/dvmp_link_rx.sv",
    "rtl/dvmp_link_tx.sv",
    "rtl/dvmp_mask_ram.sv",
    "rtl/dvmp_mesh.sv",
    "rtl/dvmp_occ.sv",
    "rtl/dvmp_payload_ram.sv",
    "rtl/dvmp_queues.sv",
    "rtl/dvmp_regs.sv",
    "rtl/dvmp_replay_ram.sv",
    "rtl/dvmp_reset_ctrl.sv",
    "rtl/dvmp_reset_partner.sv",
    "rtl/dvmp_reset_sync.sv",
    "rtl/dvmp_response.sv",
    "rtl/dvmp_scheduler.sv",
    "rtl/dvmp_sync.sv",
    "rtl/dvmp_sync_lane.sv",
    "rtl/dvmp_tracker.sv",
    "rtl/dvmp_tx_fifo.sv",
    "rtl/dvmp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mesh_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "link_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fab_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mesh_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dvmp_tb",
    "files": [
      "model/dvmp_model.sv",
      "tb/dvmp_link_partner.sv",
      "tb/dvmp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=retry",
      "+test=reset_mesh",
      "+test=reset_link",
      "+test=reset_fab",
      "+test=late_acks",
      "+test=flush",
      "+test=empty_sets",
      "+test=throttle",
      "+test=sync",
      "+test=ahb"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dvmp_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/platform.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "The Central Trigger Control System of the CMS Experiment at CERN, section 3.3"
    ]
  },
  "defines": {
    "NUM_TARGETS": "16"
  }
}
