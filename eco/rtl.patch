diff -ru a/rtl/polecat_acq.sv b/rtl/polecat_acq.sv
--- a/rtl/polecat_acq.sv	2026-12-20 22:15:06.879159512 +0000
+++ b/rtl/polecat_acq.sv	2026-12-20 22:31:46.871505329 +0000
@@ -59,6 +59,7 @@
   logic [2:0] seq_state;
   logic [5:0] seg_done;
   logic       step_error;
+  logic       gap;
 
   // Samples to the slices
   logic [3:0][127:0] smp_data;
@@ -167,7 +168,8 @@
     .loading     (),
     .seq_state   (seq_state),
     .seg_done    (seg_done),
-    .step_error  (step_error)
+    .step_error  (step_error),
+    .gap         (gap)
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
@@ -390,6 +392,7 @@
     .seq_state      (seq_state),
     .seg_done       (seg_done),
     .step_error     (step_error),
+    .gap            (gap),
     .seq_wait       (seq_wait),
     .seq_segment    (seq_segment),
     .seq_restart    (seq_restart),
@@ -410,6 +413,8 @@
     .ring_count     (ring_count),
     .ring_wrapped   (ring_wrapped),
     .ring_stopped   (ring_stopped),
+    // Slice 1's valid stands for all four slices, which take one valid and run in step
+    .summary_valid  (tu_valid[1]),
     .ctl_arm        (ctl_arm),
     .ctl_segment    (ctl_segment),
     .ctl_freeze     (ctl_freeze),
diff -ru a/rtl/top/acq_config.sv b/rtl/top/acq_config.sv
--- a/rtl/top/acq_config.sv	2026-12-20 22:15:06.879891224 +0000
+++ b/rtl/top/acq_config.sv	2026-12-20 22:31:46.872444840 +0000
@@ -37,7 +37,8 @@
   output logic loading,
   input  logic [2:0] seq_state,
   input  logic [5:0] seg_done,
-  input  logic step_error
+  input  logic step_error,
+  input  logic gap
 );
 
   logic        cmd_req;
@@ -50,7 +51,7 @@
   logic        status_req_sample;
   logic        status_ack;
   logic        status_ack_reg;
-  logic [41:0] status_snapshot;
+  logic [42:0] status_snapshot;
 
   logic [1:0]  shadow_chan_mode;
   logic [1:0]  shadow_format;
@@ -195,7 +196,8 @@
     .loading            (loading),
     .seq_state          (seq_state),
     .seg_done           (seg_done),
-    .step_error         (step_error)
+    .step_error         (step_error),
+    .gap                (gap)
   );
 
 endmodule
diff -ru a/rtl/top/acq_sequencer.sv b/rtl/top/acq_sequencer.sv
--- a/rtl/top/acq_sequencer.sv	2026-12-20 22:15:06.879994987 +0000
+++ b/rtl/top/acq_sequencer.sv	2026-12-20 22:31:46.872635874 +0000
@@ -14,6 +14,7 @@
   output logic [2:0]       seq_state,
   output logic [5:0]       seg_done,
   output logic             step_error,
+  output logic             gap,
 
   // Trigger combiner
   output logic             seq_wait,
@@ -40,6 +41,7 @@
   input  logic [3:0][15:0] ring_count,
   input  logic [3:0]       ring_wrapped,
   input  logic [3:0]       ring_stopped,
+  input  logic             summary_valid,
 
   // Slice control, one register per slice
   output logic [3:0]       ctl_arm,
@@ -216,6 +218,19 @@
     end
   end
 
+  // Note an invalid clock that reached the recording rings, until the next arm. The
+  // clear spans the same four cycles as the step error's, so that clocks that reached
+  // the rings before the arm are not counted.
+  always_ff @(posedge clk_sample or negedge rst_n) begin
+    if (!rst_n) begin
+      gap <= 1'b0;
+    end else if (arm_first | (|arm_flight)) begin
+      gap <= 1'b0;
+    end else if (!summary_valid & !ring_stopped[1]) begin
+      gap <= 1'b1;
+    end
+  end
+
   // Write the trigger into the segment table
   assign table_write     = trig_valid;
   assign table_index     = segment;
diff -ru a/rtl/top/cfg_sample.sv b/rtl/top/cfg_sample.sv
--- a/rtl/top/cfg_sample.sv	2026-12-20 22:15:06.880139858 +0000
+++ b/rtl/top/cfg_sample.sv	2026-12-20 22:31:46.872780459 +0000
@@ -15,7 +15,7 @@
   // status handshake
   input  logic status_req,
   output logic status_ack,
