# polecat_acq: the acquisition and trigger block, top level with four acq_slice partitions.
# Limits of the specification for this level.

kind = "block"
kit = "ihp-sg13g2"

# Planned size of the top level's own logic 20,000 cells; twice that as the ceiling.
cells = 40000

[limits]
# Static IR drop is 3% per rail across the hierarchy, shared equally by the two levels.
ir_drop_pct = 1.5

[timing]
# Long-life grade: 0.8 ns on data nets (0.4 ns on clock nets is held by the project's own check).
max_slew_ns = 0.8
# Longest bound on a clock-domain crossing or an asynchronous input: one sample-clock period.
max_delay_ns = 6.45

# Sample clock, 155 MHz, in functional and at-speed capture modes.
[[timing.clock]]
name = ["clk_sample"]
modes = ["func", "capture"]
period_ns = 6.45
uncertainty_ns = [0.05, 0.2]

# Register clock, 50 MHz, asynchronous to the sample clock.
[[timing.clock]]
name = ["clk_reg"]
modes = ["func", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

# Scan shift at 25 MHz, on every clock.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Any other clock in any mode.
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# Converter buses.
[[timing.port]]
name = ["adc*"]
modes = ["func", "capture"]
input_ns = [0.0, 2.6]

# Trigger-out.
[[timing.port]]
name = ["trig_*"]
modes = ["func", "capture"]
output_ns = [0.0, 3.2]

# Readout stream, both directions.
[[timing.port]]
name = ["rd_*"]
modes = ["func", "capture"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

# Register port, on the register clock.
[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports while shifting: a quarter of the shift period each way.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Every other timed port in any mode: 40% of its clock's period.
[[timing.port]]
name = ["*"]
modes = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads of every port.
[[timing.port]]
name = ["*"]
modes = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
# The top may also use TopMetal2.
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# Segment table: two memories at the top. The ring memories inside acq_slice are listed at both levels.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The block stays within 7 mm2, SRAM included.
[[goal]]
figure = "die_area_um2"
max = 7000000

# Sustained acquisition: 64 samples stored per sample clock in one-channel mode (9.92 GS/s).
[[goal]]
figure = "bench_samples_per_cycle"
min = 64

[[goal]]
figure = "sample_rate_gsps"
value = "bench_samples_per_cycle / period_ns"
min = 9.92

# Converter input to trigger-out at most 9 cycles, the same in every mode.
[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 9

[[goal]]
figure = "trigger_latency_spread_cycles"
value = "bench_max_trigger_latency_cycles - bench_min_trigger_latency_cycles"
max = 0

# One-channel workload at 155 MHz, slices included: 90% of the 154.74 mW of the release 2.0 layout.
[[goal]]
figure = "power_mw"
max = 139.2
