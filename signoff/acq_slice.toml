# acq_slice: implementation settings for sign-off

include = "signoff/acq_slice.limits.toml"
design = "designs/acq_slice.json"

[files]
synth = "build/acq_slice/1_synth.v"
def = "build/acq_slice/6_final.def"
gds = "build/acq_slice/6_final.gds"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/acq_slice/func.sdc"]
vars = { GRADE_DESIGN = "designs/acq_slice.json" }

[[mode]]
name = "shift"
sdc = ["constraints/acq_slice/shift.sdc"]
vars = { GRADE_DESIGN = "designs/acq_slice.json" }

[[mode]]
name = "capture"
sdc = ["constraints/acq_slice/capture.sdc"]
vars = { GRADE_DESIGN = "designs/acq_slice.json" }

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
