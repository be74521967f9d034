diff -ru a/tb/acq_tb_pkg.sv b/tb/acq_tb_pkg.sv
--- a/tb/acq_tb_pkg.sv	2026-12-20 22:51:35.604008465 +0000
+++ b/tb/acq_tb_pkg.sv	2026-12-20 22:52:35.650234395 +0000
@@ -59,6 +59,11 @@
   localparam logic [15:0] REG_EFFECTIVE = 16'h00B;
   localparam logic [15:0] REG_CLAMPS = 16'h00C;
 
+  // ID of release 1.2
+  function automatic logic [31:0] id_value();
+    return {16'h5043, 8'h02, 8'(acq_pkg::TRIGGER_UNITS)};
+  endfunction
+
   localparam int CMD_APPLY = 1;
   localparam int CMD_ARM = 2;
   localparam int CMD_ABORT = 4;
@@ -253,6 +258,77 @@
   int ready_mode = READY_HIGH;
   int ready_percent = 50;
 
+  // Gap flag bookkeeping. STATUS[5] may read 1 only after an invalid clock at a pin cycle at or
+  // after gap_window_start, which an ARM sets and a sample reset clears (-1).
+  bit     invalid_driven;
+  longint last_invalid_cycle;
+  longint gap_window_start = -1;
+  bit     command_had_arm;
+  longint command_request;
+  int     gap_reads_checked;
+  int     in_reset_reads_checked;
+
+  // ARM arrival at the sequencer, from the bound check when it is built in
+  bit              arm_arrival_watched;
+  int              arm_arrivals;
+  longint unsigned arm_arrival_cycle;
+
+  // Last sample reset at the pin, for the snapshot that the register domain still holds
+  realtime sample_reset_start = -1.0;
+  realtime sample_reset_end = -1.0;
+  bit      sample_reset_active;
+  bit      sample_reset_shown;
+  bit      stale_flag_allowed;
+
+  // Snapshot age bound, nine register clocks and six sample clocks
+  function automatic realtime snapshot_age_bound();
+    return (9 * 20.0 + 6 * period_ns) * 1ns;
+  endfunction
+
+  function automatic bit gap_flag_allowed();
+    return gap_window_start >= 0 && invalid_driven && last_invalid_cycle >= gap_window_start;
+  endfunction
+
+  // Note a sample reset at the pin. Until the register domain shows it, reads may return the
+  // snapshot from before it, and with it a flag that was allowed then.
+  function automatic void note_sample_reset_start();
+    stale_flag_allowed = gap_flag_allowed() ||
+                         (stale_flag_allowed && !sample_reset_shown &&
+                          (sample_reset_active || $realtime <= sample_reset_end + snapshot_age_bound()));
+    sample_reset_start = $realtime;
+    sample_reset_active = 1'b1;
+    sample_reset_shown = 1'b0;
+    gap_window_start = -1;
+  endfunction
+
+  function automatic void note_sample_reset_end();
+    sample_reset_end = $realtime;
+    sample_reset_active = 1'b0;
+  endfunction
+
+  // Check a STATUS read taken at a register clock edge. While STATUS[16] is set the rest reads 0.
+  // A flag from before a sample reset may stay only until the register domain shows the reset,
+  // or, for a reset that it never shows, until the first snapshot taken after the reset.
+  function automatic void check_gap_flag(logic [31:0] status, realtime taken);
+    bit after_reset;
+    gap_reads_checked++;
+    after_reset = sample_reset_start >= 0 && taken >= sample_reset_start;
+    if (status[16]) begin
+      in_reset_reads_checked++;
+      if (after_reset) sample_reset_shown = 1'b1;
+      if (status != 32'h00010000) begin
+        fail($sformatf("STATUS 0x%08h shows the sample domain in reset, yet is not 0 apart from bit 16", status));
+      end
+    end else if (status[5] && !gap_flag_allowed()) begin
+      if (!stale_flag_allowed || (after_reset && sample_reset_shown)) begin
+        fail($sformatf("STATUS 0x%08h shows the gap flag with no invalid clock since the last ARM taken", status));
+      end else if (after_reset && !sample_reset_active && taken > sample_reset_end + snapshot_age_bound()) begin
+        fail($sformatf("STATUS 0x%08h still shows the gap flag from before a sample reset %0.1f ns after the reset ended, beyond the snapshot age bound of %0.1f ns",
+                       status, (taken - sample_reset_end) / 1ns, snapshot_age_bound() / 1ns));
+      end
+    end
+  endfunction
+
   // Timestamp zero cycle, set at each sample-domain reset release
   longint unsigned timestamp_zero;
 
diff -ru a/tb/acq_tests_pkg.sv b/tb/acq_tests_pkg.sv
--- a/tb/acq_tests_pkg.sv	2026-12-20 22:51:35.604081854 +0000
+++ b/tb/acq_tests_pkg.sv	2026-12-20 23:18:57.582028168 +0000
@@ -34,6 +34,10 @@
     // Sample clock in which the last sample reset was asserted
     longint unsigned sample_reset_cycle;
 
+    // Pin cycles of the last gap that drive_gap put on the converters
+    longint unsigned gap_first;
+    longint unsigned gap_last;
+
     function new(virtual acq_tb_if pins);
       this.pins = pins;
       registers = new(pins);
@@ -70,10 +74,12 @@
       #(acq_tb_pkg::period_ns / 4.0 * 1ns);
       pins.rst_sample_n = 1'b0;
       sample_reset_cycle = cycle;
+      note_sample_reset_start();
       triggers.reset();
       clocks(length);
       #(acq_tb_pkg::period_ns / 4.0 * 1ns);
       pins.rst_sample_n = 1'b1;
+      note_sample_reset_end();
       timestamp_zero = cycle + 2;
     endtask
 
@@ -1191,7 +1197,7 @@
 
       // Identity and defaults
       registers.read(REG_ID, value);
-      check_value("ID", value, {16'h5043, 8'h01, 8'(acq_pkg::TRIGGER_UNITS)});
+      check_value("ID", value, id_value());
       registers.read(REG_CONTROL, value);
       check_value("CONTROL default", value, 0);
       registers.read(REG_SEGMENTS, value);
@@ -1205,7 +1211,7 @@
       registers.read(REG_CLAMPS, value);
       check_value("CLAMPS default", value, 0);
       read_status(value);
-      check_value("STATUS default", value & 32'h1001f, 32'h8);
+      check_value("STATUS default", value & 32'h1003f, 32'h8);
       for (int c = 0; c < 4; c++) begin
         for (int u = 0; u < trigger_units; u++) begin
           for (int r = 0; r < 3; r++) begin
@@ -1255,7 +1261,7 @@
       // Read-only registers ignore writes, unmapped addresses read 0
       registers.write(REG_ID, 32'hffffffff);
       registers.read(REG_ID, value);
-      check_value("ID after a write", value, {16'h5043, 8'h01, 8'(acq_pkg::TRIGGER_UNITS)});
+      check_value("ID after a write", value, id_value());
       registers.write(REG_EFFECTIVE, 32'hffffffff);
       registers.read(REG_EFFECTIVE, value);
       check_value("EFFECTIVE after a write", value, 32'h00007f80);
@@ -1507,7 +1513,7 @@
       reg_reset(5);
       registers.access(1'b0, REG_ID, '0, value, done);
       if (!done) fail("read of ID in the first cycle after the register reset not completed");
-      check_value("ID read in the first cycle after the register reset", value, {16'h5043, 8'h01, 8'(acq_pkg::TRIGGER_UNITS)});
+      check_value("ID read in the first cycle after the register reset", value, id_value());
       registers.read(REG_CONTROL, value);
       check_value("CONTROL after the register reset", value, 0);
       registers.read(REG_RESULT, value);
@@ -1776,13 +1782,16 @@
         push_noise_clocks(40);
       end
       finish(settings);
+      expect_gap("after records with gaps on adc1", 1, STATE_IDLE);
 
       // A glitch spanning gaps: gap samples are not counted
       settings = make_settings(MODE_FOUR, FORMAT_SAMPLE, 0, 1, 2, 6);
       settings.units[1][0] = make_unit(TYPE_GLITCH, 0, LOWER, UPPER, 4);
       settings.a_channel = 1;
       apply(settings);
+      expect_gap("after an APPLY", 1, STATE_IDLE);
       arm();
+      expect_gap("right after the next ARM", 0, STATE_WAIT);
       push_noise_clocks(16);
       for (int s = 0; s < 2; s++) begin
         put(1, LOW, 14);
@@ -1796,6 +1805,7 @@
         push_noise_clocks(40);
       end
       finish(settings);
+      expect_gap("after records with gaps on adc2 and on all four", 1, STATE_IDLE);
 
       // Random gaps on one converter at a time, and on random sets
       background = BACKGROUND_WAVE;
@@ -1809,6 +1819,7 @@
         arm();
         finish(settings);
         gap_percent = 0;
+        expect_gap("after a record with random gaps", 1, STATE_IDLE);
       end
 
       // A gap every seventh clock falls at each slot of a 16-clock word in turn
@@ -1820,6 +1831,7 @@
       arm();
       finish(settings);
       gap_period = 0;
+      expect_gap("after a record with a gap every seventh clock", 1, STATE_IDLE);
     endtask
 
     // Trigger point within a ring word at d = 4 (clock count in the header)
@@ -2395,6 +2407,598 @@
       if (step_faults_done != 2) fail($sformatf("%0d of 2 step faults put on the slices; the run needs the step fault module", step_faults_done));
     endtask
 
+    // Gap flag helpers
+
+    // Queue a gap of count clocks on one converter, or on all four for -1, and return its tag
+    function int push_tagged_gap(int count, int converter);
+      int tag;
+      tag = next_tag++;
+      for (int i = 0; i < count; i++) begin
+        frame_t frame;
+        for (int c = 0; c < 4; c++) frame.data[c] = random_word();
+        frame.valid = (converter >= 0) ? ~(4'b1 << converter) : 4'b0000;
+        frame.tag = (i == 0) ? tag : 0;
+        frames.push_back(frame);
+      end
+      return tag;
+    endfunction
+
+    // Sample clocks from the last clock of a gap until a STATUS read must show it. The flag is set
+    // five clocks after the pins, and the snapshot may then be up to 218.7 ns old.
+    function int settle_clocks();
+      return 5 + int'($ceil(218.7 / acq_tb_pkg::period_ns)) + 2;
+    endfunction
+
+    // Drive a gap at once and wait until STATUS must show its effect
+    task drive_gap(int count, int converter, string where);
+      int tag;
+      string pins_held;
+      pins_held = "all four valids";
+      if (converter >= 0) pins_held = $sformatf("adc%0d_valid", converter);
+      drain();
+      tag = push_tagged_gap(count, converter);
+      drain();
+      gap_first = tag_cycle[tag];
+      gap_last = gap_first + count - 1;
+      note($sformatf("gap of %0d clock(s) on %s in cycles %0d to %0d, %s", count, pins_held, gap_first, gap_last, where));
+      clocks(settle_clocks());
+    endtask
+
+    // Read STATUS and hold the gap flag and the state to what is expected
+    task expect_gap(string when, bit expected, int state);
+      logic [31:0] status;
+      read_status(status);
+      check_value($sformatf("STATUS[5] %s", when), status[5], expected);
+      check_value($sformatf("STATUS state %s", when), status[2:0], state);
+      note($sformatf("STATUS 0x%08h %s", status, when));
+    endtask
+
+    // Queue a rising edge on channel 0 after some clocks of noise
+    function void push_rising_edge(int noise_clocks);
+      push_noise_clocks(noise_clocks);
+      put(0, LOW, per_channel());
+      put_noise(0, 5);
+      aim_at(here(0));
+      put(0, HIGH, 3);
+      flush_aimed();
+    endfunction
+
+    // Gaps before, during and after recording, and the commands that keep or clear the flag
+    task test_gap_flag();
+      settings_t settings;
+      logic [31:0] value;
+      int waited;
+      background = BACKGROUND_NOISE;
+      ready_mode = READY_HIGH;
+
+      // Gaps before the first ARM
+      drive_gap(3, -1, "before the first ARM");
+      drive_gap(1, 2, "before the first ARM");
+      expect_gap("after gaps before the first ARM", 0, STATE_IDLE);
+
+      // Gap well before the ARM, then recording without a gap
+      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 0, 128, 127);
+      apply(settings);
+      drive_gap(4, 1, "before the ARM");
+      arm();
+      if (gap_last + 6 > arm_request) fail("the gap before the ARM was not well before its request");
+      expect_gap("after a gap well before the ARM", 0, STATE_WAIT);
+      clocks(300);
+      expect_gap("after 300 clocks recorded without a gap", 0, STATE_WAIT);
+
+      // Gaps while recording in each channel mode, kept by ABORT and APPLY
+      for (int mode = MODE_ONE; mode <= MODE_FOUR; mode++) begin
+        int converter;
+        int length;
+        converter = (mode == MODE_ONE) ? 3 : (mode == MODE_TWO) ? 0 : -1;
+        length = (mode == MODE_ONE) ? 1 : (mode == MODE_TWO) ? 2 : 4;
+        if (mode != MODE_ONE) begin
+          command(CMD_ABORT, value);
+          check_value("RESULT after ABORT in WAIT", value, 4);
+          expect_gap("after an ABORT", 1, STATE_IDLE);
+          settings = make_settings(mode, mode == MODE_TWO ? FORMAT_HIRES : FORMAT_SAMPLE, mode == MODE_TWO ? 2 : 4, 2, 4, 8);
+          apply(settings);
+          expect_gap("after an APPLY", 1, STATE_IDLE);
+          arm();
+          expect_gap("right after the next ARM", 0, STATE_WAIT);
+        end
+        drive_gap(length, converter, $sformatf("recording in %0d-channel mode", channels_in_mode(mode)));
+        expect_gap($sformatf("after a gap while recording in %0d-channel mode", channels_in_mode(mode)), 1, STATE_WAIT);
+      end
+
+      // Refused commands leave the flag set
+      command(CMD_ARM, value);
+      check_value("RESULT after ARM in WAIT", value, 32'h200);
+      expect_gap("after an ARM refused in WAIT", 1, STATE_WAIT);
+      command(CMD_APPLY, value);
+      check_value("RESULT after APPLY in WAIT", value, 32'h100);
+      expect_gap("after an APPLY refused in WAIT", 1, STATE_WAIT);
+      command(CMD_ABORT, value);
+      check_value("RESULT after ABORT in WAIT", value, 4);
+      command(CMD_ABORT, value);
+      check_value("RESULT after ABORT in IDLE", value, 32'h400);
+      expect_gap("after an ABORT refused in IDLE", 1, STATE_IDLE);
+
+      // The next ARM clears the flag, and gaps after an ABORT do not set it
+      arm();
+      expect_gap("right after the next ARM", 0, STATE_WAIT);
+      command(CMD_ABORT, value);
+      check_value("RESULT after ABORT in WAIT", value, 4);
+      drive_gap(3, -1, "after an ABORT");
+      expect_gap("after a gap between an ABORT and the next ARM", 0, STATE_IDLE);
+      clocks(50);
+      if (beats.size() != 0 || trigger_events.size() != 0) fail("readout or trigger with every unit off");
+
+      // Gap in POST sets the flag, and an ARM refused in READOUT keeps it. At d = 8 a word takes
+      // 256 clocks, so POST lasts well over the time the poll and the gap need.
+      settings = make_settings(MODE_FOUR, FORMAT_SAMPLE, 8, 0, 2, 6);
+      settings.units[0][0] = make_unit(TYPE_RISING);
+      apply(settings);
+      ready_mode = READY_LOW;
+      arm();
+      expect_gap("right after the ARM", 0, STATE_WAIT);
+      push_rising_edge(3 * 256);
+      wait_state(STATE_POST);
+      drive_gap(2, 1, "in POST");
+      if (trigger_events.size() != 1) fail("no trig_valid before the gap in POST");
+      else if (gap_last > trigger_events[0].cycle - 9 + 1000) fail("the gap in POST came too late in the posttrigger words");
+      expect_gap("after a gap in POST", 1, STATE_POST);
+      wait_state(STATE_READOUT);
+      command(CMD_ARM, value);
+      check_value("RESULT after ARM in READOUT", value, 32'h200);
+      expect_gap("after an ARM refused in READOUT", 1, STATE_READOUT);
+      ready_mode = READY_HIGH;
+      finish(settings);
+      expect_gap("after the readout of a record with a gap", 1, STATE_IDLE);
+
+      // Gaps in READOUT and after it do not set the flag
+      ready_mode = READY_LOW;
+      arm();
+      expect_gap("right after the next ARM", 0, STATE_WAIT);
+      push_rising_edge(3 * 256);
+      wait_state(STATE_READOUT);
+      drive_gap(4, -1, "in READOUT");
+      expect_gap("after a gap in READOUT", 0, STATE_READOUT);
+      command(CMD_ARM, value);
+      check_value("RESULT after ARM in READOUT", value, 32'h200);
+      expect_gap("after an ARM refused in READOUT", 0, STATE_READOUT);
+      ready_mode = READY_HIGH;
+      finish(settings);
+      drive_gap(2, 2, "in IDLE after the readout");
+      expect_gap("after a gap in IDLE after the readout", 0, STATE_IDLE);
+
+      // Gap while the second segment records
+      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 1, 4, 8);
+      settings.units[0][0] = make_unit(TYPE_RISING);
+      apply(settings);
+      arm();
+      push_rising_edge(16);
+      waited = 0;
+      forever begin
+        read_status(value);
+        if (value[2:0] == 3'(STATE_WAIT) && value[13:8] == 1) break;
+        waited++;
+        if (waited > 500) begin
+          fail($sformatf("STATUS stays 0x%08h, WAIT of the second segment expected", value));
+          break;
+        end
+      end
+      check_value("STATUS[5] in WAIT of the second segment, before any gap", value[5], 0);
+      drive_gap(1, 0, "recording the second segment");
+      expect_gap("after a gap in the second segment", 1, STATE_WAIT);
+      push_rising_edge(16);
+      finish(settings);
+      expect_gap("after the readout of two segments", 1, STATE_IDLE);
+      arm();
+      expect_gap("right after the next ARM", 0, STATE_WAIT);
+      push_rising_edge(16);
+      push_rising_edge(60);
+      finish(settings);
+      expect_gap("after the readout of two segments without a gap", 0, STATE_IDLE);
+    endtask
+
+    // ARMs with a gap swept over their arrival in cycle a. Clocks a - 5 to a - 2 are ignored, and
+    // a - 1 is the first that counts. The bench knows a only where the bound checks are built in;
+    // elsewhere it holds gaps before the request and after the acknowledge alone.
+    task test_gap_arm();
+      settings_t settings;
+      logic [31:0] value;
+      logic [31:0] status;
+      int single_seen [int];
+      int four_seen [int];
+      int exact;
+      int bounded;
+      background = BACKGROUND_NOISE;
+      ready_mode = READY_HIGH;
+      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 0, 128, 127);
+      apply(settings);
+      arm();
+      drive_gap(1, -1, "to set the flag");
+      command(CMD_ABORT, value);
+      check_value("RESULT after ABORT", value, 4);
+      exact = 0;
+      bounded = 0;
+
+      // Sweep each gap length over 16 leads, again while the offsets around a are not all reached
+      for (int round = 0; round < 2; round++) begin
+        for (int pass = 0; pass < 4; pass++) begin
+          for (int lead = 0; lead < 16; lead++) begin
+            int length;
+            int tag;
+            int arrivals;
+            longint offset;
+
+            // Queue the gap, then give the ARM with the flag set
+            length = (round == 0) ? 1 : 4;
+            expect_gap("before the swept ARM", 1, STATE_IDLE);
+            drain();
+            clocks(pass);
+            push_noise_clocks(lead);
+            tag = push_tagged_gap(length, -1);
+            arrivals = arm_arrivals;
+            arm();
+            drain();
+            gap_first = tag_cycle[tag];
+            gap_last = gap_first + length - 1;
+            clocks(settle_clocks());
+            read_status(status);
+            check_value("STATUS state after the swept ARM", status[2:0], STATE_WAIT);
+
+            // Hold the flag to the arrival cycle, or to the port bounds
+            if (arm_arrival_watched) begin
+              if (arm_arrivals != arrivals + 1) begin
+                fail($sformatf("%0d ARM arrivals seen for one ARM", arm_arrivals - arrivals));
+              end else begin
+                offset = longint'(gap_last) - longint'(arm_arrival_cycle);
+                if (round == 0) single_seen[int'(offset)]++;
+                else four_seen[int'(offset)]++;
+                exact++;
+                if (status[5] != (offset >= -1)) begin
+                  fail($sformatf("STATUS[5] is %0b after a gap of %0d clocks ending in cycle %s of an ARM that arrived in cycle a = %0d",
+                                 status[5], length, relative(offset), arm_arrival_cycle));
+                end
+              end
+            end else if (gap_last + 1 < arm_request) begin
+              bounded++;
+              check_value("STATUS[5] after a gap that ended before the ARM's request", status[5], 0);
+            end else if (gap_first > arm_ack) begin
+              bounded++;
+              check_value("STATUS[5] after a gap that began after the ARM's acknowledge", status[5], 1);
+            end
+
+            // Set the flag again for the next ARM
+            drive_gap(1, -1, "to set the flag again");
+            expect_gap("after a gap while recording", 1, STATE_WAIT);
+            command(CMD_ABORT, value);
+            check_value("RESULT after ABORT", value, 4);
+          end
+          if (!arm_arrival_watched) break;
+          if (round == 0 && single_seen.exists(-6) && single_seen.exists(-5) && single_seen.exists(-4) &&
+              single_seen.exists(-3) && single_seen.exists(-2) && single_seen.exists(-1) && single_seen.exists(0)) break;
+          if (round == 1 && four_seen.exists(-2) && four_seen.exists(-1)) break;
+        end
+      end
+
+      // The sweep must reach both sides of a - 1
+      if (arm_arrival_watched) begin
+        string line;
+        line = "";
+        foreach (single_seen[offset]) line = {line, $sformatf(" %s:%0d", relative(offset), single_seen[offset])};
+        note($sformatf("single-clock gaps at:%s", line));
+        line = "";
+        foreach (four_seen[offset]) line = {line, $sformatf(" %s:%0d", relative(offset), four_seen[offset])};
+        note($sformatf("four-clock gaps ending at:%s", line));
+        for (int offset = -6; offset <= 0; offset++) begin
+          if (!single_seen.exists(offset)) fail($sformatf("no single-clock gap at %s in the sweep", relative(offset)));
+        end
+        for (int offset = -2; offset <= -1; offset++) begin
+          if (!four_seen.exists(offset)) fail($sformatf("no four-clock gap ending at %s in the sweep", relative(offset)));
+        end
+        note($sformatf("gap sweep over the ARM: %0d checked against the arrival cycle", exact));
+      end else begin
+        note($sformatf("gap sweep over the ARM: %0d checked against the request and the acknowledge, arrival unknown", bounded));
+        if (bounded == 0) fail("no gap of the sweep fell outside the ARM's handshake");
+      end
+    endtask
+
+    // Reads around a sample reset, by register clock edge after the anchor. A read takes four
+    // register clocks, so four passes over the same reset, each one clock later, read every edge.
+    localparam int SWEEP_READS = 12;
+    localparam int SWEEP_FIRST = 2;
+    localparam int SWEEP_LAST = 4 * SWEEP_READS + 1;
+
+    logic [31:0] sweep_trace [int];
+    realtime     sweep_time [int];
+
+    // Run one pass of a sweep. The two clocks return to the same phase every 400 sample clocks
+    // (2,580 ns, 129 register clocks), so anchoring there gives every pass the same edges.
+    task sweep_pass(settings_t settings, int length, int anchor_phase, logic [15:0] address, int read_offset,
+                    output realtime reset_start, output realtime reset_end);
+      longint unsigned anchor;
+      realtime anchor_time;
+      drain();
+      @(posedge pins.clk_sample);
+      while (cycle % 400 != anchor_phase) @(posedge pins.clk_sample);
+      anchor = reg_cycle;
+      anchor_time = $realtime;
+      fork
+        begin
+          clocks(4);
+          sample_reset(length);
+        end
+        begin
+          logic [31:0] value;
+          reg_clocks(read_offset);
+          for (int r = 0; r < SWEEP_READS; r++) begin
+            int at;
+            registers.read(address, value);
+            at = int'(registers.taken_reg_cycle - anchor);
+            if (!sweep_trace.exists(at)) begin
+              sweep_trace[at] = value;
+              sweep_time[at] = registers.taken_time - anchor_time;
+            end else if (address == REG_STATUS && sweep_trace[at][16] != value[16]) begin
+              fail($sformatf("STATUS[16] differs between two passes at register clock %0d of the same sample reset of %0d clock(s)",
+                             at, length));
+            end
+          end
+        end
+      join
+      reset_start = sample_reset_start - anchor_time;
+      reset_end = sample_reset_end - anchor_time;
+      triggers.configure(settings);
+      wait_state(STATE_IDLE);
+    endtask
+
+    // Sweep STATUS over a sample reset with the flag set, and return the edges of STATUS[16]
+    task sweep_status(settings_t settings, int length, int anchor_phase, output int first, output int last);
+      logic [31:0] held;
+      logic [31:0] value;
+      realtime reset_start;
+      realtime reset_end;
+      string line;
+      sweep_trace.delete();
+      sweep_time.delete();
+
+      // Five passes, the last repeating the first one read later
+      for (int pass = 0; pass < 5; pass++) begin
+        arm();
+        expect_gap("right after the ARM", 0, STATE_WAIT);
+        drive_gap(1, 3, "recording");
+        read_status(value);
+        check_value($sformatf("STATUS[5] before a sample reset of %0d clock(s)", length), value[5], 1);
+        if (pass == 0) held = value;
+        else check_value($sformatf("STATUS before a sample reset of %0d clock(s)", length), value, held);
+        sweep_pass(settings, length, anchor_phase, REG_STATUS, pass, reset_start, reset_end);
+        expect_gap("after the reload", 0, STATE_IDLE);
+      end
+
+      // Find the STATUS[16] window
+      first = -1;
+      last = -1;
+      line = "";
+      for (int at = SWEEP_FIRST; at <= SWEEP_LAST; at++) begin
+        if (!sweep_trace.exists(at)) begin
+          fail($sformatf("no STATUS read at register clock %0d of a sample reset of %0d clock(s)", at, length));
+          continue;
+        end
+        if (at == SWEEP_FIRST || sweep_trace[at] != sweep_trace[at - 1]) line = {line, $sformatf(" %0d:%08h", at, sweep_trace[at])};
+        if (sweep_trace[at][16]) begin
+          if (first < 0) first = at;
+          else if (at != last + 1) fail($sformatf("STATUS[16] sets twice in a sample reset of %0d clock(s)", length));
+          last = at;
+        end
+      end
+      note($sformatf("STATUS by register clock, sample reset of %0d clock(s) from %0.2f to %0.2f ns:%s",
+                     length, reset_start / 1ns, reset_end / 1ns, line));
+
+      // Check a reset that was seen
+      if (first >= 0) begin
+        note($sformatf("STATUS[16] read 1 from %0.2f to %0.2f ns", sweep_time[first] / 1ns, sweep_time[last] / 1ns));
+        for (int at = SWEEP_FIRST; at <= SWEEP_LAST; at++) begin
+          if (!sweep_trace.exists(at)) continue;
+          value = sweep_trace[at];
+          if (at < first) begin
+            check_value($sformatf("STATUS at register clock %0d, before STATUS[16] sets in a sample reset of %0d clock(s)", at, length),
+                        value, held);
+          end else if (at <= last) begin
+            check_value($sformatf("STATUS at register clock %0d, STATUS[16] set in a sample reset of %0d clock(s)", at, length),
+                        value, 32'h00010000);
+          end else begin
+            check_value($sformatf("STATUS[5] at register clock %0d, after STATUS[16] cleared in a sample reset of %0d clock(s)", at, length),
+                        value[5], 0);
+          end
+        end
+        if (last == SWEEP_LAST) fail($sformatf("STATUS[16] still set at the end of the sweep of a sample reset of %0d clock(s)", length));
+      end else begin
+
+        // Check a reset that was not seen against the snapshot age bound
+        if (length * acq_tb_pkg::period_ns >= 2 * 20.0) begin
+          fail($sformatf("sample reset of %0.2f ns, two register clocks or more, never shown by STATUS[16]", length * acq_tb_pkg::period_ns));
+        end
+        for (int at = SWEEP_FIRST; at <= SWEEP_LAST; at++) begin
+          if (!sweep_trace.exists(at)) continue;
+          value = sweep_trace[at];
+          if (value[5] && sweep_time[at] > reset_end + snapshot_age_bound()) begin
+            fail($sformatf("STATUS 0x%08h at register clock %0d, %0.1f ns after a sample reset of %0d clock(s) that was not seen, keeps the flag beyond the snapshot age bound",
+                           value, at, (sweep_time[at] - reset_end) / 1ns, length));
+          end
+          if (value != held && value[5]) begin
+            fail($sformatf("STATUS 0x%08h at register clock %0d after a sample reset of %0d clock(s) is neither the last snapshot nor clear of the flag",
+                           value, at, length));
+          end
+        end
+      end
+    endtask
+
+    // Sweep EFFECTIVE or CLAMPS over the same reset, against the STATUS[16] window
+    task sweep_copy(settings_t settings, int length, int anchor_phase, logic [15:0] address, int first, int last);
+      effective_t eff;
+      logic [31:0] held;
+      logic [31:0] in_reset;
+      logic [31:0] expected;
+      logic [31:0] value;
+      realtime reset_start;
+      realtime reset_end;
+      string name;
+      string line;
+      eff = effective_of(settings);
+      name = (address == REG_EFFECTIVE) ? "EFFECTIVE" : "CLAMPS";
+      expected = (address == REG_EFFECTIVE) ?
+                 {3'b0, 5'(eff.decimation), 4'b0, 4'(eff.seg_log2), 8'(eff.posttrigger), 8'(eff.pretrigger)} : 32'(eff.clamps);
+      in_reset = (address == REG_EFFECTIVE) ? 32'h00007f80 : 32'h0;
+      if (expected == in_reset) fail($sformatf("%s of the sweep's settings equals its in-reset value", name));
+      sweep_trace.delete();
+      sweep_time.delete();
+      for (int pass = 0; pass < 4; pass++) begin
+        registers.read(address, held);
+        check_value($sformatf("%s before a sample reset of %0d clock(s)", name, length), held, expected);
+        sweep_pass(settings, length, anchor_phase, address, pass, reset_start, reset_end);
+      end
+      line = "";
+      for (int at = SWEEP_FIRST; at <= SWEEP_LAST; at++) begin
+        if (!sweep_trace.exists(at)) begin
+          fail($sformatf("no %s read at register clock %0d of a sample reset of %0d clock(s)", name, at, length));
+          continue;
+        end
+        value = sweep_trace[at];
+        if (at == SWEEP_FIRST || value != sweep_trace[at - 1]) line = {line, $sformatf(" %0d:%08h", at, value)};
+        if (first >= 0 && at < first) begin
+          check_value($sformatf("%s at register clock %0d, before STATUS[16] sets", name, at), value, expected);
+        end else if (first >= 0 && at <= last) begin
+          check_value($sformatf("%s at register clock %0d, STATUS[16] set", name, at), value, in_reset);
+        end else if (value != in_reset && value != expected) begin
+          fail($sformatf("%s 0x%08h at register clock %0d after a sample reset of %0d clock(s)", name, value, at, length));
+        end
+      end
+      note($sformatf("%s by register clock, sample reset of %0d clock(s):%s", name, length, line));
+    endtask
+
+    // Short sample resets with the flag set, each read at every register clock around it. A reset
+    // shorter than about a register clock can end before the register domain has seen it.
+    task test_gap_short_resets();
+      settings_t settings;
+      int lengths [$];
+      int seen;
+      lengths = '{1, 2, 3, 4, 6, 8, 12, 20};
+      background = BACKGROUND_NOISE;
+      ready_mode = READY_HIGH;
+
+      // Clamped settings, so that EFFECTIVE and CLAMPS differ from their in-reset values
+      settings = make_settings(3, FORMAT_SAMPLE, 0, 1, 200, 3);
+      apply(settings);
+      seen = 0;
+      foreach (lengths[i]) begin
+        int first;
+        int last;
+        int anchor_phase;
+        anchor_phase = (97 * i) % 400;
+        sweep_status(settings, lengths[i], anchor_phase, first, last);
+        if (first >= 0) seen++;
+        if (i % 3 == 0) begin
+          sweep_copy(settings, lengths[i], anchor_phase, REG_EFFECTIVE, first, last);
+          sweep_copy(settings, lengths[i], anchor_phase, REG_CLAMPS, first, last);
+        end
+      end
+      note($sformatf("%0d of %0d short sample resets seen by the register domain, %0d STATUS reads with STATUS[16] set",
+                     seen, lengths.size(), in_reset_reads_checked));
+    endtask
+
+    // Cycle relative to the ARM's arrival a
+    function string relative(longint offset);
+      if (offset == 0) return "a";
+      if (offset < 0) return $sformatf("a-%0d", -offset);
+      return $sformatf("a+%0d", offset);
+    endfunction
+
+    // Gap flag across resets of either domain, and the release 1.2 identity
+    task test_gap_resets();
+      settings_t settings;
+      logic [31:0] value;
+      bit done;
+      background = BACKGROUND_NOISE;
+      ready_mode = READY_HIGH;
+
+      registers.read(REG_ID, value);
+      check_value("ID", value, id_value());
+      if (acq_pkg::TRIGGER_UNITS == 5) check_value("ID with five trigger units", value, 32'h50430205);
+
+      // Sample reset in mid-traffic: 0 during it and from the first read after it
+      settings = make_settings(MODE_TWO, FORMAT_SAMPLE, 1, 0, 128, 127);
+      apply(settings);
+      arm();
+      drive_gap(2, 1, "recording");
+      expect_gap("before the sample reset", 1, STATE_WAIT);
+      gap_percent = 20;
+      gap_converter = -1;
+      fork
+        sample_reset(100);
+        begin
+          reg_clocks(6);
+          registers.read(REG_STATUS, value);
+          check_value("STATUS during the sample reset", value, 32'h10000);
+          note($sformatf("STATUS 0x%08h during the sample reset", value));
+        end
+      join
+      registers.read(REG_STATUS, value);
+      check_value("STATUS[5] in the first read after the sample reset", value[5], 0);
+      note($sformatf("STATUS 0x%08h in the first read after the sample reset", value));
+      triggers.configure(settings);
+      wait_state(STATE_IDLE);
+      expect_gap("after the reload, with random gaps", 0, STATE_IDLE);
+      clocks(200);
+      expect_gap("after 200 more clocks with random gaps and no ARM", 0, STATE_IDLE);
+      gap_percent = 0;
+
+      // Register reset with the flag set: the read in its first cycle waits for a fresh snapshot
+      arm();
+      drive_gap(2, 0, "recording");
+      expect_gap("before the register reset", 1, STATE_WAIT);
+      reg_reset(5);
+      registers.access(1'b0, REG_STATUS, '0, value, done);
+      if (!done) fail("read of STATUS in the first cycle after the register reset not completed");
+      if (registers.delay < 3) fail($sformatf("read of STATUS in the first cycle after the register reset acknowledged after %0d register clocks, not held", registers.delay));
+      check_value("STATUS[5] read in the first cycle after the register reset", value[5], 1);
+      check_value("STATUS state read in the first cycle after the register reset", value[2:0], STATE_WAIT);
+      note($sformatf("STATUS 0x%08h in the first cycle after the register reset, acknowledged after %0d register clocks", value, registers.delay));
+      registers.read(REG_RESULT, value);
+      check_value("RESULT after the register reset", value, 0);
+      registers.read(REG_ID, value);
+      check_value("ID after the register reset", value, id_value());
+
+      // Register reset with the flag clear
+      command(CMD_ABORT, value);
+      check_value("RESULT after ABORT", value, 4);
+      expect_gap("after an ABORT", 1, STATE_IDLE);
+      arm();
+      expect_gap("right after the next ARM", 0, STATE_WAIT);
+      reg_reset(5);
+      registers.access(1'b0, REG_STATUS, '0, value, done);
+      if (!done) fail("read of STATUS in the first cycle after the register reset not completed");
+      check_value("STATUS[5] read in the first cycle after a register reset without a gap", value[5], 0);
+      check_value("STATUS state read in the first cycle after the register reset", value[2:0], STATE_WAIT);
+      note($sformatf("STATUS 0x%08h in the first cycle after a register reset without a gap", value));
+
+      // Gap while the register domain is in reset
+      fork
+        reg_reset(10);
+        begin
+          int tag;
+          clocks(8);
+          tag = push_tagged_gap(2, 2);
+          drain();
+          if (pins.rst_reg_n) fail("the gap was not driven inside the register reset");
+          note($sformatf("gap of 2 clocks on adc2_valid in cycle %0d, inside the register reset", tag_cycle[tag]));
+        end
+      join
+      registers.access(1'b0, REG_STATUS, '0, value, done);
+      if (!done) fail("read of STATUS in the first cycle after the register reset not completed");
+      check_value("STATUS[5] after a gap inside the register reset", value[5], 1);
+      note($sformatf("STATUS 0x%08h in the first cycle after a register reset with a gap inside it", value));
+      command(CMD_ABORT, value);
+      check_value("RESULT after ABORT", value, 4);
+      expect_gap("at the end", 1, STATE_IDLE);
+    endtask
+
     // Check EFFECTIVE against the model before a long record
     task check_effective(settings_t settings);
       logic [31:0] value;
@@ -2476,6 +3080,10 @@
         "valid_gaps": test_valid_gaps();
         "trigger_point": test_trigger_point();
         "units": test_units();
+        "gap_flag": test_gap_flag();
+        "gap_arm": test_gap_arm();
+        "gap_resets": test_gap_resets();
+        "gap_short_resets": test_gap_short_resets();
         "step_error": test_step_error();
         "long_segments": test_long_segments();
         "long_pretrigger": test_long_pretrigger();
diff -ru a/tb/adc_driver.sv b/tb/adc_driver.sv
--- a/tb/adc_driver.sv	2026-12-20 22:51:35.604213143 +0000
+++ b/tb/adc_driver.sv	2026-12-20 22:51:35.609704014 +0000
@@ -55,6 +55,10 @@
 
     // Record what is at the pins in this cycle
     if (frame.tag != 0) tag_cycle[frame.tag] = cycle;
+    if (frame.valid != 4'hf) begin
+      invalid_driven = 1'b1;
+      last_invalid_cycle = longint'(cycle);
+    end
     if (frame.valid == 4'hf) begin
       triggers.step(history.count(), frame.data);
       history.add(frame.data, cycle);
diff -ru a/tb/polecat_acq_tb.sv b/tb/polecat_acq_tb.sv
--- a/tb/polecat_acq_tb.sv	2026-12-20 22:51:35.604267700 +0000
+++ b/tb/polecat_acq_tb.sv	2026-12-20 22:51:35.609768104 +0000
@@ -162,6 +162,7 @@
                      arms_checked, arm_clocks_checked, ring_reads_checked, resets_checked, snapshots_checked));
     end
     note($sformatf("%0d triggers checked, %0d valid clocks driven", triggers_checked, history.count()));
+    note($sformatf("%0d STATUS reads checked for a gap flag without an invalid clock", gap_reads_checked));
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
     $finish;
diff -ru a/tb/reg_driver.sv b/tb/reg_driver.sv
--- a/tb/reg_driver.sv	2026-12-20 22:51:35.604388832 +0000
+++ b/tb/reg_driver.sv	2026-12-20 22:52:29.042535921 +0000
@@ -15,6 +15,10 @@
     // Register clocks from the first cycle of reg_req to the cycle of reg_ack
     int delay;
 
+    // Register clock edge at which the port took the read data of the last access
+    realtime         taken_time;
+    longint unsigned taken_reg_cycle;
+
     function new(virtual acq_tb_if pins);
       this.pins = pins;
     endfunction
@@ -23,6 +27,7 @@
     task access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                 output logic [31:0] rdata, output bit done);
       int waited;
+      realtime edge_time;
       @(posedge pins.clk_reg);
       pins.reg_req <= 1'b1;
       pins.reg_write <= write;
@@ -33,14 +38,20 @@
       waited = 0;
       done = 0;
       rdata = '0;
+      edge_time = $realtime;
       forever begin
         @(posedge pins.clk_reg);
         if (pins.reg_ack && pins.reg_req) begin
           rdata = pins.reg_rdata;
           done = 1;
           delay = waited;
+
+          // The acknowledge and its data were registered at the edge before this one
+          taken_time = edge_time;
+          taken_reg_cycle = reg_cycle - 1;
           break;
         end
+        edge_time = $realtime;
         if (!pins.rst_reg_n && waited > 0) break;
         waited++;
         if (waited > 4000) begin
@@ -49,6 +60,16 @@
         end
       end
       ack_cycle = cycle;
+
+      // Follow the ARMs for the gap flag, and check every STATUS read against them
+      if (done && write && address == REG_COMMAND) begin
+        command_had_arm = wdata[1];
+        command_request = longint'(request_cycle);
+        if (wdata[1] && gap_window_start < 0) gap_window_start = command_request - 1;
+      end
+      if (done && !write && address == REG_RESULT && rdata[1] && command_had_arm) gap_window_start = command_request - 1;
+      if (done && !write && address == REG_STATUS) check_gap_flag(rdata, taken_time);
+
       pins.reg_req <= 1'b0;
       pins.reg_write <= 1'b0;
       @(posedge pins.clk_reg);
diff -ru a/tb/snapshot_age_check.sv b/tb/snapshot_age_check.sv
--- a/tb/snapshot_age_check.sv	2026-12-20 22:51:35.604500225 +0000
+++ b/tb/snapshot_age_check.sv	2026-12-20 22:51:35.610061865 +0000
@@ -1,4 +1,4 @@
-// Status snapshot age check
+// Status snapshot age and ARM arrival checks
 
 module snapshot_age_check
   import acq_tb_pkg::*;
@@ -70,3 +70,28 @@
 endmodule
 
 bind acq_config snapshot_age_check u_snapshot_age (.*);
+
+// ARM arrival at the sequencer
+
+module arm_arrival_check
+  import acq_tb_pkg::*;
+(
+  input logic       clk_sample,
+  input logic       rst_n,
+  input logic       cmd_arm,
+  input logic [2:0] seq_state
+);
+
+  initial arm_arrival_watched = 1'b1;
+
+  // Note cycle a of each ARM taken, which the edge that ends cycle a samples
+  always @(posedge clk_sample) begin
+    if (rst_n && cmd_arm && seq_state == 3'd0) begin
+      arm_arrival_cycle = cycle - 1;
+      arm_arrivals++;
+    end
+  end
+
+endmodule
+
+bind acq_sequencer arm_arrival_check u_arm_arrival (.*);
