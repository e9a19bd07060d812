{
  "top": "dsg_tile",
  "files": [
    "rtl/dsg_sync.v",
    "rtl/dsg_reset_sync.v",
    "rtl/dsg_clock_gate.v",
    "rtl/dsg_sram_256x32.v",
    "rtl/dsg_regfile_128x64.v",
    "rtl/dsg_ring_node.v",
    "rtl/dsg_ring_core_port.v",
    "rtl/dsg_tile_regs.v",
    "rtl/dsg_tile_config.v",
    "rtl/dsg_weight_table.v",
    "rtl/dsg_prng.v",
    "rtl/dsg_tile_quantize.v",
    "rtl/dsg_facet_pipe.v",
    "rtl/dsg_tile_seq.v",
    "rtl/dsg_merge.v",
    "rtl/dsg_bank.v",
    "rtl/dsg_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_in_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dsg_tb",
    "files": [
      "rtl/dsg_sram_64x256.v",
      "rtl/dsg_sram_256x128.v",
      "rtl/dsg_desc_in.v",
      "rtl/dsg_desc_queue.v",
      "rtl/dsg_bcast.v",
      "rtl/dsg_xbar_queue.v",
      "rtl/dsg_xbar_arbiter.v",
      "rtl/dsg_xbar.v",
      "rtl/dsg_period_ctrl.v",
      "rtl/dsg_map_out.v",
      "rtl/dsg_top_regs.v",
      "rtl/dsg_top.v",
      "tb/dsg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/smoke.hex",
      "tests/cases/random.hex",
      "tests/cases/bank.hex",
      "tests/cases/period.hex",
      "tests/cases/ring.hex",
      "tests/cases/reset.hex",
      "tests/cases/crossing.hex",
      "tests/cases/backpressure.hex",
      "tests/cases/workload.hex",
      "tests/cases/direction.hex"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=random",
      "+test=random +seed=2",
      "+test=bank",
      "+test=period",
      "+test=ring",
      "+test=reset",
      "+test=reset +seed=3",
      "+test=crossing",
      "+test=backpressure",
      "+test=workload",
      "+test=direction"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/interface.rst",
  "model": "model/dsg_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dsg_tile/config.mk",
    "sdc": [
      "constraints/dsg_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}