-  output logic [41:0] status_snapshot,
+  output logic [42:0] status_snapshot,
 
   // shadow registers, still while cmd_req is high
   input  logic [1:0] shadow_chan_mode,
@@ -49,7 +49,8 @@
   output logic loading,
   input  logic [2:0] seq_state,
   input  logic [5:0] seg_done,
-  input  logic step_error
+  input  logic step_error,
+  input  logic gap
 );
 
   localparam logic [2:0] STATE_IDLE    = 3'd0;
@@ -311,10 +312,10 @@
 
   // Answer the status handshake
   logic [2:0]  status_state;
-  logic [41:0] status_live;
+  logic [42:0] status_live;
 
   assign status_state = loading ? STATE_LOADING : seq_state;
-  assign status_live  = {clamps, decimation, seg_log2, posttrigger, pretrigger,
+  assign status_live  = {gap, clamps, decimation, seg_log2, posttrigger, pretrigger,
                          seg_done, step_error, loaded, status_state};
 
   always_ff @(posedge clk or negedge rst_n) begin
diff -ru a/rtl/top/reg_block.sv b/rtl/top/reg_block.sv
--- a/rtl/top/reg_block.sv	2026-12-20 22:15:06.880336751 +0000
+++ b/rtl/top/reg_block.sv	2026-12-20 22:31:47.110223330 +0000
@@ -23,7 +23,7 @@
   // status handshake
   output logic status_req,
   input  logic status_ack,
-  input  logic [41:0] status_snapshot,
+  input  logic [42:0] status_snapshot,
 
   // shadow registers
   output logic [1:0] shadow_chan_mode,
@@ -47,12 +47,12 @@
   localparam logic [15:0] ADDR_EFFECTIVE = 16'h00B;
   localparam logic [15:0] ADDR_CLAMPS    = 16'h00C;
 
-  localparam logic [31:0] ID_VALUE = {16'h5043, 8'h01, 8'(TRIGGER_UNITS)};
+  localparam logic [31:0] ID_VALUE = {16'h5043, 8'h02, 8'(TRIGGER_UNITS)};
   localparam logic [31:0] RESULT_IN_RESET = 32'h0001_0000;
   localparam logic [3:0] RELOAD_BITS = 4'b1001;
 
   // Snapshot of a sample domain just out of reset (pretrigger 128, posttrigger 127)
-  localparam logic [41:0] SNAPSHOT_IN_RESET = {6'd0, 5'd0, 4'd0, 8'd127, 8'd128, 11'd0};
+  localparam logic [42:0] SNAPSHOT_IN_RESET = {1'b0, 6'd0, 5'd0, 4'd0, 8'd127, 8'd128, 11'd0};
 
   typedef enum logic [1:0] {
     PORT_IDLE,
@@ -65,7 +65,7 @@
   logic        restore;
   logic        reload_pending;
   logic [31:0] result;
-  logic [41:0] status_copy;
+  logic [42:0] status_copy;
   logic        status_known;
   logic [31:0] read_data;
 
@@ -106,6 +106,18 @@
     end
   end
 
+  // Delay the view of the sample domain's reset by one cycle, so that STATUS[16] changes in
+  // the same cycle as the snapshot copy it goes with
+  logic sample_up_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sample_up_seen <= 1'b0;
+    end else begin
+      sample_up_seen <= sample_up;
+    end
+  end
+
   // Qualify the port and both handshakes
   logic access;
   logic command_busy;
@@ -287,7 +299,8 @@
                                    1'b0, shadow_source.b_unit, 2'd0, shadow_source.b_channel,
                                    1'b0, shadow_source.a_unit, 2'd0, shadow_source.a_channel};
       ADDR_RESULT:    read_data = result;
-      ADDR_STATUS:    read_data = {15'd0, !sample_up, 2'd0, status_copy[10:5], 3'd0, status_copy[4:0]};
+      ADDR_STATUS:    read_data = {15'd0, !sample_up_seen, 2'd0, status_copy[10:5],
+                                   2'd0, status_copy[42], status_copy[4:0]};
       ADDR_EFFECTIVE: read_data = {3'd0, status_copy[35:31], 4'd0, status_copy[30:27],
                                    status_copy[26:19], status_copy[18:11]};
       ADDR_CLAMPS:    read_data = {26'd0, status_copy[41:36]};
