{
  "top": "spinette_mer",
  "files": [
    "rtl/aligner.sv",
    "rtl/apb_bridge.sv",
    "rtl/carry_save_tree.sv",
    "rtl/cell_port.sv",
    "rtl/clock_gate.sv",
    "rtl/cordic_rotate.sv",
    "rtl/ctrl_regs.sv",
    "rtl/loop_engine.sv",
    "rtl/measure_ctrl.sv",
    "rtl/mer_accum.sv",
    "rtl/multiplier.sv",
    "rtl/prefix_adder.sv",
    "rtl/product_sum_tree.sv",
    "rtl/ref_capture.sv",
    "rtl/reset_sync.sv",
    "rtl/result_stream.sv",
    "rtl/square.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/subband_correlator.sv",
    "rtl/sum_accumulator.sv",
    "rtl/sync_bits.sv",
    "rtl/track_loops.sv",
    "rtl/txid_regen.sv",
    "rtl/spinette_mer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.056,
      "target_ns": 12.056
    },
    {
      "port": "fwd_clk",
      "period_ns": 18.084,
      "target_ns": 18.084
    },
    {
      "port": "apb_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fwd_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spinette_mer_tb",
    "files": [
      "tb/apb_master.sv",
      "tb/cell_driver.sv",
      "tb/ref_driver.sv",
      "tb/result_monitor.sv",
      "tb/spinette_mer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=lock_20",
      "+test=lock_45",
      "+test=reset_core",
      "+test=reset_fwd",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=pairing",
      "+test=code_load",
      "+test=abort",
      "+test=apb_errors",
      "+test=backpressure"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/spinette_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
