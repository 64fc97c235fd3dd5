{
  "top": "mfc",
  "files": [
    "rtl/mfc_pkg.sv",
    "rtl/mfc.sv",
    "rtl/mfc_atomic_unit.sv",
    "rtl/mfc_axi_slave.sv",
    "rtl/mfc_clock_divider.sv",
    "rtl/mfc_clock_gate.sv",
    "rtl/mfc_clock_mux.sv",
    "rtl/mfc_command_check.sv",
    "rtl/mfc_command_queue.sv",
    "rtl/mfc_command_unit.sv",
    "rtl/mfc_fabric_interface.sv",
    "rtl/mfc_first_one.sv",
    "rtl/mfc_list_unit.sv",
    "rtl/mfc_local_store_interface.sv",
    "rtl/mfc_outbound_queue.sv",
    "rtl/mfc_proxy_queue.sv",
    "rtl/mfc_put_buffer.sv",
    "rtl/mfc_queue_control.sv",
    "rtl/mfc_read_buffer.sv",
    "rtl/mfc_reset_sync.sv",
    "rtl/mfc_snoop_unit.sv",
    "rtl/mfc_splitter.sv",
    "rtl/mfc_sram.sv",
    "rtl/mfc_tracker_file.sv",
    "rtl/mfc_tracker_payload.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mfc_tb",
    "files": [
      "model/mfc_model_pkg.sv",
      "tb/mfc_tb_pkg.sv",
      "tb/mfc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=min_round_trip",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=lists",
      "+test=lock_line",
      "+test=hazards",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=axi_proxy",
      "+test=fabric_errors",
      "+test=sweep"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/mfc_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/mfc_func.sdc"
    ]
  },
  "goal": {
    "figure": "get_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
