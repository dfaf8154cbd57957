{
  "top": "coral_cc",
  "files": [
    "build/eco1/rtl/coral_address.v",
    "build/eco1/rtl/coral_cc.v",
    "build/eco1/rtl/coral_clock_gate.v",
    "build/eco1/rtl/coral_collector.v",
    "build/eco1/rtl/coral_config.v",
    "build/eco1/rtl/coral_crossbar.v",
    "build/eco1/rtl/coral_desc.v",
    "build/eco1/rtl/coral_mem_port.v",
    "build/eco1/rtl/coral_miss.v",
    "build/eco1/rtl/coral_replay_loop.v",
    "build/eco1/rtl/coral_request.v",
    "build/eco1/rtl/coral_reset_sync.v",
    "build/eco1/rtl/coral_sram_256x128.v",
    "build/eco1/rtl/coral_sram_64x256.v",
    "build/eco1/rtl/coral_tag.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "mem_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coral_cc_tb",
    "files": [
      "build/eco1/model/coral_cc_model.sv",
      "build/eco1/tb/coral_cc_memory_agent.sv",
      "build/eco1/tb/coral_cc_stimulus.sv",
      "build/eco1/tb/coral_cc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=replay +seed=2",
      "+test=align +seed=3",
      "+test=replace +seed=4",
      "+test=config +seed=5",
      "+test=errors +seed=6",
      "+test=collide +seed=7",
      "+test=core_reset +seed=8",
      "+test=mem_reset +seed=9",
      "+test=both_resets +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/model/coral_cc_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/coral_cc/config.mk",
    "sdc": [
      "constraints/coral_cc_func.sdc"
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
