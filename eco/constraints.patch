diff -ru a/constraints/polecat_acq/crossings.sdc b/constraints/polecat_acq/crossings.sdc
--- a/constraints/polecat_acq/crossings.sdc	2026-12-20 22:29:46.817834450 +0000
+++ b/constraints/polecat_acq/crossings.sdc	2026-12-20 22:29:47.032728183 +0000
@@ -27,7 +27,8 @@
 
 # The command result and the status snapshot hold still while their acknowledge is high,
 # and the register domain takes them only once it sees that acknowledge. Bound them like
-# the acknowledge and skip hold.
-set sample_held [get_cells {*.cmd_result* *.status_snapshot*}]
+# the acknowledge and skip hold. Snapshot bit 42 (STATUS[5]) is the spare flop
+# spare_11_13_dfrbp_1, which keeps its own name.
+set sample_held [get_cells {*.cmd_result* *.status_snapshot* spare_11_13_dfrbp_1}]
 set_max_delay 6.45 -ignore_clock_latency -from $sample_held -to [get_clocks clk_reg]
 set_false_path -hold -from $sample_held -to [get_clocks clk_reg]
