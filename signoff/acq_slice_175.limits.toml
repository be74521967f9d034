# acq_slice_175: one channel slice of polecat-acq at the fast grade (175 MHz sample clock).
# Limits of the specification for this level and grade; the standard grade's stand in
# acq_slice.limits.toml. Port budgets of the slice follow the
# top-level floorplan and stand in the slice's own configuration.

kind = "block"
kit = "ihp-sg13g2"

# Planned size 28,000 cells with four trigger units; twice that as the ceiling.
cells = 56000

[limits]
# Static IR drop is 3% per rail across the hierarchy, shared equally by the two levels.
ir_drop_pct = 1.5

[timing]
# Long-life grade: 0.8 ns on data nets (0.4 ns on clock nets is held by the project's own check).
max_slew_ns = 0.8
# Longest bound on an asynchronous input: one sample-clock period.
max_delay_ns = 5.714

# Sample clock, 175 MHz, in functional and at-speed capture modes.
[[timing.clock]]
name = ["clk_sample"]
modes = ["func", "capture"]
period_ns = 5.714
uncertainty_ns = [0.05, 0.2]

# Scan shift at 25 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# Any other clock in any mode.
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

[routing]
# Slices route on Metal1 to Metal5; their grid is on Metal5 and TopMetal1.
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Ring memory: four per slice.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Outline at RTL freeze: the frozen slice's cell and ring memory area
# (215,649 + 4 x 49,488 um2) at 62% utilization.
[[goal]]
figure = "die_area_um2"
max = 667100

# One-channel workload at 175 MHz: 90% of the 28.25 mW of the release 2.0 layout.
[[goal]]
figure = "power_mw"
max = 25.4
