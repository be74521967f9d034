# acq_slice_175: implementation settings for sign-off at the fast grade

include = "signoff/acq_slice_175.limits.toml"
design = "designs/acq_slice_175.json"

[files]
synth = "build/acq_slice/1_synth.v"
def = "build/acq_slice/6_final.def"
gds = "build/acq_slice/6_final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/acq_slice/func.sdc"]
vars = { GRADE_DESIGN = "designs/acq_slice_175.json" }

[[mode]]
name = "shift"
sdc = ["constraints/acq_slice/shift.sdc"]
vars = { GRADE_DESIGN = "designs/acq_slice_175.json" }

[[mode]]
name = "capture"
sdc = ["constraints/acq_slice/capture.sdc"]
vars = { GRADE_DESIGN = "designs/acq_slice_175.json" }

# Port budgets of the slice boundary, with the top's side taking the rest of the period
# less a fifth for the wire between them.
[[timing.port]]
name = ["tu_*"]
modes = ["*"]
output_pct = [0.0, 75.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
modes = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
modes = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# The ring memory's [[macro]] stands in the included limits

# Constant outputs
[[allow]]
what = "constant_output"
names = ["tu_hits[0]", "tu_hits[16]", "tu_hits[32]", "tu_hits[48]", "tu_hits[64]"]
reason = "bit 0 of each unit's tu_hits is tied low by design: a local hit needs a definite change after the first decided position, so position 0 never holds one, and the top resolves that position from the summary fields"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted and stitched after placement, and the RTL ties scan_out low"

[power]
workload = "test=workload"

[[allow]]
what = "unread_input"
names = ["ctl_segment[7]"]
reason = "the ring keeps at most 32 segments of at least 8 words, so the segment base never needs the index's top bit; the port keeps the interface's 8-bit width"

# The clock gating bench: ABORT, invalid clocks and a unit turned on by APPLY around the gates
[[extra_bench]]
top = "polecat_acq_gating_tb"
files = [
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
  "rtl/polecat_acq.sv",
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
  "tests/gating/gating_tests_pkg.sv",
  "tests/gating/polecat_acq_gating_tb.sv",
]
plusargs = ["+test=abort_wait", "+test=abort_post", "+test=abort_trigger", "+test=abort_gap", "+test=off_unit"]
timescale = "1ns/1ps"
