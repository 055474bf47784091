{
  "top": "fte_shard",
  "files": [
    "build/eco/src/rtl/fte_clock_gate.sv",
    "build/eco/src/rtl/fte_sync.sv",
    "build/eco/src/rtl/fte_reset_sync.sv",
    "build/eco/src/rtl/fte_shard.sv",
    "build/eco/src/rtl/fte_shard_accept.sv",
    "build/eco/src/rtl/fte_shard_clear.sv",
    "build/eco/src/rtl/fte_shard_compare.sv",
    "build/eco/src/rtl/fte_shard_counters.sv",
    "build/eco/src/rtl/fte_shard_decide.sv",
    "build/eco/src/rtl/fte_shard_index.sv",
    "build/eco/src/rtl/fte_shard_mover.sv",
    "build/eco/src/rtl/fte_shard_mover_buffer.sv",
    "build/eco/src/rtl/fte_shard_return.sv",
    "build/eco/src/rtl/fte_shard_stash.sv",
    "build/eco/src/rtl/fte_sram_slot.sv",
    "build/eco/src/rtl/fte_sram_meta.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/eco/src/rtl/fte_ahb_slave.sv",
      "build/eco/src/rtl/fte_cfg_receiver.sv",
      "build/eco/src/rtl/fte_cfg_sender.sv",
      "build/eco/src/rtl/fte_core_control.sv",
      "build/eco/src/rtl/fte_counter_reader.sv",
      "build/eco/src/rtl/fte_crc32c.sv",
      "build/eco/src/rtl/fte_crossbar.sv",
      "build/eco/src/rtl/fte_egress.sv",
      "build/eco/src/rtl/fte_ingress.sv",
      "build/eco/src/rtl/fte_req_queue.sv",
      "build/eco/src/rtl/fte_req_send.sv",
      "build/eco/src/rtl/fte_rsp_merge.sv",
      "build/eco/src/rtl/fte_rsp_queue.sv",
      "build/eco/src/rtl/fte_spine_counters.sv",
      "build/eco/src/rtl/fte_top.sv",
      "build/eco/src/tb/fte_tb_pkg.sv",
      "build/eco/src/tb/fte_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=latency +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=collide +cases=build/eco/src/tests/cases",
      "+test=split +cases=build/eco/src/tests/cases",
      "+test=backpressure +cases=build/eco/src/tests/cases",
      "+test=ahb +cases=build/eco/src/tests/cases",
      "+test=full +cases=build/eco/src/tests/cases",
      "+test=config +cases=build/eco/src/tests/cases",
      "+test=counters +cases=build/eco/src/tests/cases",
      "+test=mover +cases=build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_shard0"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/fte_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/grade.mk",
    "sdc": [
      "constraints/fte_shard_1g2.func.sdc"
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
