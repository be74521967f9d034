# polecat_acq clock crossings

# Requests enter sync_2ff synchronizers on clk_sample and acknowledges on clk_reg. The two
# clocks have no fixed phase, so bound each such path to one functional sample period of the
# grade and skip hold. The bound stays that period in shift and capture too.
set request_synchronizers [get_pins {*_req_sync.stage1*/D}]
set acknowledge_synchronizers [get_pins {*_ack_sync.stage1*/D}]
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk_reg] -to $request_synchronizers
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk_sample] -to $acknowledge_synchronizers
set_false_path -hold -from [get_clocks clk_reg] -to $request_synchronizers
set_false_path -hold -from [get_clocks clk_sample] -to $acknowledge_synchronizers

# Each domain's synchronized reset clears a reset synchronizer of the other domain, which
# releases it on its own clock. Bound it like a request and skip the removal check.
set sample_reset_view [get_pins {*.u_sample_reset_view.stage*/RESET_B}]
set register_reset_view [get_pins {*.u_reg_reset_view.stage*/RESET_B}]
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk_sample] -to $sample_reset_view
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk_reg] -to $register_reset_view
set_false_path -hold -from [get_clocks clk_sample] -to $sample_reset_view
set_false_path -hold -from [get_clocks clk_reg] -to $register_reset_view

# Shadow registers (the reg_shadow outputs) and command bits hold still from the request's
# rise until the acknowledge falls, and the sample domain copies them only while it sees
# the request. Bound them like the request, so that they settle before the copy, and skip hold.
set register_held [get_cells {*.u_reg_block.*.q* *.cmd_bits*}]
set_max_delay $grade_period -ignore_clock_latency -from $register_held -to [get_clocks clk_sample]
set_false_path -hold -from $register_held -to [get_clocks clk_sample]

# The command result and the status snapshot hold still while their acknowledge is high,
# and the register domain takes them only once it sees that acknowledge. Bound them like
# the acknowledge and skip hold.
set sample_held [get_cells {*.cmd_result* *.status_snapshot*}]
set_max_delay $grade_period -ignore_clock_latency -from $sample_held -to [get_clocks clk_reg]
set_false_path -hold -from $sample_held -to [get_clocks clk_reg]
