{
  "top": "fte_shard",
  "files": [
    "build/pair/src/rtl/fte_clock_gate.sv",
    "build/pair/src/rtl/fte_sync.sv",
    "build/pair/src/rtl/fte_reset_sync.sv",
    "build/pair/src/rtl/fte_shard.sv",
    "build/pair/src/rtl/fte_shard_accept.sv",
    "build/pair/src/rtl/fte_shard_clear.sv",
    "build/pair/src/rtl/fte_shard_compare.sv",
    "build/pair/src/rtl/fte_shard_counters.sv",
    "build/pair/src/rtl/fte_shard_decide.sv",
    "build/pair/src/rtl/fte_shard_index.sv",
    "build/pair/src/rtl/fte_shard_mover.sv",
    "build/pair/src/rtl/fte_shard_mover_buffer.sv",
    "build/pair/src/rtl/fte_shard_return.sv",
    "build/pair/src/rtl/fte_shard_stash.sv",
    "build/pair/src/rtl/fte_sram_pair.sv",
    "build/pair/src/rtl/fte_sram_meta.sv"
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
      "build/pair/src/rtl/fte_ahb_slave.sv",
      "build/pair/src/rtl/fte_cfg_receiver.sv",
      "build/pair/src/rtl/fte_cfg_sender.sv",
      "build/pair/src/rtl/fte_core_control.sv",
      "build/pair/src/rtl/fte_counter_reader.sv",
      "build/pair/src/rtl/fte_crc32c.sv",
      "build/pair/src/rtl/fte_crossbar.sv",
      "build/pair/src/rtl/fte_egress.sv",
      "build/pair/src/rtl/fte_ingress.sv",
      "build/pair/src/rtl/fte_req_queue.sv",
      "build/pair/src/rtl/fte_req_send.sv",
      "build/pair/src/rtl/fte_rsp_merge.sv",
      "build/pair/src/rtl/fte_rsp_queue.sv",
      "build/pair/src/rtl/fte_spine_counters.sv",
      "build/pair/src/rtl/fte_top.sv",
      "build/pair/src/tb/fte_tb_pkg.sv",
      "build/pair/src/tb/fte_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/pair/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/pair/src/tests/cases",
      "+test=latency +cases=build/pair/src/tests/cases",
      "+test=resets +cases=build/pair/src/tests/cases",
      "+test=collide +cases=build/pair/src/tests/cases",
      "+test=split +cases=build/pair/src/tests/cases",
      "+test=backpressure +cases=build/pair/src/tests/cases",
      "+test=ahb +cases=build/pair/src/tests/cases",
      "+test=full +cases=build/pair/src/tests/cases",
      "+test=config +cases=build/pair/src/tests/cases",
      "+test=counters +cases=build/pair/src/tests/cases",
      "+test=mover +cases=build/pair/src/tests/cases",
      "+test=pair +cases=build/pair/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_shard0"
  },
  "spec": "doc/interface.rst",
  "model": "build/pair/src/model/fte_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pair.mk",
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
