{
  "top": "ann_engine",
  "files": [
    "rtl/common/ann_pkg.sv",
    "rtl/common/check_arm.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_bin_bank.sv",
    "rtl/common/sram_leaf_buffer.sv",
    "rtl/common/sram_map_bank.sv",
    "rtl/common/sram_query_queue.sv",
    "rtl/common/sram_result.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/tile/ann_tile.sv",
    "rtl/tile/job_intake.sv",
    "rtl/tile/leaf_buffers.sv",
    "rtl/tile/pass_control.sv",
    "rtl/tile/query_queue.sv",
    "rtl/tile/query_slot.sv",
    "rtl/tile/result_out.sv",
    "rtl/tile/slot_array.sv",
    "rtl/tile/slot_distance.sv",
    "rtl/tile/square_carry_save.sv",
    "rtl/spine/ann_engine.sv",
    "rtl/spine/bank_arbiter.sv",
    "rtl/spine/bin_free_list.sv",
    "rtl/spine/bin_store.sv",
    "rtl/spine/crossbar.sv",
    "rtl/spine/csr.sv",
    "rtl/spine/drain.sv",
    "rtl/spine/fetch_engine.sv",
    "rtl/spine/leaf_fetch.sv",
    "rtl/spine/link_strip.sv",
    "rtl/spine/map_writer.sv",
    "rtl/spine/merge.sv",
    "rtl/spine/query_feed.sv",
    "rtl/spine/reg_port.sv",
    "rtl/spine/reg_port_core.sv",
    "rtl/spine/reg_port_host.sv",
    "rtl/spine/reg_slice.sv",
    "rtl/spine/revision_bit.sv",
    "rtl/spine/scheduler.sv",
    "rtl/spine/spine_back.sv",
    "rtl/spine/spine_front.sv",
    "rtl/spine/stream_in.sv",
    "rtl/spine/tree_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ann_engine_tb",
    "files": [
      "model/ann_model_pkg.sv",
      "tb/ann_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=2",
      "+test=hot_leaf +seed=3",
      "+test=map_behind_batch +seed=4",
      "+test=core_reset +seed=5",
      "+test=reg_port +seed=6",
      "+test=backpressure +seed=7",
      "+test=full_store +seed=8",
      "+test=parity_n2 +seed=9",
      "+test=merge_single +seed=10",
      "+test=counters_held +seed=11",
      "+test=status_drain +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ann_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeram7_128x64",
    "fakeram_256x64",
    "ann_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ann_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
