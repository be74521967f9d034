{
  "top": "polecat_acq",
  "files": [
    "build/eco_src/rtl/acq_pkg.sv",
    "build/eco_src/rtl/sram_256x32.sv",
    "build/eco_src/rtl/clock_gate.sv",
    "build/eco_src/rtl/slice/acq_slice.sv",
    "build/eco_src/rtl/slice/slice_config.sv",
    "build/eco_src/rtl/slice/slice_decimator.sv",
    "build/eco_src/rtl/slice/slice_memory.sv",
    "build/eco_src/rtl/slice/slice_packer.sv",
    "build/eco_src/rtl/slice/slice_ring.sv",
    "build/eco_src/rtl/slice/trig_unit.sv",
    "build/eco_src/rtl/sync_2ff.sv",
    "build/eco_src/rtl/reset_sync.sv",
    "build/eco_src/rtl/top/acq_config.sv",
    "build/eco_src/rtl/top/acq_crossbar.sv",
    "build/eco_src/rtl/top/acq_sequencer.sv",
    "build/eco_src/rtl/top/acq_timestamp.sv",
    "build/eco_src/rtl/top/cfg_loader.sv",
    "build/eco_src/rtl/top/cfg_sample.sv",
    "build/eco_src/rtl/top/rd_output.sv",
    "build/eco_src/rtl/top/rd_reorder.sv",
    "build/eco_src/rtl/top/readout_engine.sv",
    "build/eco_src/rtl/top/reg_block.sv",
    "build/eco_src/rtl/top/reg_shadow.sv",
    "build/eco_src/rtl/top/reset_dist.sv",
    "build/eco_src/rtl/top/seg_table.sv",
    "build/eco_src/rtl/top/trig_carry.sv",
    "build/eco_src/rtl/top/trig_combiner.sv",
    "build/eco_src/rtl/top/trig_conditional.sv",
    "build/eco_src/rtl/top/trig_entry.sv",
    "build/eco_src/rtl/top/trig_prefix_or.sv",
    "build/eco_src/rtl/top/trig_sequence.sv",
    "build/eco_src/rtl/polecat_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "polecat_acq_tb",
    "files": [
      "build/eco_src/model/acq_model_pkg.sv",
      "build/eco_src/model/sample_history_pkg.sv",
      "build/eco_src/model/trigger_model_pkg.sv",
      "build/eco_src/model/sequence_model_pkg.sv",
      "build/eco_src/model/record_model_pkg.sv",
      "build/eco_src/tb/acq_tb_pkg.sv",
      "build/eco_src/tb/acq_scoreboard_pkg.sv",
      "build/eco_src/tb/acq_tb_if.sv",
      "build/eco_src/tb/reg_driver.sv",
      "build/eco_src/tb/acq_tests_pkg.sv",
      "build/eco_src/tb/adc_driver.sv",
      "build/eco_src/tb/readout_monitor.sv",
      "build/eco_src/tb/trigger_monitor.sv",
      "build/eco_src/tb/polecat_acq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=channel_modes",
      "+test=trigger_types",
      "+test=sequence",
      "+test=formats",
      "+test=readout_order",
      "+test=segments",
      "+test=readout_flow",
      "+test=registers",
      "+test=resets,gap_resets,gap_short_resets",
      "+test=gap_flag,gap_arm,valid_gaps,trigger_point",
      "+test=units"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": [
    "build/eco_src/model/acq_model_pkg.sv",
    "build/eco_src/model/sample_history_pkg.sv",
    "build/eco_src/model/trigger_model_pkg.sv",
    "build/eco_src/model/sequence_model_pkg.sv",
    "build/eco_src/model/record_model_pkg.sv"
  ],
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "acq_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/eco_src/constraints/polecat_acq/flow.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
