diff -ru a/tests/fourstate/polecat_acq_fourstate_tb.sv b/tests/fourstate/polecat_acq_fourstate_tb.sv
--- a/tests/fourstate/polecat_acq_fourstate_tb.sv	2026-12-20 22:52:30.091154025 +0000
+++ b/tests/fourstate/polecat_acq_fourstate_tb.sv	2026-12-20 22:53:15.465852439 +0000
@@ -16,7 +16,7 @@
   localparam logic [15:0] ADDR_RESULT   = 16'h009;
   localparam logic [15:0] ADDR_STATUS   = 16'h00A;
   localparam logic [15:0] ADDR_TRIGGER  = 16'h101;
-  localparam logic [31:0] ID_VALUE      = {16'h5043, 8'h01, 8'(acq_pkg::TRIGGER_UNITS)};
+  localparam logic [31:0] ID_VALUE      = {16'h5043, 8'h02, 8'(acq_pkg::TRIGGER_UNITS)};
 
   // Record of 2 + 1 + 6 words, one header beat and four beats a word
   localparam int PRETRIGGER  = 2;
@@ -200,7 +200,13 @@
     // Note that the run starts unknown, before the first clock edge
     $display("fourstate: top from unknown state, resets held for %0.1f ns", RESET_TIME);
     #1;
+`ifdef FOURSTATE_NETLIST
+    // A netlist's reset flops clear while the resets are held, before any clock edge, so show
+    // the unknown start on snapshot bit 42 instead, which has no reset
+    unknown_start = $isunknown(dut.\u_config.u_cfg_sample.status_snapshot[42] );
+`else
     unknown_start = $isunknown(trig_valid) && $isunknown(rd_valid);
+`endif
 
     // Hold both resets with the clocks running, and release them apart
     #(RESET_TIME - 1);
@@ -210,11 +216,16 @@
     rst_sample_n = 1'b1;
     checking = 1'b1;
     $display("fourstate: resets released at %0.2f ns", $realtime);
+`ifdef FOURSTATE_NETLIST
+    result(unknown_start, "snapshot bit 42 unknown before the first clock edge", "four-state start");
+`else
     result(unknown_start, "outputs unknown before the first clock edge", "four-state start");
+`endif
 
     // Wait for the reload, and read the identity
     wait_status(3'd0, 40, status);
     result(status[3] === 1'b1, "configuration loaded after reset", $sformatf("STATUS 0x%08h", status));
+    result(status[5] === 1'b0, "gap flag clear after reset", $sformatf("STATUS 0x%08h", status));
     access(1'b0, ADDR_ID, '0, data);
     result(data === ID_VALUE, "ID register", $sformatf("0x%08h", data));
 
