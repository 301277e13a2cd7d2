{
  "top": "llc_slice",
  "files": [
    "rtl/common/llc_pkg.sv",
    "rtl/common/llc_clock_gate.sv",
    "rtl/common/llc_sram_data.sv",
    "rtl/common/llc_sram_tag.sv",
    "rtl/slice/llc_slice_config.sv",
    "rtl/slice/llc_slice_data_pipe.sv",
    "rtl/slice/llc_slice_eviction_buffer.sv",
    "rtl/slice/llc_slice_fabric_request.sv",
    "rtl/slice/llc_slice_fill_buffer.sv",
    "rtl/slice/llc_slice_init.sv",
    "rtl/slice/llc_slice_issue.sv",
    "rtl/slice/llc_slice_predictor.sv",
    "rtl/slice/llc_slice_replacement.sv",
    "rtl/slice/llc_slice_request_queue.sv",
    "rtl/slice/llc_slice_response_queue.sv",
    "rtl/slice/llc_slice_tag_pipe.sv",
    "rtl/slice/llc_slice_walk.sv",
    "rtl/slice/llc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "llc_tb",
    "files": [
      "rtl/top/llc_top_beat_merge.sv",
      "rtl/top/llc_top_credit_return.sv",
      "rtl/top/llc_top_fabric_request.sv",
      "rtl/top/llc_top_length_queue.sv",
      "rtl/top/llc_top_packet_scheduler.sv",
      "rtl/top/llc_top_refill.sv",
      "rtl/top/llc_top_request_queue.sv",
      "rtl/top/llc_top_reset.sv",
      "rtl/top/llc_top_response_merge.sv",
      "rtl/top/llc_top.sv",
      "tb/llc_tb_pkg.sv",
      "tb/llc_tb_runs.sv",
      "tb/llc_tb_cluster.sv",
      "tb/llc_tb_fabric.sv",
      "tb/llc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=stream",
      "+test=rate",
      "+test=latency",
      "+test=miss",
      "+test=collide",
      "+test=starve",
      "+test=config",
      "+test=parity",
      "+test=reset +verilator+rand+reset+1",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/llc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llc_slice/config.mk",
    "sdc": [
      "constraints/llc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_req_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
