{
  "top": "uwt_port",
  "files": [
    "rtl/uwt_clock_gate.sv",
    "rtl/uwt_sync.sv",
    "rtl/uwt_reset_sync.sv",
    "rtl/uwt_skid_buffer.sv",
    "rtl/uwt_async_fifo.sv",
    "rtl/uwt_line_hash.sv",
    "rtl/uwt_plane_merge.sv",
    "rtl/uwt_answer_queue.sv",
    "rtl/uwt_snoop_slots.sv",
    "rtl/uwt_hold_queue.sv",
    "rtl/uwt_request_issue.sv",
    "rtl/uwt_fabric_response.sv",
    "rtl/uwt_port_counters.sv",
    "rtl/uwt_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk_clk",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uwt_tb",
    "files": [
      "rtl/uwt_dir_ram.sv",
      "rtl/uwt_dir_bank.sv",
      "rtl/uwt_bank_arbiter.sv",
      "rtl/uwt_spine_buffer.sv",
      "rtl/uwt_port_relay.sv",
      "rtl/uwt_fabric_channel.sv",
      "rtl/uwt_fabric_stage.sv",
      "rtl/uwt_config_decoder.sv",
      "rtl/uwt_top.sv",
      "tb/uwt_ref_model.sv",
      "tb/uwt_tb_link.sv",
      "tb/uwt_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 24,
    "plusargs": [
      "+test=workload",
      "+test=holds",
      "+test=skew",
      "+test=loss",
      "+test=bank",
      "+test=core_reset",
      "+test=link_reset",
      "+test=config",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=repeats"
    ],
    "instance": "dut.u_port_0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/uwt_ref_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/uwt_port.func.sdc"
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
