diff -ru a/tb/acq_tb_pkg.sv b/tb/acq_tb_pkg.sv
--- a/tb/acq_tb_pkg.sv	2026-12-20 22:21:03.290642681 +0000
+++ b/tb/acq_tb_pkg.sv	2026-12-20 22:21:10.176965352 +0000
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
@@ -253,6 +258,27 @@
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
+
+  // ARM arrival at the sequencer, from the bound check when it is built in
+  bit              arm_arrival_watched;
+  int              arm_arrivals;
+  longint unsigned arm_arrival_cycle;
+
+  function automatic void check_gap_flag(logic [31:0] status);
+    gap_reads_checked++;
+    if (status[5] && !(gap_window_start >= 0 && invalid_driven && last_invalid_cycle >= gap_window_start)) begin
+      fail($sformatf("STATUS 0x%08h shows the gap flag with no invalid clock since the last ARM taken", status));
+    end
+  endfunction
+
   // Timestamp zero cycle, set at each sample-domain reset release
   longint unsigned timestamp_zero;
 
diff -ru a/tb/acq_tests_pkg.sv b/tb/acq_tests_pkg.sv
--- a/tb/acq_tests_pkg.sv	2026-12-20 22:21:03.292053426 +0000
+++ b/tb/acq_tests_pkg.sv	2026-12-20 22:29:06.306881871 +0000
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
@@ -70,6 +74,7 @@
       #(acq_tb_pkg::period_ns / 4.0 * 1ns);
       pins.rst_sample_n = 1'b0;
       sample_reset_cycle = cycle;
+      gap_window_start = -1;
       triggers.reset();
       clocks(length);
       #(acq_tb_pkg::period_ns / 4.0 * 1ns);
@@ -1191,7 +1196,7 @@
 
       // Identity and defaults
       registers.read(REG_ID, value);
