{
  "top": "uwt_top",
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
    "rtl/uwt_port.sv",
    "rtl/uwt_dir_ram.sv",
    "rtl/uwt_dir_bank.sv",
    "rtl/uwt_bank_arbiter.sv",
    "rtl/uwt_spine_buffer.sv",
    "rtl/uwt_port_relay.sv",
    "rtl/uwt_fabric_channel.sv",
    "rtl/uwt_fabric_stage.sv",
    "rtl/uwt_config_decoder.sv",
    "rtl/uwt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lnk_clk_0",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lnk_clk_1",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lnk_clk_2",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lnk_clk_3",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lnk_clk_4",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lnk_clk_5",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lnk_clk_6",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lnk_clk_7",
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
      "port": "lnk_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "lnk_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uwt_tb",
    "files": [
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/uwt_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "uwt_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/uwt_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_write_rate_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
