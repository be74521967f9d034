# polecat_acq_175: implementation settings for sign-off at the fast grade

include = "signoff/polecat_acq_175.limits.toml"
design = "designs/polecat_acq_175.json"

[files]
synth = "build/polecat_acq/1_synth.v"
def = "build/polecat_acq/6_final.def"
gds = "build/polecat_acq/6_final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/polecat_acq/func.sdc"]
vars = { GRADE_DESIGN = "designs/polecat_acq_175.json" }

[[mode]]
name = "shift"
sdc = ["constraints/polecat_acq/shift.sdc"]
vars = { GRADE_DESIGN = "designs/polecat_acq_175.json" }

[[mode]]
name = "capture"
sdc = ["constraints/polecat_acq/capture.sdc"]
vars = { GRADE_DESIGN = "designs/polecat_acq_175.json" }

# Hardened slice, placed four times; the ring memories inside it stand in the included limits
[[macro]]
name = "acq_slice"
lef = "build/acq_slice/abstract/acq_slice.lef"
gds = "build/acq_slice/6_final.gds"
lib = { slow = "build/acq_slice/abstract/acq_slice_slow.lib", typical = "build/acq_slice/abstract/acq_slice_typ.lib", fast = "build/acq_slice/abstract/acq_slice_fast.lib" }
# The slice run of the same grade, so that the top counts the slices' power at its own clock
report = "build/signoff_runs/acq_slice_175/report.json"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_sample_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_sample_n", "rst_reg_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every reset straight from the port"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_sample.stage2*", "u_reset_sync_reg.stage2*"]
modes = ["func", "shift"]
reason = "each domain's synchronized reset clears a reset synchronizer of the other domain, which releases it on its own clock; shift leaves test_mode free, so the synchronized path is timed there too"

# Configuration handshakes between clk_reg and clk_sample
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_reg_block.cmd_req*", "u_config.u_reg_block.status_req*", "u_config.u_cfg_sample.cmd_ack*", "u_config.u_cfg_sample.status_ack*"]
reason = "four-phase level handshakes, each request and acknowledge through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_reg_block.*.q*", "u_config.u_reg_block.cmd_bits*"]
reason = "shadow registers and command bits hold still from the request's rise until the acknowledge falls, and the sample domain copies them only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_cfg_sample.cmd_result*", "u_config.u_cfg_sample.status_snapshot*"]
reason = "the command result and the status snapshot hold still while their acknowledge is high, and the register domain takes them only on its synchronized acknowledge"

# Constant slice outputs
[[crossing]]
scheme = "static"
from = ["u_slice_*.tu_hits[0]", "u_slice_*.tu_hits[16]", "u_slice_*.tu_hits[32]", "u_slice_*.tu_hits[48]", "u_slice_*.tu_hits[64]"]
reason = "bit 0 of each unit's hit mask is tied low inside the slice, because position 0 never holds a hit that the word decides alone; the slice's timing view has no arc for a constant pin, so the crossing search takes it for an asynchronous input"

# Scan
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func", "capture"]
reason = "scan data of chains 0 to 15, false in func and capture because scan_en = 0 holds every slice scan mux on its functional input; make flat-timing checks that these ports reach only scan data pins whose enable is held at 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted and stitched after placement, and the RTL ties scan_out low"

[power]
workload = "test=workload"

# The kit's extra rules run in the standard grade's configuration, which reads the same GDS,
# so this one leaves them out to save their time. With them the top's drc run took 5,321 s,
# most of it in one of their decks on a single core.
[decks]
extra_rules = false

# The clock gating bench: ABORT, invalid clocks and a unit turned on by APPLY around the gates
[[extra_bench]]
top = "polecat_acq_gating_tb"
files = [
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