-      check_value("ID", value, {16'h5043, 8'h01, 8'(acq_pkg::TRIGGER_UNITS)});
+      check_value("ID", value, id_value());
       registers.read(REG_CONTROL, value);
       check_value("CONTROL default", value, 0);
       registers.read(REG_SEGMENTS, value);
@@ -1205,7 +1210,7 @@
       registers.read(REG_CLAMPS, value);
       check_value("CLAMPS default", value, 0);
       read_status(value);
-      check_value("STATUS default", value & 32'h1001f, 32'h8);
+      check_value("STATUS default", value & 32'h1003f, 32'h8);
       for (int c = 0; c < 4; c++) begin
         for (int u = 0; u < trigger_units; u++) begin
           for (int r = 0; r < 3; r++) begin
@@ -1255,7 +1260,7 @@
       // Read-only registers ignore writes, unmapped addresses read 0
       registers.write(REG_ID, 32'hffffffff);
       registers.read(REG_ID, value);
-      check_value("ID after a write", value, {16'h5043, 8'h01, 8'(acq_pkg::TRIGGER_UNITS)});
+      check_value("ID after a write", value, id_value());
       registers.write(REG_EFFECTIVE, 32'hffffffff);
       registers.read(REG_EFFECTIVE, value);
       check_value("EFFECTIVE after a write", value, 32'h00007f80);
@@ -1507,7 +1512,7 @@
       reg_reset(5);
       registers.access(1'b0, REG_ID, '0, value, done);
       if (!done) fail("read of ID in the first cycle after the register reset not completed");
-      check_value("ID read in the first cycle after the register reset", value, {16'h5043, 8'h01, 8'(acq_pkg::TRIGGER_UNITS)});
+      check_value("ID read in the first cycle after the register reset", value, id_value());
       registers.read(REG_CONTROL, value);
       check_value("CONTROL after the register reset", value, 0);
       registers.read(REG_RESULT, value);
@@ -1776,13 +1781,16 @@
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
@@ -1796,6 +1804,7 @@
         push_noise_clocks(40);
       end
       finish(settings);
+      expect_gap("after records with gaps on adc2 and on all four", 1, STATE_IDLE);
 
       // Random gaps on one converter at a time, and on random sets
       background = BACKGROUND_WAVE;
@@ -1809,6 +1818,7 @@
         arm();
         finish(settings);
         gap_percent = 0;
+        expect_gap("after a record with random gaps", 1, STATE_IDLE);
       end
 
       // A gap every seventh clock falls at each slot of a 16-clock word in turn
@@ -1820,6 +1830,7 @@
       arm();
       finish(settings);
       gap_period = 0;
+      expect_gap("after a record with a gap every seventh clock", 1, STATE_IDLE);
     endtask
 
     // Trigger point within a ring word at d = 4 (clock count in the header)
@@ -2395,6 +2406,431 @@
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
+    // Short sample resets with the flag set, each followed by reads from the first register cycle
+    // on. A reset shorter than a register clock can end before the register domain has seen it.
+    task test_gap_short_resets();
+      settings_t settings;
+      logic [31:0] value;
+      int short_resets [$];
+      short_resets = '{1, 2, 3, 4, 6, 8, 12, 20};
+      background = BACKGROUND_NOISE;
+      ready_mode = READY_HIGH;
+      settings = make_settings(MODE_FOUR, FORMAT_SAMPLE, 0, 0, 128, 127);
+      apply(settings);
+      foreach (short_resets[i]) begin
+        string line;
+        arm();
+        expect_gap("right after the ARM that follows the reset", 0, STATE_WAIT);
+        drive_gap(1, 3, "recording");
+        expect_gap($sformatf("before a sample reset of %0d clock(s)", short_resets[i]), 1, STATE_WAIT);
+        sample_reset(short_resets[i]);
+        line = "";
+        for (int read = 0; read < 6; read++) begin
+          registers.read(REG_STATUS, value);
+          line = {line, $sformatf(" 0x%08h", value)};
+          check_value($sformatf("STATUS[5] in read %0d after a sample reset of %0d clock(s)", read, short_resets[i]), value[5], 0);
+          if (value[16] && value != 32'h10000) begin
+            fail($sformatf("STATUS 0x%08h in read %0d after a sample reset of %0d clock(s) shows the sample domain in reset, yet is not 0 apart from bit 16",
+                           value, read, short_resets[i]));
+          end
+        end
+        note($sformatf("STATUS after a sample reset of %0d clock(s):%s", short_resets[i], line));
+        triggers.configure(settings);
+        wait_state(STATE_IDLE);
+        expect_gap("after the reload", 0, STATE_IDLE);
+      end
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
@@ -2476,6 +2912,10 @@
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
--- a/tb/adc_driver.sv	2026-12-20 22:21:03.292170407 +0000
+++ b/tb/adc_driver.sv	2026-12-20 22:21:10.177372163 +0000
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
--- a/tb/polecat_acq_tb.sv	2026-12-20 22:21:03.292214699 +0000
+++ b/tb/polecat_acq_tb.sv	2026-12-20 22:21:10.177541075 +0000
@@ -162,6 +162,7 @@
                      arms_checked, arm_clocks_checked, ring_reads_checked, resets_checked, snapshots_checked));
     end
     note($sformatf("%0d triggers checked, %0d valid clocks driven", triggers_checked, history.count()));
+    note($sformatf("%0d STATUS reads checked for a gap flag without an invalid clock", gap_reads_checked));
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL: %0d errors", errors);
     $finish;
diff -ru a/tb/reg_driver.sv b/tb/reg_driver.sv
--- a/tb/reg_driver.sv	2026-12-20 22:21:03.292323850 +0000
+++ b/tb/reg_driver.sv	2026-12-20 22:21:10.177230516 +0000
@@ -49,6 +49,16 @@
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
+      if (done && !write && address == REG_STATUS) check_gap_flag(rdata);
+
       pins.reg_req <= 1'b0;
       pins.reg_write <= 1'b0;
       @(posedge pins.clk_reg);
diff -ru a/tb/snapshot_age_check.sv b/tb/snapshot_age_check.sv
--- a/tb/snapshot_age_check.sv	2026-12-20 22:21:03.292406617 +0000
+++ b/tb/snapshot_age_check.sv	2026-12-20 22:21:14.360227365 +0000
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
