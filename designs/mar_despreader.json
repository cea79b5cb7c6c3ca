{
  "top": "mar_despreader",
  "files": [
    "rtl/mar_pkg.sv",
    "rtl/mar_clock_gate.sv",
    "rtl/mar_reset_sync.sv",
    "rtl/mar_sram_256x48.sv",
    "rtl/mar_sram_64x64.sv",
    "rtl/mar_sync.sv",
    "rtl/mar_desp_adder_tree.sv",
    "rtl/mar_desp_correlators.sv",
    "rtl/mar_desp_dump.sv",
    "rtl/mar_desp_lanes.sv",
    "rtl/mar_desp_nco.sv",
    "rtl/mar_desp_rotator.sv",
    "rtl/mar_desp_sequencer.sv",
    "rtl/mar_desp_snapshot.sv",
    "rtl/mar_desp_update.sv",
    "rtl/mar_desp_users.sv",
    "rtl/mar_desp_weights.sv",
    "rtl/mar_desp_writer.sv",
    "rtl/mar_despreader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mar_bank_tb",
    "files": [
      "rtl/mar_sram_256x32.sv",
      "rtl/mar_bank_assembly.sv",
      "rtl/mar_bank_cluster.sv",
      "rtl/mar_bank_discriminator.sv",
      "rtl/mar_bank_filter.sv",
      "rtl/mar_bank_lock_flags.sv",
      "rtl/mar_bank_lock_status.sv",
      "rtl/mar_bank_loop.sv",
      "rtl/mar_bank_queue.sv",
      "rtl/mar_bank_register_port.sv",
      "rtl/mar_bank_registers.sv",
      "rtl/mar_bank_symbols.sv",
      "rtl/mar_bank.sv",
      "build/bench/tb/mar_bank_tb.sv"
    ],
    "inc": [
      "build/bench/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_desp_nw",
    "plusargs": [
      "+test=workload",
      "+test=adapt",
      "+test=saturation",
      "+test=corners",
      "+test=weight_race +seed=1",
      "+test=core_reset +seed=1",
      "+test=port_reset +seed=2",
      "+test=both_resets +seed=3",
      "+test=symbol_overflow",
      "+test=front_end",
      "+test=registers",
      "+test=register_race +seed=4"
    ],
    "seconds": 8
  },
  "spec": "doc/spec.rst",
  "model": "model/mar_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mar_despreader.mk",
    "sdc": [
      "constraints/mar_despreader.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": 40
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
