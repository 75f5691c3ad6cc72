{
  "top": "tgen_top",
  "files": [
    "rtl/tgen_clock_gate.sv",
    "rtl/tgen_ram_256x64.sv",
    "rtl/tgen_ram_64x256.sv",
    "rtl/tgen_prbs31.sv",
    "rtl/tgen_crc32_partial.sv",
    "rtl/tgen_engine_regs.sv",
    "rtl/tgen_engine_issue.sv",
    "rtl/tgen_engine_datapath.sv",
    "rtl/tgen_engine_replay.sv",
    "rtl/tgen_engine_output.sv",
    "rtl/tgen_engine_returns.sv",
    "rtl/tgen_engine_events.sv",
    "rtl/tgen_engine.sv",
    "rtl/tgen_secded_pkg.sv",
    "rtl/tgen_secded_encode.sv",
    "rtl/tgen_secded_decode.sv",
    "rtl/tgen_sync.sv",
    "rtl/tgen_counter.sv",
    "rtl/tgen_round_robin.sv",
    "rtl/tgen_event_queue.sv",
    "rtl/tgen_ram_2048x39.sv",
    "rtl/tgen_axi_slave.sv",
    "rtl/tgen_regfile.sv",
    "rtl/tgen_cfg_access.sv",
    "rtl/tgen_sequencer.sv",
    "rtl/tgen_statistics.sv",
    "rtl/tgen_event_log.sv",
    "rtl/tgen_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tgen_tb",
    "files": [
      "model/tgen_reference_pkg.sv",
      "tb/tgen_tb_axi.sv",
      "tb/tgen_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=registers,script,script_restart",
      "+test=workload",
      "+test=line_rate",
      "+test=stalls,counter_carry",
      "+test=replay",
      "+test=window",
      "+test=events,error_flood",
      "+test=core_reset,reset_ready",
      "+test=axi_reset,axi_order,axi_edges",
      "+test=protocol,tx_ready_wait,replay_tail,replay_seq_write,template_stall,abort_credits,window_unsent",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tgen_reference_pkg.sv",
  "macros": [
    "tgen_engine",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tgen_top.func.sdc",
      "constraints/tgen_top.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
