{
  "top": "nnp_partition",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/partition/bank_xbar.sv",
    "rtl/partition/contract_array.sv",
    "rtl/partition/geometry.sv",
    "rtl/partition/inv_sqrt_rom.sv",
    "rtl/partition/lane.sv",
    "rtl/partition/nbr_ingress.sv",
    "rtl/partition/neighbor_buffer.sv",
    "rtl/partition/nnp_partition.sv",
    "rtl/partition/part_config.sv",
    "rtl/partition/reverse_unit.sv",
    "rtl/partition/switch_unit.sv",
    "rtl/partition/table_banks.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nnp_engine_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/regfile_128x64.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sram_128x64.sv",
      "rtl/common/sram_256x64.sv",
      "rtl/common/sram_64x256.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/engine/ahb_slave.sv",
      "rtl/engine/engine_regs.sv",
      "rtl/engine/fab_bridge.sv",
      "rtl/engine/fit_net.sv",
      "rtl/engine/fit_row.sv",
      "rtl/engine/fit_slot.sv",
      "rtl/engine/force_accum.sv",
      "rtl/engine/nbr_dispatch.sv",
      "rtl/engine/nnp_engine.sv",
      "rtl/engine/pair_fifo.sv",
      "tb/nnp_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small_atoms",
      "+test=edge",
      "+test=conflict",
      "+test=bank0",
      "+test=multiframe",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=busy_access",
      "+test=latency",
      "+test=cutoff",
      "+test=tiny"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0"
  },
  "spec": "doc/plan.rst",
  "model": "model/nnp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/nnp_partition.sdc"
    ]
  },
  "goal": {
    "figure": "bench_neighbors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Reconfigurable Hardware Architecture for Miscellaneous Floating-Point Transcendental Functions (Electronics 2023), section 3.2"
    ]
  }
}
