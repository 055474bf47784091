{
  "top": "fte_shard",
  "files": [
    "rtl/fte_clock_gate.sv",
    "rtl/fte_sync.sv",
    "rtl/fte_reset_sync.sv",
    "rtl/fte_shard.sv",
    "rtl/fte_shard_accept.sv",
    "rtl/fte_shard_clear.sv",
    "rtl/fte_shard_compare.sv",
    "rtl/fte_shard_counters.sv",
    "rtl/fte_shard_decide.sv",
    "rtl/fte_shard_index.sv",
    "rtl/fte_shard_mover.sv",
    "rtl/fte_shard_mover_buffer.sv",
    "rtl/fte_shard_return.sv",
    "rtl/fte_shard_stash.sv",
    "rtl/fte_sram_slot.sv",
    "rtl/fte_sram_meta.sv"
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
      "rtl/fte_ahb_slave.sv",
      "rtl/fte_cfg_receiver.sv",
      "rtl/fte_cfg_sender.sv",
      "rtl/fte_core_control.sv",
      "rtl/fte_counter_reader.sv",
      "rtl/fte_crc32c.sv",
      "rtl/fte_crossbar.sv",
      "rtl/fte_egress.sv",
      "rtl/fte_ingress.sv",
      "rtl/fte_req_queue.sv",
      "rtl/fte_req_send.sv",
      "rtl/fte_rsp_merge.sv",
      "rtl/fte_rsp_queue.sv",
      "rtl/fte_spine_counters.sv",
      "rtl/fte_top.sv",
      "tb/fte_tb_pkg.sv",
      "tb/fte_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=collide",
      "+test=split",
      "+test=backpressure",
      "+test=ahb",
      "+test=full",
      "+test=config",
      "+test=counters",
      "+test=mover"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_shard0"
  },
  "spec": "doc/interface.rst",
  "model": "model/fte_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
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
