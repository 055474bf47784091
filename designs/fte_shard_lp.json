{
  "top": "fte_shard",
  "files": [
    "build/lp/src/rtl/fte_clock_gate.sv",
    "build/lp/src/rtl/fte_sync.sv",
    "build/lp/src/rtl/fte_reset_sync.sv",
    "build/lp/src/rtl/fte_shard.sv",
    "build/lp/src/rtl/fte_shard_accept.sv",
    "build/lp/src/rtl/fte_shard_clear.sv",
    "build/lp/src/rtl/fte_shard_compare.sv",
    "build/lp/src/rtl/fte_shard_counters.sv",
    "build/lp/src/rtl/fte_shard_decide.sv",
    "build/lp/src/rtl/fte_shard_index.sv",
    "build/lp/src/rtl/fte_shard_mover.sv",
    "build/lp/src/rtl/fte_shard_mover_buffer.sv",
    "build/lp/src/rtl/fte_shard_return.sv",
    "build/lp/src/rtl/fte_shard_stash.sv",
    "build/lp/src/rtl/fte_sram_slot.sv",
    "build/lp/src/rtl/fte_sram_meta.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fte_tb",
    "files": [
      "build/lp/src/rtl/fte_ahb_slave.sv",
      "build/lp/src/rtl/fte_cfg_receiver.sv",
      "build/lp/src/rtl/fte_cfg_sender.sv",
      "build/lp/src/rtl/fte_core_control.sv",
      "build/lp/src/rtl/fte_counter_reader.sv",
      "build/lp/src/rtl/fte_crc32c.sv",
      "build/lp/src/rtl/fte_crossbar.sv",
      "build/lp/src/rtl/fte_egress.sv",
      "build/lp/src/rtl/fte_ingress.sv",
      "build/lp/src/rtl/fte_req_queue.sv",
      "build/lp/src/rtl/fte_req_send.sv",
      "build/lp/src/rtl/fte_rsp_merge.sv",
      "build/lp/src/rtl/fte_rsp_queue.sv",
      "build/lp/src/rtl/fte_spine_counters.sv",
      "build/lp/src/rtl/fte_top.sv",
      "build/lp/src/tb/fte_tb_pkg.sv",
      "build/lp/src/tb/fte_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/lp/src/tests/cases",
      "+test=latency +cases=build/lp/src/tests/cases",
      "+test=resets +cases=build/lp/src/tests/cases",
      "+test=collide +cases=build/lp/src/tests/cases",
      "+test=split +cases=build/lp/src/tests/cases",
      "+test=backpressure +cases=build/lp/src/tests/cases",
      "+test=ahb +cases=build/lp/src/tests/cases",
      "+test=full +cases=build/lp/src/tests/cases",
      "+test=config +cases=build/lp/src/tests/cases",
      "+test=counters +cases=build/lp/src/tests/cases",
      "+test=mover +cases=build/lp/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_shard0"
  },
  "spec": "doc/interface.rst",
  "model": "build/lp/src/model/fte_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco.mk",
    "sdc": [
      "constraints/fte_shard.func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
