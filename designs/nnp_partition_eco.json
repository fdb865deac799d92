{
  "top": "nnp_partition",
  "files": [
    "build/eco/tree/rtl/common/clock_gate.sv",
    "build/eco/tree/rtl/common/regfile_128x64.sv",
    "build/eco/tree/rtl/common/reset_sync.sv",
    "build/eco/tree/rtl/common/sram_128x64.sv",
    "build/eco/tree/rtl/common/sram_256x64.sv",
    "build/eco/tree/rtl/common/sram_64x256.sv",
    "build/eco/tree/rtl/common/sync_2ff.sv",
    "build/eco/tree/rtl/partition/bank_xbar.sv",
    "build/eco/tree/rtl/partition/contract_array.sv",
    "build/eco/tree/rtl/partition/geometry.sv",
    "build/eco/tree/rtl/partition/inv_sqrt_rom.sv",
    "build/eco/tree/rtl/partition/lane.sv",
    "build/eco/tree/rtl/partition/nbr_ingress.sv",
    "build/eco/tree/rtl/partition/neighbor_buffer.sv",
    "build/eco/tree/rtl/partition/nnp_partition.sv",
    "build/eco/tree/rtl/partition/part_config.sv",
    "build/eco/tree/rtl/partition/reverse_unit.sv",
    "build/eco/tree/rtl/partition/switch_unit.sv",
    "build/eco/tree/rtl/partition/table_banks.sv"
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
      "build/eco/tree/rtl/common/clock_gate.sv",
      "build/eco/tree/rtl/common/regfile_128x64.sv",
      "build/eco/tree/rtl/common/reset_sync.sv",
      "build/eco/tree/rtl/common/sram_128x64.sv",
      "build/eco/tree/rtl/common/sram_256x64.sv",
      "build/eco/tree/rtl/common/sram_64x256.sv",
      "build/eco/tree/rtl/common/sync_2ff.sv",
      "build/eco/tree/rtl/engine/ahb_slave.sv",
      "build/eco/tree/rtl/engine/engine_regs.sv",
      "build/eco/tree/rtl/engine/fab_bridge.sv",
      "build/eco/tree/rtl/engine/fit_net.sv",
      "build/eco/tree/rtl/engine/fit_row.sv",
      "build/eco/tree/rtl/engine/fit_slot.sv",
      "build/eco/tree/rtl/engine/force_accum.sv",
      "build/eco/tree/rtl/engine/nbr_dispatch.sv",
      "build/eco/tree/rtl/engine/nnp_engine.sv",
      "build/eco/tree/rtl/engine/pair_fifo.sv",
      "build/eco/tree/tb/nnp_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/tree/tests/cases",
      "+test=small_atoms +cases=build/eco/tree/tests/cases",
      "+test=edge +cases=build/eco/tree/tests/cases",
      "+test=conflict +cases=build/eco/tree/tests/cases",
      "+test=bank0 +cases=build/eco/tree/tests/cases",
      "+test=multiframe +cases=build/eco/tree/tests/cases",
      "+test=reset_core +cases=build/eco/tree/tests/cases",
      "+test=reset_fab +cases=build/eco/tree/tests/cases",
      "+test=busy_access +cases=build/eco/tree/tests/cases",
      "+test=latency +cases=build/eco/tree/tests/cases",
      "+test=cutoff +cases=build/eco/tree/tests/cases",
      "+test=tiny +cases=build/eco/tree/tests/cases"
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
