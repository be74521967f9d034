{
  "top": "polecat_acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/slice/acq_slice.sv",
    "rtl/slice/slice_config.sv",
    "rtl/slice/slice_decimator.sv",
    "rtl/slice/slice_memory.sv",
    "rtl/slice/slice_packer.sv",
    "rtl/slice/slice_ring.sv",
    "rtl/slice/trig_unit.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/top/acq_config.sv",
    "rtl/top/acq_crossbar.sv",
    "rtl/top/acq_sequencer.sv",
    "rtl/top/acq_timestamp.sv",
    "rtl/top/cfg_loader.sv",
    "rtl/top/cfg_sample.sv",
    "rtl/top/rd_output.sv",
    "rtl/top/rd_reorder.sv",
    "rtl/top/readout_engine.sv",
    "rtl/top/reg_block.sv",
    "rtl/top/reg_shadow.sv",
    "rtl/top/reset_dist.sv",
    "rtl/top/seg_table.sv",
    "rtl/top/trig_carry.sv",
    "rtl/top/trig_combiner.sv",
    "rtl/top/trig_conditional.sv",
    "rtl/top/trig_entry.sv",
    "rtl/top/trig_prefix_or.sv",
    "rtl/top/trig_sequence.sv",
    "rtl/polecat_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 5.714,
      "target_ns": 5.714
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
      "model/acq_model_pkg.sv",
      "model/sample_history_pkg.sv",
      "model/trigger_model_pkg.sv",
      "model/sequence_model_pkg.sv",
      "model/record_model_pkg.sv",
      "tb/acq_tb_pkg.sv",
      "tb/acq_scoreboard_pkg.sv",
      "tb/acq_tb_if.sv",
      "tb/reg_driver.sv",
      "tb/acq_tests_pkg.sv",
      "tb/adc_driver.sv",
      "tb/readout_monitor.sv",
      "tb/trigger_monitor.sv",
      "tb/polecat_acq_tb.sv"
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
      "+test=resets",
      "+test=valid_gaps,trigger_point",
      "+test=units"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": [
    "model/acq_model_pkg.sv",
    "model/sample_history_pkg.sv",
    "model/trigger_model_pkg.sv",
    "model/sequence_model_pkg.sv",
    "model/record_model_pkg.sv"
  ],
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "acq_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/polecat_acq/flow.sdc"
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