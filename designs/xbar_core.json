{
  "top": "xbar_core",
  "files": [
    "rtl/xbar_sram_128x64.sv",
    "rtl/xbar_sram_64x64.sv",
    "rtl/xbar_clock_gate.sv",
    "rtl/xbar_assertion_guard.sv",
    "rtl/xbar_arbiter.sv",
    "rtl/xbar_ingress.sv",
    "rtl/xbar_buffer_slice.sv",
    "rtl/xbar_group.sv",
    "rtl/xbar_reset_sync.sv",
    "rtl/xbar_reset_flop.sv",
    "rtl/xbar_test_mux.sv",
    "rtl/xbar_clock_delay.sv",
    "rtl/xbar_clock_reset.sv",
    "rtl/xbar_regfile.sv",
    "rtl/xbar_scheduler.sv",
    "rtl/xbar_spine.sv",
    "rtl/xbar_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.908,
      "target_ns": 0.908
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "xbar_core_tb",
    "files": [
      "tb/xbar_axi_master.sv",
      "tb/xbar_core_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=permutation",
      "+test=near_burst",
      "+test=hotspot",
      "+test=egress_backpressure",
      "+test=port_enable",
      "+test=axi_registers",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=joint_reset",
      "+test=mixed"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/xbar_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "xbar_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/xbar_core.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "OBIG: the Architecture of an Output Buffered Switch with Input Groups for Large Switches"
    ]
  }
}
