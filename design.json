{
  "top": "bpu",
  "files": [
    "rtl/bpu_clock_gate.sv",
    "rtl/bpu_sync.sv",
    "rtl/bpu_reset_sync.sv",
    "rtl/bpu_weight_ram.sv",
    "rtl/bpu_ckpt_ram.sv",
    "rtl/bpu_weight_bank.sv",
    "rtl/bpu_sum_slice.sv",
    "rtl/bpu_direction.sv",
    "rtl/bpu_checkpoint.sv",
    "rtl/bpu_datapath.sv",
    "rtl/bpu_fetch.sv",
    "rtl/bpu_response.sv",
    "rtl/bpu_tag_bound.sv",
    "rtl/bpu_tag_table.sv",
    "rtl/bpu_repair.sv",
    "rtl/bpu_retire.sv",
    "rtl/bpu_train.sv",
    "rtl/bpu_counters.sv",
    "rtl/bpu_csr.sv",
    "rtl/bpu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "bpu_tb",
    "files": [
      "tb/bpu_reference_pkg.sv",
      "tb/bpu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=redirect",
      "+test=backpressure,tagwrap",
      "+test=saturation,training",
      "+test=registers,starvation",
      "+test=core_reset,fabric_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=flush_response",
      "+test=redirect_retire",
      "+test=boundary_trap",
      "+test=full_resume"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bpu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fetch_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}