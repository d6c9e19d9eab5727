{
  "top": "moorea_rob",
  "files": [
    "rtl/rob_pkg.sv",
    "rtl/rob_sync.sv",
    "rtl/rob_reset_sync.sv",
    "rtl/rob_release_sync.sv",
    "rtl/rob_clock_gate.sv",
    "rtl/rob_sram_128x64.sv",
    "rtl/rob_mbist_engine.sv",
    "rtl/rob_bank_status.sv",
    "rtl/rob_bank_window.sv",
    "rtl/rob_bank_dispatch.sv",
    "rtl/rob_bank_release.sv",
    "rtl/rob_bank_walk.sv",
    "rtl/rob_bank_exception.sv",
    "rtl/rob_bank.sv",
    "rtl/rob_retire.sv",
    "rtl/rob_ring.sv",
    "rtl/rob_flush.sv",
    "rtl/rob_exception_store.sv",
    "rtl/rob_ahb.sv",
    "rtl/rob_counters.sv",
    "rtl/rob_tap.sv",
    "rtl/rob_mbist_control.sv",
    "rtl/moorea_rob.sv",
    "macros/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "moorea_rob_tb",
    "files": [
      "tb/moorea_rob_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/backpressure_held_writes.expect.hex",
      "tests/cases/backpressure_held_writes.ops.hex",
      "tests/cases/backpressure_late_writes.expect.hex",
      "tests/cases/backpressure_late_writes.ops.hex",
      "tests/cases/backpressure_walk_hold.expect.hex",
      "tests/cases/backpressure_walk_hold.ops.hex",
      "tests/cases/backpressure_write_after_flush.expect.hex",
      "tests/cases/backpressure_write_after_flush.ops.hex",
      "tests/cases/exceptions_all_slots.expect.hex",
      "tests/cases/exceptions_all_slots.ops.hex",
      "tests/cases/exceptions_late_fault.expect.hex",
      "tests/cases/exceptions_late_fault.ops.hex",
      "tests/cases/exceptions_late_writeback.expect.hex",
      "tests/cases/exceptions_late_writeback.ops.hex",
      "tests/cases/exceptions_redraw.expect.hex",
      "tests/cases/exceptions_redraw.ops.hex",
      "tests/cases/ring_drain.expect.hex",
      "tests/cases/ring_drain.ops.hex",
      "tests/cases/ring_refill.expect.hex",
      "tests/cases/ring_refill.ops.hex",
      "tests/cases/ring_wrap.expect.hex",
      "tests/cases/ring_wrap.ops.hex"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=0.9375",
      "+test=reset_core +period_ns=0.9375",
      "+test=reset_ahb +period_ns=0.9375",
      "+test=reset_tap +period_ns=0.9375",
      "+test=backpressure +period_ns=0.9375",
      "+test=exceptions +period_ns=0.9375",
      "+test=ring +period_ns=0.9375",
      "+test=ahb +period_ns=0.9375",
      "+test=tap +period_ns=0.9375",
      "+test=mbist_tap +period_ns=0.9375",
      "+test=mbist_ahb +period_ns=0.9375",
      "+test=scatter +period_ns=0.9375"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rob_model.py",
  "macros": [
    "rob_bank",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/moorea_rob/config.mk",
    "sdc": [
      "constraints/moorea_rob.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
