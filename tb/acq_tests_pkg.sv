// Testbench tests

package acq_tests_pkg;

  import acq_model_pkg::*;
  import sample_history_pkg::*;
  import trigger_model_pkg::*;
  import sequence_model_pkg::*;
  import record_model_pkg::*;
  import acq_tb_pkg::*;
  import acq_scoreboard_pkg::*;
  import reg_driver_pkg::*;

  class acq_tests;

    // Levels used by the trigger scenarios
    localparam int LOW = 8'h20;
    localparam int HIGH = 8'he0;
    localparam int LOWER = 8'h60;
    localparam int UPPER = 8'ha0;

    virtual acq_tb_if pins;
    reg_driver registers;
    acq_scoreboard scoreboard;

    // Register values last written, to skip writes that change nothing
    settings_t shadow;
    int next_tag = 1;

    // Arm window of the last ARM
    longint unsigned arm_request;
    longint unsigned arm_ack;

    // Sample clock in which the last sample reset was asserted
    longint unsigned sample_reset_cycle;

    // Pin cycles of the last gap that drive_gap put on the converters
    longint unsigned gap_first;
    longint unsigned gap_last;

    function new(virtual acq_tb_if pins);
      this.pins = pins;
      registers = new(pins);
      scoreboard = new();
      shadow = default_settings();
    endfunction

    // Basic steps

    task clocks(int count);
      repeat (count) @(posedge pins.clk_sample);
    endtask

    task reg_clocks(int count);
      repeat (count) @(posedge pins.clk_reg);
    endtask

    task drain();
      int waited;
      waited = 0;
      while (frames.size() > 0) begin
        @(posedge pins.clk_sample);
        waited++;
        if (waited > 2000000) begin
          fail("stimulus queue never drained");
          break;
        end
      end
    endtask

    // Release the sample-domain reset half a cycle away from an edge
    task sample_reset(int length);
      @(posedge pins.clk_sample);
      #(acq_tb_pkg::period_ns / 4.0 * 1ns);
      pins.rst_sample_n = 1'b0;
      sample_reset_cycle = cycle;
      note_sample_reset_start();
      triggers.reset();
      clocks(length);
      #(acq_tb_pkg::period_ns / 4.0 * 1ns);
      pins.rst_sample_n = 1'b1;
      note_sample_reset_end();
      timestamp_zero = cycle + 2;
    endtask

    task reg_reset(int length);
      @(posedge pins.clk_reg);
      #3ns;
      pins.rst_reg_n = 1'b0;
      pins.reg_req = 1'b0;
      pins.reg_write = 1'b0;
      reg_clocks(length);
      #3ns;
      pins.rst_reg_n = 1'b1;
      shadow = default_settings();
    endtask

    function unit_setting_t make_unit(int kind, int polarity = 0, int lower = LOWER, int upper = UPPER,
                                                int width_a = 0, int width_b = 0);
      unit_setting_t unit;
      unit.kind = 3'(kind);
      unit.polarity = 1'(polarity);
      unit.lower = 8'(lower);
      unit.upper = 8'(upper);
      unit.width_a = 16'(width_a);
      unit.width_b = 16'(width_b);
      return unit;
    endfunction

    function int pick_unit(int unit);
      return unit % trigger_units;
    endfunction

    function settings_t make_settings(int mode, int format, int decimation, int seg_log2,
                                                int pretrigger, int posttrigger);
      settings_t settings;
      settings = default_settings();
      settings.chan_mode = mode;
      settings.format = format;
      settings.decimation = decimation;
      settings.seg_log2 = seg_log2;
      settings.pretrigger = pretrigger;
      settings.posttrigger = posttrigger;
      return settings;
    endfunction

    // Write the register fields that differ from the last written values
    task write_settings(settings_t settings);
      if (control_word(settings) != control_word(shadow)) registers.write(REG_CONTROL, control_word(settings));
      if (settings.seg_log2 != shadow.seg_log2) registers.write(REG_SEGMENTS, 32'(settings.seg_log2 & 15));
      if (record_word(settings) != record_word(shadow)) registers.write(REG_RECORD, record_word(settings));
      if (source_word(settings) != source_word(shadow)) registers.write(REG_SOURCE, source_word(settings));
      for (int c = 0; c < 4; c++) begin
        for (int u = 0; u < trigger_units; u++) begin
          unit_setting_t now;
          unit_setting_t was;
          now = settings.units[c][u];
          was = shadow.units[c][u];
          if (now.lower != was.lower || now.upper != was.upper) registers.write(unit_address(c, u, 0), {16'h0, now.upper, now.lower});
          if (now.kind != was.kind || now.polarity != was.polarity) registers.write(unit_address(c, u, 1), {27'h0, now.polarity, 1'b0, now.kind});
          if (now.width_a != was.width_a || now.width_b != was.width_b) registers.write(unit_address(c, u, 2), {now.width_b, now.width_a});
        end
      end
      shadow = settings;
    endtask

    // Hold the acknowledge delay of a COMMAND write to the register port's table. A refused APPLY
    // loads nothing and takes the time of a write without APPLY.
    function void check_command_delay(int delay, logic [31:0] result, bit upper = 1);
      int low;
      int high;
      if (result[16]) return;
      low = result[0] ? 14 : 11;
      high = result[0] ? 23 : 17;
      if (delay < low || (upper && delay > high)) begin
        fail($sformatf("COMMAND write with RESULT 0x%08h acknowledged after %0d register clocks, %0d to %0d expected",
                       result, delay, low, high));
      end
    endfunction

    task command(int bits, output logic [31:0] result);
      int delay;
      registers.write(REG_COMMAND, 32'(bits));
      delay = registers.delay;
      registers.read(REG_RESULT, result);
      check_command_delay(delay, result, 0);
    endtask

    task read_status(output logic [31:0] status);
      registers.read(REG_STATUS, status);
      if (status[4]) fail("STATUS reports slices out of step");
    endtask

    // Poll STATUS until the state is reached with the configuration loaded
    task wait_state(int state, int timeout_reg_clocks = 20000);
      logic [31:0] status;
      int waited;
      waited = 0;
      forever begin
        read_status(status);
        if (int'(status[2:0]) == state && status[3]) break;
        waited += 8;
        if (waited > timeout_reg_clocks) begin
          fail($sformatf("STATUS stays 0x%08h, state %0d expected", status, state));
          break;
        end
        reg_clocks(4);
      end
    endtask

    // Apply settings while the converters carry zeros. The trigger state then does not depend on the moment of the copy.
    task apply(settings_t settings, bit with_arm = 0);
      logic [31:0] result;
      int saved;
      int delay;
      saved = background;
      drain();
      background = BACKGROUND_CONSTANT;
      background_level = 0;
      clocks(12);
      write_settings(settings);
      applied = settings;
      triggers.configure(settings);
      registers.write(REG_COMMAND, with_arm ? CMD_APPLY | CMD_ARM : CMD_APPLY);
      arm_request = registers.request_cycle;
      arm_ack = registers.ack_cycle;
      delay = registers.delay;
      if (!with_arm) begin
        registers.read(REG_STATUS, result);
        if (result[2:0] != 3'(STATE_IDLE) || !result[3]) fail($sformatf("STATUS 0x%08h read right after the APPLY", result));
      end
      registers.read(REG_RESULT, result);
      check_value("RESULT after APPLY", result, with_arm ? 3 : 1);
      check_command_delay(delay, result);
      if (!with_arm) begin
        wait_state(STATE_IDLE);
      end
      background = saved;
    endtask

    task arm();
      logic [31:0] result;
      int delay;
      registers.write(REG_COMMAND, CMD_ARM);
      arm_request = registers.request_cycle;
      arm_ack = registers.ack_cycle;
      delay = registers.delay;
      registers.read(REG_RESULT, result);
      check_value("RESULT after ARM", result, 2);
      check_command_delay(delay, result);
    endtask

    task wait_beats(int count, int timeout);
      int waited;
      waited = 0;
      while (beats.size() < count) begin
        @(posedge pins.clk_sample);
        waited++;
        if (waited > timeout) begin
          fail($sformatf("readout gave %0d beats of %0d", beats.size(), count));
          break;
        end
      end
    endtask

    // Check an acquisition that was armed, once it has been read out
    task finish(settings_t settings, bit count_samples = 0, bit full_rate = 0, int timeout = 200000);
      effective_t eff;
      int total;
      eff = effective_of(settings);
      total = eff.segments * (1 + 4 * eff.record_words);
      wait_beats(total, timeout);
      if (full_rate) begin
        for (int i = 1; i < beats.size() && i < total; i++) begin
          if (beats[i].cycle != beats[i - 1].cycle + 1) begin
            fail($sformatf("readout paused between beats %0d and %0d with rd_ready high", i - 1, i));
            break;
          end
        end
      end
      scoreboard.check_acquisition(settings, eff, arm_request, arm_ack, count_samples);
      clocks(30);
      if (beats.size() != 0) fail($sformatf("%0d beats after the last segment", beats.size()));
      if (trigger_events.size() != 0) fail($sformatf("%0d trig_valid pulses more than segments", trigger_events.size()));
      if (intended.size() != 0) fail($sformatf("%0d placed triggers did not happen", intended.size()));
      beats.delete();
      trigger_events.delete();
      intended.delete();
      wait_state(STATE_IDLE);
      note($sformatf("acquisition checked: mode %0d format %0d d %0d, %0d segments of %0d words",
                     eff.chan_mode, eff.format, eff.decimation, eff.segments, eff.record_words));
    endtask

    // Arm, wait without a trigger, then abort
    task expect_no_trigger(int wait_clocks);
      logic [31:0] result;
      clocks(wait_clocks);
      drain();
      if (trigger_events.size() != 0) fail("trigger from a source that must never hit");
      command(CMD_ABORT, result);
      check_value("RESULT after ABORT in WAIT", result, 4);
      wait_state(STATE_IDLE);
      clocks(50);
      if (beats.size() != 0) fail("readout after ABORT");
      beats.delete();
      trigger_events.delete();
      intended.delete();
    endtask

    // Stimulus builders

    function int per_channel();
      return 64 / channels_in_mode(effective_of(applied).chan_mode);
    endfunction

    function void push_noise_clocks(int count);
      for (int i = 0; i < count; i++) begin
        frame_t frame;
        for (int c = 0; c < 4; c++) begin
          for (int n = 0; n < 16; n++) frame.data[c][8*n +: 8] = random_between(noise_low, noise_high);
        end
        frame.valid = 4'hf;
        frame.tag = 0;
        frames.push_back(frame);
      end
    endfunction

    function void push_gap_frames(int count, int converter);
      for (int i = 0; i < count; i++) begin
        frame_t frame;
        for (int c = 0; c < 4; c++) frame.data[c] = random_word();
        frame.valid = (converter >= 0) ? ~(4'b1 << converter) : 4'b0000;
        frame.tag = 0;
        frames.push_back(frame);
      end
    endfunction

    // Sample index of the next sample put on a channel
    function int here(int channel);
      return pending[channel].size();
    endfunction

    // Place the expected trigger at a sample index of the pending samples
    int aim_index;

    function void aim_at(int index);
      aim_index = index;
    endfunction

    // Flush the pending samples with the placed trigger tagged
    function void flush_aimed();
      intended_t aim;
      aim.tag = next_tag++;
      aim.position = aim_index % per_channel();
      intended.push_back(aim);
      flush(aim.tag, aim_index / per_channel());
    endfunction

    // Tests

    // Sustained one-channel acquisition at full rate
    task test_workload();
      settings_t settings;
      background = BACKGROUND_WAVE;
      ready_mode = READY_HIGH;
      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 0, 128, 127);
      settings.units[0][0] = make_unit(TYPE_RISING);
      for (int pass = 0; pass < 3; pass++) begin
        if (pass == 1) begin
          settings.seg_log2 = 2;
          settings.pretrigger = 20;
          settings.posttrigger = 40;
          settings.units[0][0] = make_unit(TYPE_EDGE);
        end
        if (pass == 2) begin
          settings.seg_log2 = 5;
          settings.pretrigger = 1;
          settings.posttrigger = 6;
          settings.units[0][0] = make_unit(TYPE_FALLING);
        end
        apply(settings);
        arm();
        finish(settings, 1, 1);
      end
      if (spanned_clocks > 0) $display("FIGURE samples_per_cycle %0d", matched_samples / spanned_clocks);
      else fail("no stored samples measured");
      if (matched_samples % spanned_clocks != 0 || matched_samples / spanned_clocks != 64) begin
        fail($sformatf("%0d stored samples over %0d clocks", matched_samples, spanned_clocks));
      end
    endtask

    // Edges on every channel of each mode, and sources the mode lacks
    task test_channel_modes();
      settings_t settings;
      background = BACKGROUND_NOISE;
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      for (int pass = 0; pass < 4; pass++) begin
        int mode;
        int channel;
        int spc;
        mode = (pass == 3) ? 3 : pass;
        settings = make_settings(mode, FORMAT_SAMPLE, 0, 2, 2, 6);
        for (int c = 0; c < 4; c++) settings.units[c][0] = make_unit(TYPE_RISING);
        channel = (pass == 0) ? 0 : (pass == 1) ? 1 : (pass == 2) ? 3 : 2;
        settings.a_channel = channel;
        apply(settings);
        arm();
        spc = per_channel();
        push_noise_clocks(20);
        for (int s = 0; s < 4; s++) begin
          int position;
          position = (s == 0) ? 0 : (s == 1) ? 15 : (s == 2) ? spc / 2 : spc - 1;
          for (int c = 0; c < channels_in_mode(effective_of(settings).chan_mode); c++) begin
            put(c, LOW, spc);
            if (c != channel) begin
              put_noise(c, 3);
              put(c, HIGH, 2);
              put(c, LOW, 2);
            end
          end
          put_noise(channel, position);
          aim_at(here(channel));
          put(channel, HIGH, 3);
          flush_aimed();
          push_noise_clocks(40);
        end
        finish(settings);
      end

      // Sources naming a channel or unit the mode lacks
      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 0, 0, 6);
      for (int c = 0; c < 4; c++) settings.units[c][0] = make_unit(TYPE_EDGE);
      settings.a_channel = 1;
      apply(settings);
      arm();
      for (int i = 0; i < 20; i++) begin
        for (int c = 0; c < 4; c++) put(c, (i % 2) ? HIGH : LOW, 64);
        flush();
      end
      expect_no_trigger(100);
      settings.chan_mode = MODE_TWO;
      settings.a_channel = 2;
      apply(settings);
      arm();
      for (int i = 0; i < 20; i++) begin
        for (int c = 0; c < 2; c++) put(c, (i % 2) ? HIGH : LOW, 32);
        flush();
      end
      expect_no_trigger(100);
      if (trigger_units < 8) begin
        settings.chan_mode = MODE_FOUR;
        settings.a_channel = 0;
        settings.a_unit = trigger_units;
        apply(settings);
        arm();
        for (int i = 0; i < 20; i++) begin
          for (int c = 0; c < 4; c++) put(c, (i % 2) ? HIGH : LOW, 16);
          flush();
        end
        expect_no_trigger(100);
      end
    endtask

    // One acquisition of four placed triggers with one unit type
    task trigger_set(settings_t settings, int scenario_kind);
      int spc;
      apply(settings);
      arm();
      spc = per_channel();
      push_noise_clocks(12);
      for (int s = 0; s < 4; s++) begin
        case (scenario_kind)

          // Rising edges with hysteresis, at slice and clock boundaries
          0: begin
            put(0, LOW, 8);
            put(0, UPPER - 1, 3);
            put(0, LOWER + 1, 2);
            put_noise(0, 20);
            if (s == 1) put_noise(0, 80 - here(0));
            if (s == 2) put_noise(0, 128 - here(0));
            if (s == 3) put_noise(0, 191 - here(0));
            aim_at(here(0));
            put(0, UPPER, 1);
            put_noise(0, 30);
            flush_aimed();
          end

          // Falling edges with hysteresis
          1: begin
            put(0, HIGH, 8);
            put(0, LOWER + 1, 2);
            put(0, UPPER - 1, 1);
            for (int i = 0; i < 6 * s; i++) put(0, (i % 2) ? LOWER + 1 : UPPER - 1, 1);
            if (s == 1) put_noise(0, 79 - here(0));
            if (s == 2) put_noise(0, 96 - here(0));
            aim_at(here(0));
            put(0, LOWER, 1);
            put_noise(0, 30);
            flush_aimed();
          end

          // Either edge: rise, rise and stay, fall, rise
          2: begin
            if (s == 0 || s == 3) begin
              put_noise(0, 40 + 23 * s);
              aim_at(here(0));
              put(0, HIGH, 1);
              put_noise(0, 6);
              put(0, s == 0 ? LOW : HIGH, 1);
            end else if (s == 1) begin
              put_noise(0, 48);
              aim_at(here(0));
              put(0, HIGH, 1);
            end else begin
              put_noise(0, 64);
              aim_at(here(0));
              put(0, LOW, 1);
            end
            put_noise(0, 20);
            flush_aimed();
          end

          // Positive glitch narrower than 4: R3 case, widths 4 and 5, across slices and clocks
          3: begin
            put(0, LOW, 16);
            if (s == 0) begin
              put(0, HIGH, 2);
              aim_at(here(0));
              put(0, LOW, 2);
              put(0, HIGH, 10);
              put(0, LOW, 2);
            end else if (s == 1) begin
              put(0, HIGH, 4);
              put(0, LOW, 10);
              put(0, HIGH, 5);
              put(0, LOW, 10);
              put(0, HIGH, 3);
              aim_at(here(0));
              put(0, LOW, 2);
            end else if (s == 2) begin
              put(0, LOW, 14 + 64 - here(0));
              put(0, HIGH, 2);
              aim_at(here(0));
              put(0, LOW, 2);
            end else begin
              put(0, LOW, 62 + 64 - here(0));
              put(0, HIGH, 3);
              aim_at(here(0));
              put(0, LOW, 3);
            end
            put_noise(0, 10);
            flush_aimed();
          end

          // Negative glitch with the state high entering the word
          4: begin
            put(0, HIGH, 16 + 64 * (s % 2));
            put(0, LOW, 2 + s % 2);
            aim_at(here(0));
            put(0, HIGH, 20);
            put_noise(0, 10);
            flush_aimed();
          end

          // Pulse width between 10 and 20
          5: begin
            put(0, LOW, 10);
            if (s == 0) begin
              put(0, HIGH, 9);
              put(0, LOW, 5);
              put(0, HIGH, 21);
              put(0, LOW, 5);
              put(0, HIGH, 10);
            end else if (s == 1) begin
              put(0, HIGH, 20);
            end else if (s == 2) begin
              put(0, LOW, 55 - here(0));
              put(0, HIGH, 15);
            end else begin
              put(0, LOW, 16 + 64 - here(0));
              put(0, HIGH, 15);
            end
            aim_at(here(0));
            put(0, LOW, 20);
            flush_aimed();
          end

          // Four channels: narrow pulses at word starts and across clocks, on channel 2
          6: begin
            put(2, LOW, 16);
            if (s == 0) begin
              put(2, HIGH, 2);
            end else if (s == 1) begin
              put(2, LOW, 14);
              put(2, HIGH, 2);
            end else if (s == 2) begin
              put(2, LOW, 15);
              put(2, HIGH, 3);
            end else begin
              put(2, LOW, 13);
              put(2, HIGH, 1);
            end
            aim_at(here(2));
            put(2, LOW, 20);
            flush_aimed();
          end

          // Four channels: negative glitch with the state high entering, on channel 3
          7: begin
            put(3, HIGH, 16 * (1 + s % 2));
            put(3, LOW, 1 + s);
            aim_at(here(3));
            put(3, HIGH, 20);
            put_noise(3, 5);
            flush_aimed();
          end

          // Positive glitch narrower than 4 inside one slice word
          8: begin
            if (s == 0) begin
              put(0, LOW, 18);
              put(0, HIGH, 4);
              put(0, LOW, 2);
              put(0, HIGH, 3);
            end else if (s == 1) begin
              put(0, LOW, 34);
              put(0, HIGH, 4);
              put(0, LOW, 1);
              put(0, HIGH, 2);
            end else if (s == 2) begin
              put(0, LOW, 50);
              put(0, HIGH, 3);
            end else begin
              put(0, LOW, 5);
              put(0, HIGH, 1);
            end
            aim_at(here(0));
            put(0, LOW, 20);
            flush_aimed();
          end

          // Pulse width between 3 and 5 wholly inside a slice word
          9: begin
            if (s == 0) begin
              put(0, LOW, 1);
              put(0, HIGH, 2);
              put(0, LOW, 1);
              put(0, HIGH, 6);
              put(0, LOW, 1);
              put(0, HIGH, 3);
            end else if (s == 1) begin
              put(0, LOW, 17);
              put(0, HIGH, 5);
            end else if (s == 2) begin
              put(0, LOW, 49);
              put(0, HIGH, 4);
            end else begin
              put(0, LOW, 33);
              put(0, HIGH, 6);
              put(0, LOW, 1);
              put(0, HIGH, 3);
            end
            aim_at(here(0));
            put(0, LOW, 20);
            flush_aimed();
          end

          // Negative glitch narrower than 3 wholly inside a slice word
          10: begin
            put(0, HIGH, 16 * s + 1);
            put(0, LOW, 3);
            put(0, HIGH, 2);
            put(0, LOW, 2);
            aim_at(here(0));
            put(0, HIGH, 20);
            flush_aimed();
          end

          default: ;
        endcase
        push_noise_clocks(40);
      end
      finish(settings);
    endtask

    task test_trigger_types();
      settings_t settings;
      background = BACKGROUND_NOISE;
      ready_mode = READY_HIGH;
      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 2, 0, 6);

      settings.units[0][pick_unit(0)] = make_unit(TYPE_RISING);
      settings.a_unit = pick_unit(0);
      trigger_set(settings, 0);
      settings.units[0][pick_unit(1)] = make_unit(TYPE_FALLING);
      settings.a_unit = pick_unit(1);
      trigger_set(settings, 1);
      settings.units[0][pick_unit(2)] = make_unit(TYPE_EDGE);
      settings.a_unit = pick_unit(2);
      trigger_set(settings, 2);
      settings.units[0][pick_unit(3)] = make_unit(TYPE_GLITCH, 0, LOWER, UPPER, 4);
      settings.a_unit = pick_unit(3);
      trigger_set(settings, 3);
      settings.units[0][pick_unit(3)] = make_unit(TYPE_GLITCH, 1, LOWER, UPPER, 4);
      trigger_set(settings, 4);
      settings.units[0][pick_unit(0)] = make_unit(TYPE_WIDTH, 0, LOWER, UPPER, 10, 20);
      settings.a_unit = pick_unit(0);
      trigger_set(settings, 5);
      settings.units[0][pick_unit(0)] = make_unit(TYPE_GLITCH, 0, LOWER, UPPER, 4);
      trigger_set(settings, 8);
      settings.units[0][pick_unit(0)] = make_unit(TYPE_WIDTH, 0, LOWER, UPPER, 3, 5);
      trigger_set(settings, 9);
      settings.units[0][pick_unit(0)] = make_unit(TYPE_GLITCH, 1, LOWER, UPPER, 3);
      trigger_set(settings, 10);

      // Four channels
      settings = make_settings(MODE_FOUR, FORMAT_SAMPLE, 0, 2, 0, 6);
      settings.units[2][pick_unit(1)] = make_unit(TYPE_GLITCH, 0, LOWER, UPPER, 4);
      settings.a_channel = 2;
      settings.a_unit = pick_unit(1);
      trigger_set(settings, 6);
      settings.units[3][pick_unit(2)] = make_unit(TYPE_GLITCH, 1, LOWER, UPPER, 5);
      settings.a_channel = 3;
      settings.a_unit = pick_unit(2);
      trigger_set(settings, 7);

      // Saturated widths: a run longer than 65535, then 65534 (no hit) and 65535
      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 1, 0, 6);
      settings.units[0][0] = make_unit(TYPE_WIDTH, 1, LOWER, UPPER, 65535, 65535);
      apply(settings);
      arm();
      put(0, LOW, 64 * 1100);
      aim_at(here(0));
      put(0, HIGH, 64);
      flush_aimed();
      push_noise_clocks(40);
      put(0, LOW, 65534);
      put(0, HIGH, 64);
      put(0, LOW, 65535);
      aim_at(here(0));
      put(0, HIGH, 64);
      flush_aimed();
      finish(settings);

      // Types that are off
      for (int pass = 0; pass < 3; pass++) begin
        settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 0, 0, 6);
        settings.units[0][0] = make_unit(pass == 0 ? TYPE_OFF : 5 + pass, 0, LOWER, UPPER, 16'hffff, 16'hffff);
        apply(settings);
        arm();
        for (int i = 0; i < 20; i++) begin
          put(0, LOW, 3 + i);
          put(0, HIGH, 2 + i);
          flush();
        end
        expect_no_trigger(60);
      end
    endtask

    // A-then-B (R1) in one- and four-channel modes
    task test_sequence();
      settings_t settings;
      background = BACKGROUND_NOISE;
      ready_mode = READY_TOGGLE;

      // One channel: A and B on units of channel 0 with separate levels
      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 2, 0, 6);
      settings.a_then_b = 1;
      settings.a_unit = pick_unit(0);
      settings.b_unit = pick_unit(1);
      if (trigger_units > 1) begin
        settings.units[0][settings.a_unit] = make_unit(TYPE_RISING, 0, 8'hd0, 8'hf0);
        settings.units[0][settings.b_unit] = make_unit(TYPE_RISING, 0, 8'h70, 8'h90);
        noise_low = 8'h74;
        noise_high = 8'h8c;
        apply(settings);
        arm();
        push_noise_clocks(12);

        // B at 3, A at 7, B at 12
        put(0, 8'h40, 3);
        put(0, 8'h98, 2);
        put(0, 8'h40, 2);
        put(0, 8'hf8, 2);
        put(0, 8'h40, 3);
        aim_at(here(0));
        put(0, 8'h98, 3);
        put(0, 8'h40, 10);
        flush_aimed();
        push_noise_clocks(40);

        // A alone, then B in a later word
        put(0, 8'h40, 40);
        put(0, 8'hf8, 2);
        put(0, 8'h40, 22 + 64 * 2 + 5);
        aim_at(here(0));
        put(0, 8'h98, 2);
        put(0, 8'h40, 3);
        flush_aimed();
        push_noise_clocks(40);

        // B alone does nothing after a trigger; then A at 30 and B at 50
        put(0, 8'h40, 20);
        put(0, 8'h98, 2);
        put(0, 8'h40, 64 * 2 + 8);
        put(0, 8'hf8, 2);
        put(0, 8'h40, 18);
        aim_at(here(0));
        put(0, 8'h98, 2);
        put(0, 8'h40, 3);
        flush_aimed();
        push_noise_clocks(40);

        // A at the end of slice 0, B in slice 1
        put(0, 8'h40, 15);
        put(0, 8'hf8, 1);
        put(0, 8'h40, 1);
        aim_at(here(0));
        put(0, 8'h98, 1);
        put(0, 8'h40, 6);
        flush_aimed();
        push_noise_clocks(40);
        finish(settings);
        noise_low = 8'h68;
        noise_high = 8'h98;
      end

      // Four channels: A on channel 0, B on channel 2
      settings = make_settings(MODE_FOUR, FORMAT_SAMPLE, 0, 2, 0, 6);
      settings.a_then_b = 1;
      settings.a_channel = 0;
      settings.a_unit = pick_unit(0);
      settings.b_channel = 2;
      settings.b_unit = pick_unit(0);
      settings.units[0][settings.a_unit] = make_unit(TYPE_RISING);
      settings.units[2][settings.b_unit] = make_unit(TYPE_RISING);
      apply(settings);
      arm();
      push_noise_clocks(12);
      for (int s = 0; s < 4; s++) begin
        put(0, LOW, 16);
        put(2, LOW, 16);
        case (s)
          0: begin
            put(2, LOW, 3);
            put(2, HIGH, 2);
            put(2, LOW, 7);
            put(0, LOW, 7);
            put(0, HIGH, 2);
            aim_at(here(2));
            put(2, HIGH, 2);
          end
          1: begin
            put(0, LOW, 14);
            put(0, HIGH, 2);
            put(2, LOW, 14);
            put(2, HIGH, 1);
            put(2, LOW, 3);
            aim_at(here(2));
            put(2, HIGH, 2);
          end
          2: begin
            put(0, LOW, 5);
            put(0, HIGH, 3);
            put(2, LOW, 16 * 5 + 9);
            aim_at(here(2));
            put(2, HIGH, 2);
          end
          default: begin
            put(2, LOW, 2);
            put(2, HIGH, 2);
            put(2, LOW, 2);
            put(0, LOW, 8);
            put(0, HIGH, 2);
            put(2, LOW, 16 - here(2) + 16 + 4);
            aim_at(here(2));
            put(2, HIGH, 2);
          end
        endcase
        put(0, LOW, 4);
        put(2, LOW, 4);
        flush_aimed();
        push_noise_clocks(40);
      end
      finish(settings);

      // A and B on a running waveform with a pretrigger, checked by the model
      background = BACKGROUND_WAVE;
      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 1, 8, 6);
      settings.a_then_b = 1;
      settings.a_unit = pick_unit(0);
      settings.b_unit = pick_unit(1);
      settings.units[0][settings.a_unit] = make_unit(TYPE_FALLING, 0, 8'h50, 8'hc0);
      settings.units[0][settings.b_unit] = make_unit(TYPE_RISING, 0, 8'h90, 8'ha0);
      apply(settings);
      arm();
      finish(settings);

      // Sweep B over every position of a one-channel word, after A.
      // The value 10 is low for both units, 40 lies between the levels of B, 80 is high for B
      // alone and f0 is high for both.
      if (trigger_units > 1) begin
        background = BACKGROUND_CONSTANT;
        settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 5, 0, 6);
        settings.a_then_b = 1;
        settings.a_unit = pick_unit(2);
        settings.b_unit = pick_unit(3) == settings.a_unit ? pick_unit(1) : pick_unit(3);
        settings.units[0][settings.a_unit] = make_unit(TYPE_RISING, 0, 8'hc0, 8'hd0);
        settings.units[0][settings.b_unit] = make_unit(TYPE_FALLING, 0, 8'h30, 8'h50);
        for (int pass = 0; pass < 2; pass++) begin
          apply(settings);
          background_level = 8'h80;
          clocks(4);
          arm();
          for (int s = 0; s < 32; s++) begin
            logic [7:0] word [64];
            int b_position;
            int a_position;
            intended_t aim;
            b_position = s + 32 * pass;
            for (int i = 0; i < 64 * 24; i++) put(0, random_between(8'h58, 8'hb8), 1);

            // Put A in the word before B at 0, with no B after it
            if (b_position == 0) begin
              a_position = int'($urandom_range(63));
              for (int i = 0; i < 64; i++) word[i] = (i == a_position) ? 8'hf0 : 8'h80;
              foreach (word[i]) put(0, word[i], 1);
              a_position = -1;
            end else begin
              a_position = int'($urandom_range(b_position - 1));
            end

            // Place B before A, A, then B at the first level of its slice or inside it
            for (int i = 0; i < 64; i++) word[i] = random_between(8'h58, 8'hb8);
            if (a_position >= 2 && $urandom_range(1) == 1) word[$urandom_range(a_position - 2)] = 8'h10;
            if (a_position >= 0) word[a_position] = 8'hf0;
            if ($urandom_range(1) == 1) begin
              for (int i = a_position + 1; i < b_position; i++) word[i] = 8'h40;
            end
            word[b_position] = 8'h10;
            for (int i = b_position + 1; i < 64; i++) word[i] = ($urandom_range(1) == 1) ? 8'h10 : 8'h40;
            foreach (word[i]) put(0, word[i], 1);
            aim.tag = next_tag++;
            aim.position = b_position;
            intended.push_back(aim);
            flush(aim.tag, (b_position == 0) ? 25 : 24);
          end
          background_level = 8'h40;
          finish(settings);
        end
      end
    endtask

    // Every format at d = 0, 1 and 16, with the clamps
    task test_formats();
      settings_t settings;
      logic [31:0] value;
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      for (int pass = 0; pass < 7; pass++) begin
        int format;
        int decimation;
        format = (pass < 3) ? pass : (pass < 6) ? pass - 3 : 3;
        decimation = (pass < 3) ? 0 : 1;
        background = BACKGROUND_WALK;
        settings = make_settings(MODE_ONE, format, decimation, 3, 3, 6);
        settings.units[0][0] = make_unit(TYPE_RISING);
        apply(settings);
        registers.read(REG_CLAMPS, value);
        check_value("CLAMPS", value, effective_of(settings).clamps);
        arm();
        push_noise_clocks(10);
        for (int s = 0; s < 8; s++) begin
          put(0, LOW, 64);
          put(0, HIGH, 64);
          flush();
          push_noise_clocks(20 + 4 * effective_of(settings).record_words * effective_of(settings).clocks_per_word);
        end
        finish(settings);
      end

      // d = 16 in one channel, the shortest record
      for (int format = 0; format < 3; format++) begin
        background = BACKGROUND_WALK;
        settings = make_settings(MODE_ONE, format, (format == 1) ? 31 : 16, 0, 0, 6);
        settings.units[0][0] = make_unit(TYPE_RISING);
        apply(settings);
        registers.read(REG_EFFECTIVE, value);
        check_value("EFFECTIVE d", value[28:24], 16);
        registers.read(REG_CLAMPS, value);
        check_value("CLAMPS", value, effective_of(settings).clamps);
        arm();
        push_noise_clocks(10);
        put(0, LOW, 64);
        put(0, HIGH, 64);
        flush();
        finish(settings, 0, 0, 200000);
      end
    endtask

    // Readout order at d = 1 to 4 in one and two channels (R5), and host groups above 4
    task test_readout_order();
      settings_t settings;
      background = BACKGROUND_WAVE;
      for (int mode = 0; mode < 2; mode++) begin
        for (int pass = 0; pass < 8; pass++) begin
          int format;
          int decimation;
          format = (pass < 4) ? 0 : (pass % 2) ? 2 : 1;
          decimation = (pass < 4) ? pass + 1 : pass - 3;
          ready_mode = (pass % 2) ? READY_TOGGLE : READY_RANDOM;
          ready_percent = 40;
          settings = make_settings(mode, format, decimation, 0, 2, 6);
          settings.units[0][0] = make_unit(TYPE_RISING);
          apply(settings);
          arm();
          finish(settings);
        end
      end
      for (int pass = 0; pass < 3; pass++) begin
        settings = make_settings(MODE_ONE, pass, (pass == 0) ? 5 : 6, 0, 1, 6);
        settings.units[0][0] = make_unit(TYPE_RISING);
        apply(settings);
        arm();
        finish(settings);
      end
      settings = make_settings(MODE_TWO, FORMAT_HIRES, 7, 0, 1, 6);
      settings.units[0][0] = make_unit(TYPE_RISING);
      apply(settings);
      arm();
      finish(settings);

      // Cover slice ratios 5 to 12
      ready_mode = READY_HIGH;
      for (int ratio = 5; ratio <= 12; ratio++) begin
        int mode;
        int format;
        mode = (ratio % 3 == 2) ? MODE_FOUR : (ratio % 3 == 0) ? MODE_TWO : MODE_ONE;
        format = (ratio == 8) ? FORMAT_SAMPLE : (ratio % 3 == 1) ? FORMAT_PEAK : (ratio < 8) ? ratio % 3 : FORMAT_HIRES;
        settings = make_settings(mode, format, ratio + (slices_per_channel(mode) == 4 ? 2 : slices_per_channel(mode) == 2 ? 1 : 0), 0, 0, 6);
        settings.units[0][0] = make_unit(TYPE_RISING);
        apply(settings);
        check_value("slice ratio of the model", effective_of(settings).ratio, ratio);
        arm();
        finish(settings, 0, 0, 200000);
      end
    endtask

    // Segments, pretrigger 0 and maximum, triggers right after each arm (R2, pretrigger respected)
    task test_segments();
      settings_t settings;
      logic [31:0] value;
      ready_mode = READY_HIGH;
      background = BACKGROUND_NOISE;
      for (int pass = 0; pass < 6; pass++) begin
        case (pass)
          0: settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 0, 0, 0);
          1: settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 0, 255, 6);
          2: settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 7, 0, 6);
          3: settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 5, 255, 3);
          4: settings = make_settings(MODE_FOUR, FORMAT_SAMPLE, 2, 5, 0, 255);
          default: settings = make_settings(MODE_TWO, FORMAT_PEAK, 3, 4, 200, 7);
        endcase
        settings.units[0][0] = make_unit(TYPE_RISING);
        apply(settings);
        registers.read(REG_EFFECTIVE, value);
        check_value("EFFECTIVE", value, {3'b0, 5'(effective_of(settings).decimation), 4'b0,
                                        4'(effective_of(settings).seg_log2), 8'(effective_of(settings).posttrigger),
                                        8'(effective_of(settings).pretrigger)});
        registers.read(REG_CLAMPS, value);
        check_value("CLAMPS", value, effective_of(settings).clamps);

        // Hits on every clock from before the arm
        background = BACKGROUND_WAVE;
        wave_phase = 0;
        background = BACKGROUND_CONSTANT;
        background_level = 0;
        begin
          int per_clock;
          per_clock = per_channel();
          for (int i = 0; i < 4; i++) begin
            put(0, LOW, 10);
            put(0, HIGH, per_clock - 10);
            flush();
          end
        end
        arm();
        square_until_readout(settings);
        finish(settings);
      end

      // Triggers long after the arm, so that the records run across the wrap of their segment
      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 3, 20, 6);
      settings.units[0][0] = make_unit(TYPE_RISING);
      background = BACKGROUND_NOISE;
      apply(settings);
      arm();
      for (int s = 0; s < 8; s++) begin
        push_noise_clocks(70 + 9 * s);
        put(0, LOW, 5 + s);
        aim_at(here(0));
        put(0, HIGH, 3);
        flush_aimed();
      end
      finish(settings);

      // Space the edges one clock further apart each time. Every segment is armed a fixed time after
      // the previous trigger, so its trigger moves through every word of its first pass.
      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 2, 5, 1, 6);
      settings.units[0][0] = make_unit(TYPE_RISING);
      background = BACKGROUND_CONSTANT;
      background_level = 0;
      apply(settings);
      arm();
      for (int i = 0; i < 64; i++) begin
        put(0, LOW, 64 * (24 + i / 2) - 1);
        put(0, HIGH, 1);
      end
      flush();
      finish(settings);

      // d = 16 with pretrigger 0
      settings = make_settings(MODE_ONE, FORMAT_HIRES, 16, 0, 0, 6);
      settings.units[0][0] = make_unit(TYPE_RISING);
      apply(settings);
      arm();
      square_until_readout(settings);
      finish(settings, 0, 0, 200000);
    endtask

    // Rising edge at position 10 of every clock until the readout starts
    task square_until_readout(settings_t settings);
      int spc;
      spc = per_channel();
      while (beats.size() == 0) begin
        if (frames.size() < 4) begin
          for (int c = 0; c < channels_in_mode(effective_of(settings).chan_mode); c++) begin
            for (int p = 0; p < spc; p++) put(c, (p < 10) ? random_between(8'h10, 8'h30) : random_between(8'hd0, 8'hf0), 1);
          end
          flush();
        end
        @(posedge pins.clk_sample);
      end
      background = BACKGROUND_NOISE;
    endtask

    // Readout with rd_ready toggling, random and held low, and commands during readout
    task test_readout_flow();
      settings_t settings;
      logic [31:0] value;
      background = BACKGROUND_WAVE;
      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 3, 4, 10);
      settings.units[0][0] = make_unit(TYPE_RISING);
      ready_mode = READY_TOGGLE;
      apply(settings);
      arm();
      finish(settings);

      settings = make_settings(MODE_TWO, FORMAT_HIRES, 2, 2, 3, 8);
      settings.units[0][0] = make_unit(TYPE_EDGE);
      ready_mode = READY_LOW;
      apply(settings);
      arm();
      wait_state(STATE_READOUT);
      read_status(value);
      check_value("STATUS segments completed", value[13:8], 4);
      command(CMD_APPLY, value);
      check_value("RESULT after APPLY in READOUT", value, 32'h100);
      command(CMD_ARM, value);
      check_value("RESULT after ARM in READOUT", value, 32'h200);
      command(CMD_ABORT, value);
      check_value("RESULT after ABORT in READOUT", value, 32'h400);
      clocks(2000);
      if (beats.size() != 0) fail("beat taken while rd_ready was low");
      if (!pins.rd_valid) fail("pins.rd_valid low in READOUT with rd_ready held low");
      ready_mode = READY_RANDOM;
      ready_percent = 20;
      finish(settings);

      settings = make_settings(MODE_FOUR, FORMAT_PEAK, 1, 1, 5, 6);
      settings.units[1][0] = make_unit(TYPE_RISING);
      settings.a_channel = 1;
      ready_mode = READY_RANDOM;
      ready_percent = 90;
      apply(settings);
      arm();
      finish(settings);

      // Count 8 and 32 segments completed while the readout waits
      for (int pass = 0; pass < 2; pass++) begin
        settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, pass ? 5 : 3, 0, 6);
        settings.units[0][0] = make_unit(TYPE_RISING);
        ready_mode = READY_LOW;
        apply(settings);
        arm();
        wait_state(STATE_READOUT);
        read_status(value);
        check_value("STATUS segments completed in READOUT", value[13:8], effective_of(settings).segments);
        ready_mode = READY_HIGH;
        finish(settings);
      end
    endtask

    // Every register, the clamps and the command outcomes
    task test_registers();
      settings_t settings;
      logic [31:0] value;
      logic [31:0] unit_defaults [3];
      logic [31:0] unit_masks [3];
      logic [15:0] unmapped [$];
      unit_defaults = '{32'h9070, 32'h0, 32'h0};
      unit_masks = '{32'hffff, 32'h17, 32'hffffffff};
      background = BACKGROUND_NOISE;
      ready_mode = READY_HIGH;

      // Identity and defaults
      registers.read(REG_ID, value);
      check_value("ID", value, id_value());
      registers.read(REG_CONTROL, value);
      check_value("CONTROL default", value, 0);
      registers.read(REG_SEGMENTS, value);
      check_value("SEGMENTS default", value, 0);
      registers.read(REG_RECORD, value);
      check_value("RECORD default", value, 32'h007f0080);
      registers.read(REG_SOURCE, value);
      check_value("SOURCE default", value, 0);
      registers.read(REG_EFFECTIVE, value);
      check_value("EFFECTIVE default", value, 32'h00007f80);
      registers.read(REG_CLAMPS, value);
      check_value("CLAMPS default", value, 0);
      read_status(value);
      check_value("STATUS default", value & 32'h1003f, 32'h8);
      for (int c = 0; c < 4; c++) begin
        for (int u = 0; u < trigger_units; u++) begin
          for (int r = 0; r < 3; r++) begin
            registers.read(unit_address(c, u, r), value);
            check_value($sformatf("unit register %0d of channel %0d unit %0d default", r, c, u), value, unit_defaults[r]);
          end
        end
      end

      // Write patterns and read back the fields
      for (int pattern = 0; pattern < 2; pattern++) begin
        logic [31:0] data;
        data = pattern ? 32'h5555aaaa : 32'haaaa5555;
        registers.write(REG_CONTROL, data);
        registers.read(REG_CONTROL, value);
        check_value("CONTROL", value, data & 32'h1f33);
        registers.write(REG_SEGMENTS, data);
        registers.read(REG_SEGMENTS, value);
        check_value("SEGMENTS", value, data & 32'hf);
        registers.write(REG_RECORD, data);
        registers.read(REG_RECORD, value);
        check_value("RECORD", value, data & 32'hff00ff);
        registers.write(REG_SOURCE, data);
        registers.read(REG_SOURCE, value);
        check_value("SOURCE", value, data & 32'h17373);
        for (int c = 0; c < 4; c++) begin
          for (int u = 0; u < trigger_units; u++) begin
            for (int r = 0; r < 3; r++) begin
              logic [31:0] word;
              word = data ^ {c[7:0], u[7:0], r[7:0], 8'h3c};
              registers.write(unit_address(c, u, r), word);
            end
          end
        end
        for (int c = 0; c < 4; c++) begin
          for (int u = 0; u < trigger_units; u++) begin
            for (int r = 0; r < 3; r++) begin
              logic [31:0] word;
              word = data ^ {c[7:0], u[7:0], r[7:0], 8'h3c};
              registers.read(unit_address(c, u, r), value);
              check_value($sformatf("unit register %0d of channel %0d unit %0d", r, c, u), value, word & unit_masks[r]);
            end
          end
        end
      end

      // Read-only registers ignore writes, unmapped addresses read 0
      registers.write(REG_ID, 32'hffffffff);
      registers.read(REG_ID, value);
      check_value("ID after a write", value, id_value());
      registers.write(REG_EFFECTIVE, 32'hffffffff);
      registers.read(REG_EFFECTIVE, value);
      check_value("EFFECTIVE after a write", value, 32'h00007f80);
      registers.write(REG_CLAMPS, 32'hffffffff);
      registers.read(REG_CLAMPS, value);
      check_value("CLAMPS after a write", value, 0);
      unmapped = '{16'h005, 16'h006, 16'h007, 16'h00d, 16'h00f, 16'h0ff, 16'h103, 16'h17f, 16'h180, 16'h200, 16'hffff};
      if (trigger_units < 5) unmapped.push_back(unit_address(1, trigger_units, 0));
      foreach (unmapped[i]) begin
        registers.write(unmapped[i], 32'hffffffff);
        registers.read(unmapped[i], value);
        check_value($sformatf("unmapped 0x%04h", unmapped[i]), value, 0);
      end
      registers.read(REG_CONTROL, value);
      check_value("CONTROL after unmapped writes", value, 32'h5555aaaa & 32'h1f33);
      registers.read(unit_address(3, trigger_units - 1, 2), value);
      check_value("last unit register after unmapped writes", value,
                  (32'h5555aaaa ^ {8'd3, 8'(trigger_units - 1), 8'd2, 8'h3c}) & 32'hffffffff);

      // Write addresses that alias the unit registers
      for (int c = 0; c < 4; c++) begin
        for (int u = 0; u < 8; u++) begin
          for (int r = 0; r < 4; r++) begin
            logic [15:0] address;
            address = unit_address(c, u, r);
            if (u < trigger_units && r < 3) address = address ^ 16'h0300;
            registers.write(address, 32'hffffffff);
          end
        end
      end
      for (int c = 0; c < 4; c++) begin
        for (int u = 0; u < trigger_units; u++) begin
          for (int r = 0; r < 3; r++) begin
            registers.read(unit_address(c, u, r), value);
            check_value($sformatf("unit register %0d of channel %0d unit %0d after aliased writes", r, c, u), value,
                        (32'h5555aaaa ^ {c[7:0], u[7:0], r[7:0], 8'h3c}) & unit_masks[r]);
          end
        end
      end

      // Back to known shadows
      shadow.chan_mode = -1;
      shadow.seg_log2 = -1;
      shadow.pretrigger = -1;
      shadow.a_channel = -1;
      for (int c = 0; c < 4; c++) begin
        for (int u = 0; u < trigger_units; u++) begin
          shadow.units[c][u].lower = ~shadow.units[c][u].lower;
          shadow.units[c][u].kind = ~shadow.units[c][u].kind;
          shadow.units[c][u].width_a = ~shadow.units[c][u].width_a;
        end
      end
      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 0, 0, 6);
      settings.units[0][0] = make_unit(TYPE_RISING);

      // Clamps of every field
      settings.chan_mode = 3;
      settings.format = 3;
      settings.decimation = 20;
      settings.seg_log2 = 9;
      settings.posttrigger = 2;
      settings.pretrigger = 250;
      apply(settings);
      registers.read(REG_CLAMPS, value);
      check_value("CLAMPS", value, 32'h3f);
      check_value("CLAMPS model", effective_of(settings).clamps, 32'h3f);
      registers.read(REG_EFFECTIVE, value);
      check_value("EFFECTIVE", value, {3'b0, 5'd16, 4'b0, 4'd5, 8'd6, 8'd1});
      settings = make_settings(MODE_ONE, FORMAT_PEAK, 0, 2, 100, 100);
      settings.units[0][0] = make_unit(TYPE_RISING);
      apply(settings);
      registers.read(REG_CLAMPS, value);
      check_value("CLAMPS", value, (1 << CLAMP_DECIMATION) | (1 << CLAMP_POSTTRIGGER) | (1 << CLAMP_PRETRIGGER));
      registers.read(REG_EFFECTIVE, value);
      check_value("EFFECTIVE", value, {3'b0, 5'd1, 4'b0, 4'd2, 8'd63, 8'd0});

      // ABORT refused in IDLE, taken in WAIT; APPLY and ARM refused in WAIT
      command(CMD_ABORT, value);
      check_value("RESULT after ABORT in IDLE", value, 32'h400);
      settings = make_settings(MODE_FOUR, FORMAT_SAMPLE, 4, 0, 0, 200);
      settings.units[0][0] = make_unit(TYPE_RISING);
      apply(settings);
      arm();
      wait_state(STATE_WAIT);
      command(CMD_APPLY, value);
      check_value("RESULT after APPLY in WAIT", value, 32'h100);
      command(CMD_ARM, value);
      check_value("RESULT after ARM in WAIT", value, 32'h200);
      command(CMD_APPLY | CMD_ARM, value);
      check_value("RESULT after APPLY and ARM in WAIT", value, 32'h300);
      command(CMD_ABORT, value);
      check_value("RESULT after ABORT in WAIT", value, 32'h4);
      wait_state(STATE_IDLE);
      read_status(value);
      check_value("STATUS segments completed after ABORT in WAIT", value[2:0], 0);

      // ABORT taken in POST, nothing read out
      arm();
      put(0, LOW, 64);
      put(0, HIGH, 64);
      flush();
      wait_state(STATE_POST);
      command(CMD_APPLY, value);
      check_value("RESULT after APPLY in POST", value, 32'h100);
      command(CMD_ARM, value);
      check_value("RESULT after ARM in POST", value, 32'h200);
      command(CMD_ABORT, value);
      check_value("RESULT after ABORT in POST", value, 32'h4);
      wait_state(STATE_IDLE);
      clocks(3500);
      if (beats.size() != 0) fail("readout after ABORT in POST");
      beats.delete();
      trigger_events.delete();

      // APPLY with ARM in one write: the arm waits for the loading
      settings = make_settings(MODE_TWO, FORMAT_HIRES, 2, 3, 2, 7);
      settings.units[1][pick_unit(1)] = make_unit(TYPE_FALLING);
      settings.a_channel = 1;
      settings.a_unit = pick_unit(1);
      background = BACKGROUND_WAVE;
      apply(settings, 1);
      finish(settings);

      // ARM in IDLE after a completed acquisition
      arm();
      finish(settings);

      // Sweep ABORT over the end of the segment
      abort_sweep();

      capture_mode_shadows();
    endtask

    // In capture mode the clock gates stand open, so every shadow register takes reg_wdata at each
    // rising edge of clk_reg. A read of a shadow then returns the write data of the edge before its
    // request, which tells a shadow clocked on the wrong edge from one clocked on the right one.
    task capture_mode_shadows();
      logic [15:0] addresses [$];
      logic [31:0] masks [$];
      logic [31:0] value;
      logic [31:0] word;
      bit done;
      addresses = '{REG_CONTROL, REG_SEGMENTS, REG_RECORD, REG_SOURCE};
      masks = '{32'h1f33, 32'hf, 32'hff00ff, 32'h17373};
      for (int c = 0; c < 4; c++) begin
        for (int u = 0; u < trigger_units; u++) begin
          addresses.push_back(unit_address(c, u, 0));
          masks.push_back(32'hffff);
          addresses.push_back(unit_address(c, u, 1));
          masks.push_back(32'h17);
          addresses.push_back(unit_address(c, u, 2));
          masks.push_back(32'hffffffff);
        end
      end
      wait_state(STATE_IDLE);
      @(posedge pins.clk_reg);
      pins.test_mode <= 1'b1;
      note($sformatf("capture mode: %0d shadow registers", addresses.size()));
      foreach (addresses[i]) begin
        word = $urandom();
        registers.access(1'b1, addresses[i], word, value, done);
        if (!done) fail($sformatf("write of 0x%03h in capture mode not completed", addresses[i]));
        registers.access(1'b0, addresses[i], ~word, value, done);
        if (!done) fail($sformatf("read of 0x%03h in capture mode not completed", addresses[i]));
        check_value($sformatf("shadow 0x%03h read in capture mode", addresses[i]), value, word & masks[i]);
      end
      @(posedge pins.clk_reg);
      pins.test_mode <= 1'b0;

      // Return every shadow to its default and load it, so the slices leave with a known setting
      foreach (addresses[i]) begin
        registers.write(addresses[i], (addresses[i] == REG_RECORD) ? 32'h007f0080 :
                                      (addresses[i] >= 16'h100 && addresses[i][1:0] == 2'd0) ? 32'h9070 : 32'h0);
      end
      shadow = default_settings();
      apply(default_settings());
    endtask

    // ABORT in the cycles around the end of the last segment. An ABORT that is taken must read
    // nothing out, and one that is refused leaves the whole readout.
    task abort_sweep();
      settings_t settings;
      logic [31:0] value;
      int taken;
      int refused;
      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 0, 0, 6);
      settings.units[0][0] = make_unit(TYPE_RISING);
      ready_mode = READY_HIGH;
      background = BACKGROUND_CONSTANT;
      background_level = LOW;
      apply(settings);
      taken = 0;
      refused = 0;
      for (int attempt = 0; attempt < 48; attempt++) begin
        int tag;
        int delay;
        delay = attempt % 16;
        arm();

        // Shift the trigger clock by one clock in each round of delays. This moves it against the
        // register clock, whose edges would otherwise fall on the same sample clocks every round.
        tag = next_tag++;
        put(0, LOW, 64 * (4 + attempt / 16));
        put(0, HIGH, 64);
        flush(tag, 4 + attempt / 16);
        while (!tag_cycle.exists(tag)) clocks(1);
        clocks(delay);
        command(CMD_ABORT, value);
        if (value == 32'h4) begin
          taken++;
          wait_state(STATE_IDLE);
          clocks(100);
          if (beats.size() != 0) fail($sformatf("ABORT %0d cycles after the trigger clock was taken, yet %0d beats were read out", delay, beats.size()));
          if (trigger_events.size() != 1) fail($sformatf("%0d trig_valid pulses for one trigger", trigger_events.size()));
          beats.delete();
          trigger_events.delete();
        end else if (value == 32'h400) begin
          refused++;
          finish(settings);
        end else begin
          fail($sformatf("RESULT 0x%08h after an ABORT %0d cycles after the trigger clock", value, delay));
          wait_state(STATE_IDLE);
          beats.delete();
          trigger_events.delete();
        end
        drain();
      end
      note($sformatf("ABORT around the end of the segment: %0d taken, %0d refused", taken, refused));
      if (taken == 0 || refused == 0) fail("the ABORT sweep did not reach both sides of the end of the segment");
    endtask

    // Each reset alone in mid-traffic, accesses right after each reset, odd and even applies (R6)
    task test_resets();
      settings_t settings;
      settings_t previous;
      logic [31:0] value;
      bit done;
      background = BACKGROUND_NOISE;
      ready_mode = READY_HIGH;

      // Register reset in mid-acquisition leaves the running configuration alone
      settings = make_settings(MODE_FOUR, FORMAT_PEAK, 2, 1, 3, 9);
      settings.units[2][0] = make_unit(TYPE_RISING);
      settings.a_channel = 2;
      background = BACKGROUND_WAVE;
      apply(settings);
      arm();
      clocks(20);
      reg_reset(5);
      registers.access(1'b0, REG_ID, '0, value, done);
      if (!done) fail("read of ID in the first cycle after the register reset not completed");
      check_value("ID read in the first cycle after the register reset", value, id_value());
      registers.read(REG_CONTROL, value);
      check_value("CONTROL after the register reset", value, 0);
      registers.read(REG_RESULT, value);
      check_value("RESULT after the register reset", value, 0);
      finish(settings);
      arm();
      finish(settings);

      // Register reset in mid-readout
      ready_mode = READY_RANDOM;
      ready_percent = 30;
      arm();
      wait_beats(10, 100000);
      reg_reset(3);
      registers.access(1'b1, REG_SEGMENTS, 32'h3, value, done);
      if (!done) fail("write in the first cycle after the register reset not completed");
      registers.read(REG_SEGMENTS, value);
      check_value("SEGMENTS written in the first cycle after the register reset", value, 3);
      finish(settings);
      ready_mode = READY_HIGH;

      // Register reset during an APPLY handshake: the copy is whole
      previous = settings;
      settings = make_settings(MODE_ONE, FORMAT_HIRES, 3, 2, 5, 11);
      settings.units[0][pick_unit(1)] = make_unit(TYPE_FALLING, 0, 8'h58, 8'hb0);
      settings.a_unit = pick_unit(1);
      drain();
      background = BACKGROUND_CONSTANT;
      background_level = 0;
      clocks(12);
      write_settings(settings);
      fork
        begin
          registers.access(1'b1, REG_COMMAND, CMD_APPLY, value, done);
        end
        begin
          reg_clocks(3);
          applied = settings;
          triggers.configure(settings);
          reg_reset(4);
        end
      join
      wait_state(STATE_IDLE);
      registers.read(REG_EFFECTIVE, value);
      if (value != {3'b0, 5'd3, 4'b0, 4'd2, 8'd11, 8'd5}) begin
        fail($sformatf("EFFECTIVE 0x%08h after a register reset during APPLY: the copy was not completed whole", value));
      end
      registers.read(REG_CONTROL, value);
      check_value("CONTROL once the APPLY cut by a register reset has ended", value, 0);
      registers.read(REG_RECORD, value);
      check_value("RECORD once the APPLY cut by a register reset has ended", value, 32'h007f0080);
      registers.read(unit_address(0, pick_unit(1), 0), value);
      check_value("LEVELS once the APPLY cut by a register reset has ended", value, 32'h9070);
      registers.read(unit_address(0, pick_unit(1), 1), value);
      check_value("TRIGGER once the APPLY cut by a register reset has ended", value, 0);
      background = BACKGROUND_WAVE;
      arm();
      finish(settings);

      // APPLY in the first cycle after a register reset copies the default shadows
      drain();
      background = BACKGROUND_CONSTANT;
      background_level = 0;
      clocks(12);
      reg_reset(4);
      applied = default_settings();
      triggers.configure(applied);
      registers.access(1'b1, REG_COMMAND, CMD_APPLY, value, done);
      if (!done) fail("APPLY in the first cycle after the register reset not completed");
      registers.read(REG_RESULT, value);
      check_value("RESULT of APPLY in the first cycle after the register reset", value, 1);
      wait_state(STATE_IDLE);
      registers.read(REG_EFFECTIVE, value);
      check_value("EFFECTIVE after applying the default shadows", value, 32'h00007f80);

      // Sample reset in mid-acquisition after one and two applies, then ARM or APPLY at once
      for (int applies = 1; applies <= 2; applies++) begin
        settings = make_settings(MODE_TWO, FORMAT_SAMPLE, applies, 2, 2, 6 + applies);
        settings.units[1][0] = make_unit(TYPE_RISING);
        settings.a_channel = 1;
        for (int i = 0; i < applies; i++) apply(settings);
        background = BACKGROUND_WAVE;
        arm();
        clocks(40);
        background = BACKGROUND_CONSTANT;
        background_level = 0;
        clocks(10);
        fork
          sample_reset(100);
          begin
            reg_clocks(4);
            read_status(value);
            check_value("STATUS sample domain in reset", value[16], 1);
            command(CMD_APPLY, value);
            check_value("RESULT of APPLY during the sample reset", value & 32'h10007, 32'h10000);
          end
        join
        beats.delete();
        trigger_events.delete();
        triggers.configure(settings);
        @(posedge pins.clk_reg);
        registers.write(REG_COMMAND, applies == 1 ? CMD_ARM : CMD_APPLY);
        arm_request = registers.request_cycle;
        arm_ack = registers.ack_cycle;
        registers.read(REG_RESULT, value);
        note($sformatf("%s in the first cycle after the sample reset: RESULT 0x%08h", applies == 1 ? "ARM" : "APPLY", value));
        background = BACKGROUND_WAVE;
        if (applies == 2) begin

          // Whatever the APPLY met, the slices must run the shadow settings afterwards
          if (value != 32'h1 && value != 32'h10000 && value != 32'h100) fail($sformatf("APPLY in the first cycle after the sample reset: RESULT 0x%08h", value));
          wait_state(STATE_IDLE);
          arm();
          finish(settings);
        end else if (value == 32'h2) begin

          // Taken once the reload had loaded the configuration
          finish(settings);
        end else begin
          if (value != 32'h10000 && value != 32'h200) fail($sformatf("ARM in the first cycle after the sample reset: RESULT 0x%08h", value));
          wait_state(STATE_IDLE);
          arm();
          finish(settings);
        end
      end

      // Sample reset in mid-readout
      ready_mode = READY_RANDOM;
      ready_percent = 50;
      arm();
      wait_beats(8, 100000);
      background = BACKGROUND_CONSTANT;
      background_level = 0;
      sample_reset(6);
      clocks(1);
      if (pins.rd_valid) fail("pins.rd_valid high right after the sample reset");
      clocks(100);
      if (pins.rd_valid) fail("readout resumed after the sample reset");
      beats.delete();
      trigger_events.delete();
      triggers.configure(settings);
      wait_state(STATE_IDLE);
      ready_mode = READY_HIGH;

      // Shadow write in the first cycle after a sample reset: the reload is one whole copy
      sample_reset(20);
      @(posedge pins.clk_reg);
      registers.write(REG_RECORD, 32'h000a0004);
      wait_state(STATE_IDLE);
      registers.read(REG_EFFECTIVE, value);
      if (value[15:0] != 16'h0a04 && value[15:0] != {8'(effective_of(settings).posttrigger), 8'(effective_of(settings).pretrigger)}) begin
        fail($sformatf("EFFECTIVE 0x%08h after a shadow write during the reload mixes old and new fields", value));
      end
      settings.pretrigger = 4;
      settings.posttrigger = 10;
      shadow = settings;
      apply(settings);
      background = BACKGROUND_WAVE;
      arm();
      finish(settings);

      // Give APPLY at each register clock of the reload, and cut APPLY with a sample reset
      drain();
      background = BACKGROUND_CONSTANT;
      background_level = 0;
      for (int delay = 0; delay < 14; delay++) begin
        sample_reset(8);
        triggers.configure(settings);
        reg_clocks(delay);
        command(CMD_APPLY, value);
        if (value != 32'h1 && value != 32'h10000) fail($sformatf("RESULT 0x%08h of APPLY %0d register clocks after the sample reset", value, delay));
        wait_state(STATE_IDLE);
      end
      // Let the reset meet the handshake, the loading and the status round that ends the write. An
      // acknowledge still owed when the register domain sees the reset reaches the driver within
      // four register clocks.
      for (int delay = 1; delay < 30; delay++) begin
        fork
          registers.access(1'b1, REG_COMMAND, CMD_APPLY, value, done);
          begin
            reg_clocks(delay);
            sample_reset(8);
          end
        join
        if (!done) fail($sformatf("APPLY cut by a sample reset after %0d register clocks was not acknowledged", delay));
        if (registers.ack_cycle > sample_reset_cycle + longint'(4 * 20.0 / acq_tb_pkg::period_ns)) begin
          fail($sformatf("APPLY cut by a sample reset after %0d register clocks acknowledged %0d sample clocks after the reset",
                         delay, registers.ack_cycle - sample_reset_cycle));
        end
        registers.read(REG_RESULT, value);
        if (value != 32'h1 && value != 32'h10000) fail($sformatf("RESULT 0x%08h of APPLY cut by a sample reset after %0d register clocks", value, delay));
        triggers.configure(settings);
        wait_state(STATE_IDLE);
      end
      background = BACKGROUND_WAVE;
      arm();
      finish(settings);

      // A run in progress at reset counts as 65535 long
      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 0, 0, 6);
      settings.units[0][0] = make_unit(TYPE_WIDTH, 1, LOWER, UPPER, 65535, 65535);
      background = BACKGROUND_NOISE;
      apply(settings);
      put(0, HIGH, 64 * 4);
      put(0, LOW, 64 * 4);
      flush();
      drain();
      background = BACKGROUND_CONSTANT;
      background_level = 0;
      clocks(10);
      sample_reset(10);
      triggers.configure(settings);
      wait_state(STATE_IDLE);
      background = BACKGROUND_NOISE;
      arm();
      push_noise_clocks(20);
      put(0, LOW, 10);
      aim_at(here(0));
      put(0, HIGH, 20);
      flush_aimed();
      finish(settings);

      // In capture mode the port resets every flop directly. A pulse that ends before the next edge
      // must still leave the slices with an empty pipeline, which the slice pin checks hold.
      background = BACKGROUND_NOISE;
      clocks(20);
      pins.test_mode = 1'b1;
      for (int pulse = 0; pulse < 3; pulse++) begin
        clocks(10);
        #(acq_tb_pkg::period_ns / 4.0 * 1ns);
        pins.rst_sample_n = 1'b0;
        #(acq_tb_pkg::period_ns / 4.0 * 1ns);
        pins.rst_sample_n = 1'b1;
      end
      clocks(10);
      pins.test_mode = 1'b0;
      note("capture mode: three reset pulses between clock edges");
      sample_reset(8);
      triggers.configure(settings);
      wait_state(STATE_IDLE);
    endtask

    // Gaps on one converter and on several (common valid)
    task test_valid_gaps();
      settings_t settings;
      ready_mode = READY_TOGGLE;
      background = BACKGROUND_NOISE;

      // Four channels, adc1 low for 3 clocks inside the record
      settings = make_settings(MODE_FOUR, FORMAT_SAMPLE, 0, 2, 4, 8);
      settings.units[0][0] = make_unit(TYPE_RISING);
      apply(settings);
      arm();
      push_noise_clocks(16);
      for (int s = 0; s < 4; s++) begin
        put(0, LOW, 16);
        flush();
        push_gap_frames(3, 1);
        push_noise_clocks(2);
        put(0, LOW, 3 + s);
        aim_at(here(0));
        put(0, HIGH, 4);
        flush_aimed();
        push_noise_clocks(2);
        push_gap_frames(3, 1);
        push_noise_clocks(40);
      end
      finish(settings);
      expect_gap("after records with gaps on adc1", 1, STATE_IDLE);

      // A glitch spanning gaps: gap samples are not counted
      settings = make_settings(MODE_FOUR, FORMAT_SAMPLE, 0, 1, 2, 6);
      settings.units[1][0] = make_unit(TYPE_GLITCH, 0, LOWER, UPPER, 4);
      settings.a_channel = 1;
      apply(settings);
      expect_gap("after an APPLY", 1, STATE_IDLE);
      arm();
      expect_gap("right after the next ARM", 0, STATE_WAIT);
      push_noise_clocks(16);
      for (int s = 0; s < 2; s++) begin
        put(1, LOW, 14);
        put(1, HIGH, 2);
        flush();
        push_gap_frames(2, s == 0 ? 2 : -1);
        put(1, HIGH, 1);
        aim_at(here(1));
        put(1, LOW, 5);
        flush_aimed();
        push_noise_clocks(40);
      end
      finish(settings);
      expect_gap("after records with gaps on adc2 and on all four", 1, STATE_IDLE);

      // Random gaps on one converter at a time, and on random sets
      background = BACKGROUND_WAVE;
      for (int pass = 0; pass < 3; pass++) begin
        settings = make_settings(pass == 0 ? MODE_ONE : pass == 1 ? MODE_TWO : MODE_FOUR,
                                 pass == 1 ? FORMAT_HIRES : FORMAT_SAMPLE, pass + 1, 1, 3, 6);
        settings.units[0][0] = make_unit(TYPE_EDGE);
        apply(settings);
        gap_percent = 15;
        gap_converter = (pass == 2) ? -1 : pass + 2;
        arm();
        finish(settings);
        gap_percent = 0;
        expect_gap("after a record with random gaps", 1, STATE_IDLE);
      end

      // A gap every seventh clock falls at each slot of a 16-clock word in turn
      settings = make_settings(MODE_FOUR, FORMAT_SAMPLE, 4, 1, 3, 6);
      settings.units[0][0] = make_unit(TYPE_EDGE);
      apply(settings);
      gap_period = 7;
      gap_converter = -1;
      arm();
      finish(settings);
      gap_period = 0;
      expect_gap("after a record with a gap every seventh clock", 1, STATE_IDLE);
    endtask

    // Trigger point within a ring word at d = 4 (clock count in the header)
    task test_trigger_point();
      settings_t settings;
      ready_mode = READY_HIGH;
      background = BACKGROUND_WALK;
      for (int pass = 0; pass < 2; pass++) begin
        int counts [$];
        settings = make_settings(pass == 0 ? MODE_FOUR : MODE_ONE, FORMAT_SAMPLE, 4, 2, 3, 6);
        settings.units[0][0] = make_unit(TYPE_RISING, 0, 8'h10, 8'hfc);
        apply(settings);
        arm();
        push_noise_clocks(80);
        for (int s = 0; s < 4; s++) begin
          put(0, 8'h00, 3);
          aim_at(here(0));
          put(0, 8'hff, 2);
          put(0, 8'h80, 3);
          flush_aimed();
          push_noise_clocks(200 + 5 * s + 2);
        end
        wait_beats(4 * 41, 100000);
        for (int s = 0; s < 4; s++) counts.push_back(int'(beats[41 * s].data[55:40]));
        note($sformatf("clock counts in the headers: %0d %0d %0d %0d", counts[0], counts[1], counts[2], counts[3]));
        if (counts[0] == counts[1] && counts[1] == counts[2] && counts[2] == counts[3]) begin
          fail("every trigger fell on the same clock of its ring word, so the count is not exercised");
        end
        finish(settings);
      end
    endtask

    // Sweep every unit of every channel as source A

    localparam int PLAN_LOW = 0;
    localparam int PLAN_HIGH = 1;
    localparam int PLAN_MID = 2;

    // Source unit of the sweep and the planned levels of one scenario
    unit_setting_t sweep_unit;
    int plan [$];
    bit fixed [$];

    // Pick a value of a planned level, sometimes the unit's own level
    function logic [7:0] planned_value(int entry);
      case (entry)
        PLAN_LOW: begin
          if ($urandom_range(3) == 0) return sweep_unit.lower;
          return 8'($urandom_range(int'(sweep_unit.lower)));
        end
        PLAN_HIGH: begin
          if ($urandom_range(3) == 0) return sweep_unit.upper;
          return 8'($urandom_range(255, int'(sweep_unit.upper)));
        end
        default: return 8'($urandom_range(int'(sweep_unit.upper) - 1, int'(sweep_unit.lower) + 1));
      endcase
    endfunction

    // Pick the opposite level for the other channels
    function logic [7:0] opposite_value(int entry);
      case (entry)
        PLAN_LOW: return random_between(8'he8, 8'hff);
        PLAN_HIGH: return random_between(8'h00, 8'h18);
        default: return 8'h80;
      endcase
    endfunction

    // Rotate the type with the unit, the channel and the pass
    function unit_setting_t sweep_setting(int channel, int unit, int rotation);
      unit_setting_t setting;
      setting.kind = 3'(1 + (unit + channel + rotation) % 5);
      setting.polarity = 1'($urandom_range(1));
      setting.lower = random_between(8'h20, 8'h70);
      setting.upper = random_between(8'h90, 8'he0);
      setting.width_a = 16'($urandom);
      setting.width_b = 16'($urandom);
      if (setting.kind == TYPE_GLITCH) setting.width_a = 16'(2 + $urandom_range(13));
      if (setting.kind == TYPE_WIDTH) begin
        setting.width_a = 16'(2 + $urandom_range(6));
        setting.width_b = setting.width_a + 16'($urandom_range(12));
      end
      return setting;
    endfunction

    function void plan_fill(int from, int to, int entry, bit hold);
      for (int i = from; i < to; i++) begin
        plan[i] = entry;
        fixed[i] = hold;
      end
    endfunction

    // Make some steady samples undecided, which moves no change
    function void plan_sprinkle();
      int state;
      state = -1;
      for (int i = 0; i < plan.size(); i++) begin
        if (plan[i] != PLAN_MID) begin
          if (plan[i] == state && !fixed[i] && $urandom_range(3) == 0) plan[i] = PLAN_MID;
          else state = plan[i];
        end
      end
    endfunction

    // Pick pulse widths that hit and that miss
    function int hit_width();
      int low;
      int high;
      low = (sweep_unit.kind == TYPE_GLITCH) ? 1 : int'(sweep_unit.width_a);
      high = (sweep_unit.kind == TYPE_GLITCH) ? int'(sweep_unit.width_a) - 1 : int'(sweep_unit.width_b);
      case ($urandom_range(3))
        0: return low;
        1: return high;
        default: return int'($urandom_range(high, low));
      endcase
    endfunction

    function int miss_width();
      int low;
      low = int'(sweep_unit.width_b) + 1;
      if (sweep_unit.kind == TYPE_GLITCH) low = int'(sweep_unit.width_a);
      else if (sweep_unit.width_a > 1 && $urandom_range(1) == 0) return 1 + int'($urandom_range(sweep_unit.width_a - 2));
      if (low < 14 && $urandom_range(3) != 0) return int'($urandom_range(14, low));
      return low + int'($urandom_range(3));
    endfunction

    // Plan a scenario whose first hit is at position p of slice k in its last clock. The
    // function returns the index of that hit and the level that must come before the scenario.
    function int plan_scenario(int spc, int k, int p, output int quiet);
      int leading;
      int total;
      int clock_start;
      int slice_start;
      int target;
      leading = (spc == 16) ? 2 : 1;
      total = (leading + 1) * spc;
      clock_start = leading * spc;
      slice_start = clock_start + 16 * k;
      target = slice_start + p;
      plan.delete();
      fixed.delete();
      for (int i = 0; i < total; i++) begin
        plan.push_back(PLAN_LOW);
        fixed.push_back(1'b0);
      end

      if (sweep_unit.kind <= TYPE_EDGE) begin
        int level;
        int variant;
        int mid_from;
        level = (sweep_unit.kind == TYPE_RISING) ? 1 : (sweep_unit.kind == TYPE_FALLING) ? 0 : int'($urandom_range(1));

        // Place the edge at the first level of slice k or of the clock, or inside slice k
        variant = int'($urandom_range(2));
        if (variant == 2 && p == 0) variant = 0;
        mid_from = (variant == 0) ? slice_start : (variant == 1) ? clock_start : target;
        plan_fill(0, total, 1 - level, 1'b0);
        plan_fill(mid_from, target, PLAN_MID, 1'b1);
        if (variant == 2) fixed[slice_start] = 1'b1;
        quiet = 1 - level;

        // Add an edge of the other direction
        if (sweep_unit.kind != TYPE_EDGE && $urandom_range(1) == 1) begin
          int last;
          int x;
          last = (variant == 2) ? target - 1 : mid_from - 1;
          x = int'($urandom_range(last, 1));
          plan_fill(0, x, level, 1'b0);
          fixed[x] = 1'b1;
          quiet = level;
        end
        plan_fill(target, total, level, 1'b0);
        fixed[target] = 1'b1;
      end else begin
        int value;
        int width;
        int start;
        int variant;
        int options [$];
        int limit;
        int decoys;
        value = sweep_unit.polarity ? PLAN_LOW : PLAN_HIGH;
        width = hit_width();
        start = target - width;
        plan_fill(0, total, 1 - value, 1'b0);
        quiet = 1 - value;

        // Start the pulse at the first level of slice k, inside it, or before it. A pulse from
        // before ends at the first level of slice k or at its second change.
        if (start > slice_start) options = '{1, 1, 1};
        if (start >= slice_start) options.push_back(0);
        if (start < slice_start) options.push_back(2);
        if (start < slice_start && p >= 1) options.push_back(3);
        variant = options[$urandom_range(options.size() - 1)];
        limit = start;
        case (variant)
          0: begin
            limit = (k > 0 && $urandom_range(1) == 1) ? clock_start : slice_start;
            plan_fill(limit, start, PLAN_MID, 1'b1);
          end
          1: fixed[slice_start] = 1'b1;
          2: plan_fill(slice_start, target, PLAN_MID, 1'b1);
          default: begin
            int first;
            first = slice_start + int'($urandom_range(p - 1));
            plan_fill(start + 1, target, value, 1'b0);
            plan_fill(slice_start, first, PLAN_MID, 1'b1);
            fixed[first] = 1'b1;
          end
        endcase
        if (variant != 3) plan_fill(start + 1, target, value, 1'b0);
        if (variant == 2) plan_fill(slice_start, target, PLAN_MID, 1'b1);
        plan[start] = value;
        fixed[start] = 1'b1;
        fixed[target] = 1'b1;

        // Add pulses that miss. They lie anywhere before the target with a gap that would hit at
        // the other polarity, inside one slice word after its first level, or from its first level.
        decoys = int'($urandom_range(3));
        for (int d = 0; d < decoys; d++) begin
          int decoy;
          int style;
          int decoy_start;
          int decoy_end;
          int word_start;
          decoy = miss_width();
          style = (decoy > 14) ? 0 : int'($urandom_range(2));
          if (style == 0) begin
            decoy_end = limit - (($urandom_range(1) == 1) ? hit_width() : 1 + int'($urandom_range(5)));
            decoy_start = decoy_end - decoy;
            if (decoy_start < 0) break;
            limit = decoy_start;
          end else begin
            int words;
            words = (limit - 2 - decoy) / 16 + 1;
            if (limit - 2 - decoy < 0) break;
            word_start = 16 * int'($urandom_range(words - 1));
            decoy_end = (word_start + 15 < limit - 1) ? word_start + 15 : limit - 1;
            decoy_end = decoy_end - int'($urandom_range(decoy_end - word_start - 1 - decoy));
            decoy_start = decoy_end - decoy;
            if (style == 1) begin
              fixed[word_start] = 1'b1;
              limit = word_start + 1;
            end else begin
              plan_fill(word_start, decoy_start, PLAN_MID, 1'b1);
              limit = word_start;
            end
          end
          plan_fill(decoy_start, decoy_end, value, 1'b0);
          fixed[decoy_start] = 1'b1;
          fixed[decoy_end] = 1'b1;
        end
      end
      plan_sprinkle();
      return target;
    endfunction

    // Run one acquisition with a planned scenario for every segment
    task unit_sweep(settings_t settings, int pass, int quiet_clocks);
      effective_t eff;
      int spc;
      int slices;
      int channels;
      int last_quiet;
      apply(settings);
      eff = effective_of(settings);
      sweep_unit = settings.units[settings.a_channel][settings.a_unit];
      spc = per_channel();
      slices = spc / 16;
      channels = channels_in_mode(eff.chan_mode);
      for (int s = 0; s < eff.segments; s++) begin
        int index;
        int target;
        int quiet;
        intended_t aim;
        index = s + eff.segments * pass;
        target = plan_scenario(spc, index % slices, (index / slices) % 16, quiet);

        // Hold the first level before the arm
        if (s == 0) begin
          background = BACKGROUND_CONSTANT;
          background_level = (quiet == PLAN_HIGH) ? 255 : 0;
          clocks(4);
          arm();
        end
        last_quiet = quiet;
        for (int c = 0; c < channels; c++) begin
          for (int i = 0; i < quiet_clocks * spc; i++) begin
            pending[c].push_back(c == settings.a_channel ? planned_value(quiet) : opposite_value(quiet));
          end
          foreach (plan[i]) pending[c].push_back(c == settings.a_channel ? planned_value(plan[i]) : opposite_value(plan[i]));
        end
        aim.tag = next_tag++;
        aim.position = target % spc;
        intended.push_back(aim);
        flush(aim.tag, quiet_clocks + target / spc);
      end
      background_level = (last_quiet == PLAN_HIGH) ? 255 : 0;
      finish(settings);
    endtask

    task test_units();
      settings_t settings;
      ready_mode = READY_HIGH;
      for (int mode = 0; mode < 3; mode++) begin
        int passes;
        passes = (mode == MODE_ONE) ? 3 : 1;
        for (int pass = 0; pass < passes; pass++) begin
          settings = make_settings(mode, FORMAT_SAMPLE, 0, 5, 0, 6);
          for (int c = 0; c < 4; c++) begin
            for (int u = 0; u < trigger_units; u++) settings.units[c][u] = sweep_setting(c, u, (mode == MODE_ONE) ? pass : mode + 2);
          end
          for (int c = 0; c < channels_in_mode(mode); c++) begin
            for (int u = 0; u < trigger_units; u++) begin
              settings.a_channel = c;
              settings.a_unit = u;
              note($sformatf("sweep of channel %0d unit %0d, type %0d, mode %0d", c, u, settings.units[c][u].kind, mode));
              unit_sweep(settings, pass, 18);
            end
          end
        end
      end

      // Take every pulse inside slice 0 with each unit
      for (int u = 0; u < trigger_units; u++) begin
        settings = make_settings(MODE_FOUR, FORMAT_SAMPLE, 0, 5, 0, 6);
        for (int c = 0; c < 4; c++) begin
          for (int v = 0; v < trigger_units; v++) settings.units[c][v] = sweep_setting(c, v, u);
        end
        settings.units[0][u] = (u % 2 == 0) ? make_unit(TYPE_WIDTH, (u / 2) % 2, 8'h50, 8'hb0, 1, 15)
                                             : make_unit(TYPE_GLITCH, (u / 2) % 2, 8'h50, 8'hb0, 16);
        settings.units[0][u].lower = random_between(8'h20, 8'h70);
        settings.units[0][u].upper = random_between(8'h90, 8'he0);
        settings.a_unit = u;
        note($sformatf("pulses inside slice 0 with unit %0d", u));
        pulse_sweep(settings, 18);

        // Let every width inside slice 0 miss, with a glitch of 2 and with a width of exactly 15
        settings.seg_log2 = 4;
        settings.units[0][u] = make_unit(TYPE_GLITCH, u % 2, settings.units[0][u].lower, settings.units[0][u].upper, 2);
        miss_sweep(settings, 18);
        settings.units[0][u] = make_unit(TYPE_WIDTH, 1 - u % 2, settings.units[0][u].lower, settings.units[0][u].upper, 15, 15);
        miss_sweep(settings, 18);

        // Carry a run of exactly 16 out of a slice word with two changes
        settings.units[0][u] = make_unit(TYPE_GLITCH, u % 2, settings.units[0][u].lower, settings.units[0][u].upper, 16);
        carry_sweep(settings, 18);
      end
    endtask

    // Run an acquisition where each segment carries a run of 16, which must miss a glitch of 16,
    // out of a slice word whose last change follows another at a position with other bits set.
    // The segment then ends on a glitch of 1.
    task carry_sweep(settings_t settings, int quiet_clocks);
      effective_t eff;
      int value;
      int firsts [$];
      eff = effective_of(settings);
      apply(settings);
      sweep_unit = settings.units[0][settings.a_unit];
      value = sweep_unit.polarity ? PLAN_LOW : PLAN_HIGH;
      for (int first = 1; first < 15; first++) begin
        for (int last = first + 1; last < 16; last++) begin
          if ((first & ~last) != 0) begin
            firsts.push_back(16 * first + last);
            break;
          end
        end
      end
      background = BACKGROUND_CONSTANT;
      background_level = (value == PLAN_HIGH) ? 255 : 0;
      clocks(4);
      arm();
      for (int s = 0; s < eff.segments; s++) begin
        int first;
        int last;
        int start;
        intended_t aim;
        first = firsts[s % firsts.size()] / 16;
        last = firsts[s % firsts.size()] % 16;
        plan.delete();
        fixed.delete();
        for (int i = 0; i < 48; i++) begin
          plan.push_back(value);
          fixed.push_back(i == 0 || i == first || i == last || i == 16 + last || i == 32);
        end
        plan_fill(first, last, 1 - value, 1'b0);
        plan_fill(16 + last, 48, 1 - value, 1'b0);
        if ($urandom_range(1) == 1) plan_fill(16, 16 + last, PLAN_MID, 1'b1);
        start = 32 + 1 + int'($urandom_range(13));
        plan[start] = value;
        fixed[start] = 1'b1;
        fixed[start + 1] = 1'b1;
        plan_sprinkle();

        for (int c = 0; c < 4; c++) begin
          for (int i = 0; i < quiet_clocks * 16; i++) pending[c].push_back(c == 0 ? planned_value(value) : opposite_value(value));
          foreach (plan[i]) pending[c].push_back(c == 0 ? planned_value(plan[i]) : opposite_value(plan[i]));
        end
        aim.tag = next_tag++;
        aim.position = start + 1 - 32;
        intended.push_back(aim);
        flush(aim.tag, quiet_clocks + 2);
      end
      finish(settings);
    endtask

    // Run an acquisition where each segment sees pulses inside slice 0 that miss, then one that hits
    task miss_sweep(settings_t settings, int quiet_clocks);
      effective_t eff;
      int widths [$];
      int value;
      bit glitch;
      eff = effective_of(settings);
      apply(settings);
      sweep_unit = settings.units[0][settings.a_unit];
      glitch = sweep_unit.kind == TYPE_GLITCH;
      value = sweep_unit.polarity ? PLAN_LOW : PLAN_HIGH;
      background = BACKGROUND_CONSTANT;
      background_level = (value == PLAN_HIGH) ? 0 : 255;
      clocks(4);
      arm();
      for (int s = 0; s < eff.segments; s++) begin
        int position;
        int start;
        int target;
        intended_t aim;
        plan.delete();
        fixed.delete();
        for (int i = 0; i < 48; i++) begin
          plan.push_back(1 - value);
          fixed.push_back(i == 0 || i == 16);
        end

        // Pack pulses of widths from a shuffled list into the first clock
        position = 1;
        forever begin
          if (widths.size() == 0) begin
            for (int w = glitch ? 2 : 1; w < 15; w++) widths.push_back(w);
            widths.shuffle();
          end
          if (position + widths[0] > 15) break;
          plan_fill(position, position + widths[0], value, 1'b0);
          fixed[position] = 1'b1;
          fixed[position + widths[0]] = 1'b1;
          position += widths.pop_front() + 1 + int'($urandom_range(1));
        end

        // Hit with a pulse of 1 inside the second clock, or of 15 into the third
        if (glitch) begin
          start = 16 + 1 + int'($urandom_range(13));
          target = start + 1;
        end else begin
          start = 16 + 1 + int'($urandom_range(14));
          target = start + 15;
        end
        plan_fill(start, target, value, 1'b0);
        fixed[start] = 1'b1;
        fixed[target] = 1'b1;
        if (!glitch && target > 32 && $urandom_range(1) == 1) plan_fill(32, target, PLAN_MID, 1'b1);
        plan_sprinkle();

        for (int c = 0; c < 4; c++) begin
          for (int i = 0; i < quiet_clocks * 16; i++) pending[c].push_back(c == 0 ? planned_value(1 - value) : opposite_value(1 - value));
          foreach (plan[i]) pending[c].push_back(c == 0 ? planned_value(plan[i]) : opposite_value(plan[i]));
        end
        aim.tag = next_tag++;
        aim.position = target % 16;
        intended.push_back(aim);
        flush(aim.tag, quiet_clocks + target / 16);
      end
      finish(settings);
    endtask

    // Run acquisitions with a pulse from a to b inside slice 0 for every 0 < a < b < 16
    task pulse_sweep(settings_t settings, int quiet_clocks);
      int pairs [$];
      int value;
      for (int b = 2; b < 16; b++) begin
        for (int a = 1; a < b; a++) pairs.push_back(16 * a + b);
      end
      pairs.shuffle();
      while (pairs.size() % 32 != 0) pairs.push_back(pairs[$urandom_range(104)]);
      apply(settings);
      sweep_unit = settings.units[0][settings.a_unit];
      value = sweep_unit.polarity ? PLAN_LOW : PLAN_HIGH;
      for (int round = 0; round < pairs.size() / 32; round++) begin
        background = BACKGROUND_CONSTANT;
        background_level = (value == PLAN_HIGH) ? 0 : 255;
        clocks(4);
        arm();
        for (int s = 0; s < 32; s++) begin
          int start;
          int finish_position;
          intended_t aim;
          start = pairs[32 * round + s] / 16;
          finish_position = pairs[32 * round + s] % 16;
          plan.delete();
          fixed.delete();
          for (int i = 0; i < 16; i++) begin
            plan.push_back((i >= start && i < finish_position) ? value : 1 - value);
            fixed.push_back(i == 0 || i == start || i == finish_position);
          end
          plan_sprinkle();
          for (int c = 0; c < 4; c++) begin
            for (int i = 0; i < quiet_clocks * 16; i++) pending[c].push_back(c == 0 ? planned_value(1 - value) : opposite_value(1 - value));
            foreach (plan[i]) pending[c].push_back(c == 0 ? planned_value(plan[i]) : opposite_value(plan[i]));
          end
          aim.tag = next_tag++;
          aim.position = finish_position;
          intended.push_back(aim);
          flush(aim.tag, quiet_clocks);
        end
        finish(settings);
      end
    endtask

    // Read STATUS and hold its state and out-of-step flag to what is expected
    task expect_step(string when, int state, bit out_of_step);
      logic [31:0] status;
      registers.read(REG_STATUS, status);
      check_value($sformatf("STATUS state %s", when), status[2:0], state);
      check_value($sformatf("STATUS[4] %s", when), status[4], out_of_step);
    endtask

    // Slices put out of step by a fault on their control pins, reported until the next ARM
    task test_step_error();
      settings_t settings;
      logic [31:0] value;
      background = BACKGROUND_NOISE;
      ready_mode = READY_HIGH;
      settings = make_settings(MODE_FOUR, FORMAT_SAMPLE, 0, 2, 4, 8);
      apply(settings);
      expect_step("before any fault", STATE_IDLE, 0);

      // An ARM that slice 2 misses
      step_fault = FAULT_LOST_ARM;
      arm();
      reg_clocks(20);
      step_fault = FAULT_NONE;
      expect_step("after an ARM that slice 2 missed", STATE_WAIT, 1);
      reg_clocks(200);
      expect_step("200 register clocks later", STATE_WAIT, 1);
      command(CMD_ABORT, value);
      check_value("RESULT after ABORT", value, 4);
      expect_step("after ABORT", STATE_IDLE, 1);
      command(CMD_APPLY, value);
      check_value("RESULT after APPLY", value, 1);
      expect_step("after APPLY", STATE_IDLE, 1);

      // The next ARM clears the flag, and the slices stay in step
      arm();
      expect_step("right after the next ARM", STATE_WAIT, 0);
      clocks(300);
      expect_step("300 sample clocks after the next ARM", STATE_WAIT, 0);

      // A halt of slice 1 alone in mid-recording
      step_fault = FAULT_HALT;
      wait (step_fault == FAULT_NONE);
      reg_clocks(20);
      expect_step("after a halt of slice 1 alone", STATE_WAIT, 1);
      command(CMD_ABORT, value);
      check_value("RESULT after ABORT", value, 4);
      expect_step("after ABORT", STATE_IDLE, 1);
      arm();
      expect_step("right after the ARM that follows the halt", STATE_WAIT, 0);
      command(CMD_ABORT, value);
      check_value("RESULT after the last ABORT", value, 4);
      expect_step("at the end", STATE_IDLE, 0);

      clocks(50);
      if (beats.size() != 0) fail("readout after ABORT");
      if (trigger_events.size() != 0) fail("trigger with every unit off");
      if (step_faults_done != 2) fail($sformatf("%0d of 2 step faults put on the slices; the run needs the step fault module", step_faults_done));
    endtask

    // Gap flag helpers

    // Queue a gap of count clocks on one converter, or on all four for -1, and return its tag
    function int push_tagged_gap(int count, int converter);
      int tag;
      tag = next_tag++;
      for (int i = 0; i < count; i++) begin
        frame_t frame;
        for (int c = 0; c < 4; c++) frame.data[c] = random_word();
        frame.valid = (converter >= 0) ? ~(4'b1 << converter) : 4'b0000;
        frame.tag = (i == 0) ? tag : 0;
        frames.push_back(frame);
      end
      return tag;
    endfunction

    // Sample clocks from the last clock of a gap until a STATUS read must show it. The flag is set
    // five clocks after the pins, and the snapshot may then be up to 218.7 ns old.
    function int settle_clocks();
      return 5 + int'($ceil(218.7 / acq_tb_pkg::period_ns)) + 2;
    endfunction

    // Drive a gap at once and wait until STATUS must show its effect
    task drive_gap(int count, int converter, string where);
      int tag;
      string pins_held;
      pins_held = "all four valids";
      if (converter >= 0) pins_held = $sformatf("adc%0d_valid", converter);
      drain();
      tag = push_tagged_gap(count, converter);
      drain();
      gap_first = tag_cycle[tag];
      gap_last = gap_first + count - 1;
      note($sformatf("gap of %0d clock(s) on %s in cycles %0d to %0d, %s", count, pins_held, gap_first, gap_last, where));
      clocks(settle_clocks());
    endtask

    // Read STATUS and hold the gap flag and the state to what is expected
    task expect_gap(string when, bit expected, int state);
      logic [31:0] status;
      read_status(status);
      check_value($sformatf("STATUS[5] %s", when), status[5], expected);
      check_value($sformatf("STATUS state %s", when), status[2:0], state);
      note($sformatf("STATUS 0x%08h %s", status, when));
    endtask

    // Queue a rising edge on channel 0 after some clocks of noise
    function void push_rising_edge(int noise_clocks);
      push_noise_clocks(noise_clocks);
      put(0, LOW, per_channel());
      put_noise(0, 5);
      aim_at(here(0));
      put(0, HIGH, 3);
      flush_aimed();
    endfunction

    // Gaps before, during and after recording, and the commands that keep or clear the flag
    task test_gap_flag();
      settings_t settings;
      logic [31:0] value;
      int waited;
      background = BACKGROUND_NOISE;
      ready_mode = READY_HIGH;

      // Gaps before the first ARM
      drive_gap(3, -1, "before the first ARM");
      drive_gap(1, 2, "before the first ARM");
      expect_gap("after gaps before the first ARM", 0, STATE_IDLE);

      // Gap well before the ARM, then recording without a gap
      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 0, 128, 127);
      apply(settings);
      drive_gap(4, 1, "before the ARM");
      arm();
      if (gap_last + 6 > arm_request) fail("the gap before the ARM was not well before its request");
      expect_gap("after a gap well before the ARM", 0, STATE_WAIT);
      clocks(300);
      expect_gap("after 300 clocks recorded without a gap", 0, STATE_WAIT);

      // Gaps while recording in each channel mode, kept by ABORT and APPLY
      for (int mode = MODE_ONE; mode <= MODE_FOUR; mode++) begin
        int converter;
        int length;
        converter = (mode == MODE_ONE) ? 3 : (mode == MODE_TWO) ? 0 : -1;
        length = (mode == MODE_ONE) ? 1 : (mode == MODE_TWO) ? 2 : 4;
        if (mode != MODE_ONE) begin
          command(CMD_ABORT, value);
          check_value("RESULT after ABORT in WAIT", value, 4);
          expect_gap("after an ABORT", 1, STATE_IDLE);
          settings = make_settings(mode, mode == MODE_TWO ? FORMAT_HIRES : FORMAT_SAMPLE, mode == MODE_TWO ? 2 : 4, 2, 4, 8);
          apply(settings);
          expect_gap("after an APPLY", 1, STATE_IDLE);
          arm();
          expect_gap("right after the next ARM", 0, STATE_WAIT);
        end
        drive_gap(length, converter, $sformatf("recording in %0d-channel mode", channels_in_mode(mode)));
        expect_gap($sformatf("after a gap while recording in %0d-channel mode", channels_in_mode(mode)), 1, STATE_WAIT);
      end

      // Refused commands leave the flag set
      command(CMD_ARM, value);
      check_value("RESULT after ARM in WAIT", value, 32'h200);
      expect_gap("after an ARM refused in WAIT", 1, STATE_WAIT);
      command(CMD_APPLY, value);
      check_value("RESULT after APPLY in WAIT", value, 32'h100);
      expect_gap("after an APPLY refused in WAIT", 1, STATE_WAIT);
      command(CMD_ABORT, value);
      check_value("RESULT after ABORT in WAIT", value, 4);
      command(CMD_ABORT, value);
      check_value("RESULT after ABORT in IDLE", value, 32'h400);
      expect_gap("after an ABORT refused in IDLE", 1, STATE_IDLE);

      // The next ARM clears the flag, and gaps after an ABORT do not set it
      arm();
      expect_gap("right after the next ARM", 0, STATE_WAIT);
      command(CMD_ABORT, value);
      check_value("RESULT after ABORT in WAIT", value, 4);
      drive_gap(3, -1, "after an ABORT");
      expect_gap("after a gap between an ABORT and the next ARM", 0, STATE_IDLE);
      clocks(50);
      if (beats.size() != 0 || trigger_events.size() != 0) fail("readout or trigger with every unit off");

      // Gap in POST sets the flag, and an ARM refused in READOUT keeps it. At d = 8 a word takes
      // 256 clocks, so POST lasts well over the time the poll and the gap need.
      settings = make_settings(MODE_FOUR, FORMAT_SAMPLE, 8, 0, 2, 6);
      settings.units[0][0] = make_unit(TYPE_RISING);
      apply(settings);
      ready_mode = READY_LOW;
      arm();
      expect_gap("right after the ARM", 0, STATE_WAIT);
      push_rising_edge(3 * 256);
      wait_state(STATE_POST);
      drive_gap(2, 1, "in POST");
      if (trigger_events.size() != 1) fail("no trig_valid before the gap in POST");
      else if (gap_last > trigger_events[0].cycle - 9 + 1000) fail("the gap in POST came too late in the posttrigger words");
      expect_gap("after a gap in POST", 1, STATE_POST);
      wait_state(STATE_READOUT);
      command(CMD_ARM, value);
      check_value("RESULT after ARM in READOUT", value, 32'h200);
      expect_gap("after an ARM refused in READOUT", 1, STATE_READOUT);
      ready_mode = READY_HIGH;
      finish(settings);
      expect_gap("after the readout of a record with a gap", 1, STATE_IDLE);

      // Gaps in READOUT and after it do not set the flag
      ready_mode = READY_LOW;
      arm();
      expect_gap("right after the next ARM", 0, STATE_WAIT);
      push_rising_edge(3 * 256);
      wait_state(STATE_READOUT);
      drive_gap(4, -1, "in READOUT");
      expect_gap("after a gap in READOUT", 0, STATE_READOUT);
      command(CMD_ARM, value);
      check_value("RESULT after ARM in READOUT", value, 32'h200);
      expect_gap("after an ARM refused in READOUT", 0, STATE_READOUT);
      ready_mode = READY_HIGH;
      finish(settings);
      drive_gap(2, 2, "in IDLE after the readout");
      expect_gap("after a gap in IDLE after the readout", 0, STATE_IDLE);

      // Gap while the second segment records
      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 1, 4, 8);
      settings.units[0][0] = make_unit(TYPE_RISING);
      apply(settings);
      arm();
      push_rising_edge(16);
      waited = 0;
      forever begin
        read_status(value);
        if (value[2:0] == 3'(STATE_WAIT) && value[13:8] == 1) break;
        waited++;
        if (waited > 500) begin
          fail($sformatf("STATUS stays 0x%08h, WAIT of the second segment expected", value));
          break;
        end
      end
      check_value("STATUS[5] in WAIT of the second segment, before any gap", value[5], 0);
      drive_gap(1, 0, "recording the second segment");
      expect_gap("after a gap in the second segment", 1, STATE_WAIT);
      push_rising_edge(16);
      finish(settings);
      expect_gap("after the readout of two segments", 1, STATE_IDLE);
      arm();
      expect_gap("right after the next ARM", 0, STATE_WAIT);
      push_rising_edge(16);
      push_rising_edge(60);
      finish(settings);
      expect_gap("after the readout of two segments without a gap", 0, STATE_IDLE);
    endtask

    // ARMs with a gap swept over their arrival in cycle a. Clocks a - 5 to a - 2 are ignored, and
    // a - 1 is the first that counts. The bench knows a only where the bound checks are built in;
    // elsewhere it holds gaps before the request and after the acknowledge alone.
    task test_gap_arm();
      settings_t settings;
      logic [31:0] value;
      logic [31:0] status;
      int single_seen [int];
      int four_seen [int];
      int exact;
      int bounded;
      background = BACKGROUND_NOISE;
      ready_mode = READY_HIGH;
      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 0, 128, 127);
      apply(settings);
      arm();
      drive_gap(1, -1, "to set the flag");
      command(CMD_ABORT, value);
      check_value("RESULT after ABORT", value, 4);
      exact = 0;
      bounded = 0;

      // Sweep each gap length over 16 leads, again while the offsets around a are not all reached
      for (int round = 0; round < 2; round++) begin
        for (int pass = 0; pass < 4; pass++) begin
          for (int lead = 0; lead < 16; lead++) begin
            int length;
            int tag;
            int arrivals;
            longint offset;

            // Queue the gap, then give the ARM with the flag set
            length = (round == 0) ? 1 : 4;
            expect_gap("before the swept ARM", 1, STATE_IDLE);
            drain();
            clocks(pass);
            push_noise_clocks(lead);
            tag = push_tagged_gap(length, -1);
            arrivals = arm_arrivals;
            arm();
            drain();
            gap_first = tag_cycle[tag];
            gap_last = gap_first + length - 1;
            clocks(settle_clocks());
            read_status(status);
            check_value("STATUS state after the swept ARM", status[2:0], STATE_WAIT);

            // Hold the flag to the arrival cycle, or to the port bounds
            if (arm_arrival_watched) begin
              if (arm_arrivals != arrivals + 1) begin
                fail($sformatf("%0d ARM arrivals seen for one ARM", arm_arrivals - arrivals));
              end else begin
                offset = longint'(gap_last) - longint'(arm_arrival_cycle);
                if (round == 0) single_seen[int'(offset)]++;
                else four_seen[int'(offset)]++;
                exact++;
                if (status[5] != (offset >= -1)) begin
                  fail($sformatf("STATUS[5] is %0b after a gap of %0d clocks ending in cycle %s of an ARM that arrived in cycle a = %0d",
                                 status[5], length, relative(offset), arm_arrival_cycle));
                end
              end
            end else if (gap_last + 1 < arm_request) begin
              bounded++;
              check_value("STATUS[5] after a gap that ended before the ARM's request", status[5], 0);
            end else if (gap_first > arm_ack) begin
              bounded++;
              check_value("STATUS[5] after a gap that began after the ARM's acknowledge", status[5], 1);
            end

            // Set the flag again for the next ARM
            drive_gap(1, -1, "to set the flag again");
            expect_gap("after a gap while recording", 1, STATE_WAIT);
            command(CMD_ABORT, value);
            check_value("RESULT after ABORT", value, 4);
          end
          if (!arm_arrival_watched) break;
          if (round == 0 && single_seen.exists(-6) && single_seen.exists(-5) && single_seen.exists(-4) &&
              single_seen.exists(-3) && single_seen.exists(-2) && single_seen.exists(-1) && single_seen.exists(0)) break;
          if (round == 1 && four_seen.exists(-2) && four_seen.exists(-1)) break;
        end
      end

      // The sweep must reach both sides of a - 1
      if (arm_arrival_watched) begin
        string line;
        line = "";
        foreach (single_seen[offset]) line = {line, $sformatf(" %s:%0d", relative(offset), single_seen[offset])};
        note($sformatf("single-clock gaps at:%s", line));
        line = "";
        foreach (four_seen[offset]) line = {line, $sformatf(" %s:%0d", relative(offset), four_seen[offset])};
        note($sformatf("four-clock gaps ending at:%s", line));
        for (int offset = -6; offset <= 0; offset++) begin
          if (!single_seen.exists(offset)) fail($sformatf("no single-clock gap at %s in the sweep", relative(offset)));
        end
        for (int offset = -2; offset <= -1; offset++) begin
          if (!four_seen.exists(offset)) fail($sformatf("no four-clock gap ending at %s in the sweep", relative(offset)));
        end
        note($sformatf("gap sweep over the ARM: %0d checked against the arrival cycle", exact));
      end else begin
        note($sformatf("gap sweep over the ARM: %0d checked against the request and the acknowledge, arrival unknown", bounded));
        if (bounded == 0) fail("no gap of the sweep fell outside the ARM's handshake");
      end
    endtask

    // Reads around a sample reset, by register clock edge after the anchor. A read takes four
    // register clocks, so four passes over the same reset, each one clock later, read every edge.
    localparam int SWEEP_READS = 12;
    localparam int SWEEP_FIRST = 2;
    localparam int SWEEP_LAST = 4 * SWEEP_READS + 1;

    logic [31:0] sweep_trace [int];
    realtime     sweep_time [int];

    // Run one pass of a sweep. The two clocks return to the same phase every 400 sample clocks
    // (2,580 ns, 129 register clocks), so anchoring there gives every pass the same edges.
    task sweep_pass(settings_t settings, int length, int anchor_phase, logic [15:0] address, int read_offset,
                    output realtime reset_start, output realtime reset_end);
      longint unsigned anchor;
      realtime anchor_time;
      drain();
      @(posedge pins.clk_sample);
      while (cycle % 400 != anchor_phase) @(posedge pins.clk_sample);
      anchor = reg_cycle;
      anchor_time = $realtime;
      fork
        begin
          clocks(4);
          sample_reset(length);
        end
        begin
          logic [31:0] value;
          reg_clocks(read_offset);
          for (int r = 0; r < SWEEP_READS; r++) begin
            int at;
            registers.read(address, value);
            at = int'(registers.taken_reg_cycle - anchor);
            if (!sweep_trace.exists(at)) begin
              sweep_trace[at] = value;
              sweep_time[at] = registers.taken_time - anchor_time;
            end else if (address == REG_STATUS && sweep_trace[at][16] != value[16]) begin
              fail($sformatf("STATUS[16] differs between two passes at register clock %0d of the same sample reset of %0d clock(s)",
                             at, length));
            end
          end
        end
      join
      reset_start = sample_reset_start - anchor_time;
      reset_end = sample_reset_end - anchor_time;
      triggers.configure(settings);
      wait_state(STATE_IDLE);
    endtask

    // Sweep STATUS over a sample reset with the flag set, and return the edges of STATUS[16]
    task sweep_status(settings_t settings, int length, int anchor_phase, output int first, output int last);
      logic [31:0] held;
      logic [31:0] value;
      realtime reset_start;
      realtime reset_end;
      string line;
      sweep_trace.delete();
      sweep_time.delete();

      // Five passes, the last repeating the first one read later
      for (int pass = 0; pass < 5; pass++) begin
        arm();
        expect_gap("right after the ARM", 0, STATE_WAIT);
        drive_gap(1, 3, "recording");
        read_status(value);
        check_value($sformatf("STATUS[5] before a sample reset of %0d clock(s)", length), value[5], 1);
        if (pass == 0) held = value;
        else check_value($sformatf("STATUS before a sample reset of %0d clock(s)", length), value, held);
        sweep_pass(settings, length, anchor_phase, REG_STATUS, pass, reset_start, reset_end);
        expect_gap("after the reload", 0, STATE_IDLE);
      end

      // Find the STATUS[16] window
      first = -1;
      last = -1;
      line = "";
      for (int at = SWEEP_FIRST; at <= SWEEP_LAST; at++) begin
        if (!sweep_trace.exists(at)) begin
          fail($sformatf("no STATUS read at register clock %0d of a sample reset of %0d clock(s)", at, length));
          continue;
        end
        if (at == SWEEP_FIRST || sweep_trace[at] != sweep_trace[at - 1]) line = {line, $sformatf(" %0d:%08h", at, sweep_trace[at])};
        if (sweep_trace[at][16]) begin
          if (first < 0) first = at;
          else if (at != last + 1) fail($sformatf("STATUS[16] sets twice in a sample reset of %0d clock(s)", length));
          last = at;
        end
      end
      note($sformatf("STATUS by register clock, sample reset of %0d clock(s) from %0.2f to %0.2f ns:%s",
                     length, reset_start / 1ns, reset_end / 1ns, line));

      // Check a reset that was seen
      if (first >= 0) begin
        note($sformatf("STATUS[16] read 1 from %0.2f to %0.2f ns", sweep_time[first] / 1ns, sweep_time[last] / 1ns));
        for (int at = SWEEP_FIRST; at <= SWEEP_LAST; at++) begin
          if (!sweep_trace.exists(at)) continue;
          value = sweep_trace[at];
          if (at < first) begin
            check_value($sformatf("STATUS at register clock %0d, before STATUS[16] sets in a sample reset of %0d clock(s)", at, length),
                        value, held);
          end else if (at <= last) begin
            check_value($sformatf("STATUS at register clock %0d, STATUS[16] set in a sample reset of %0d clock(s)", at, length),
                        value, 32'h00010000);
          end else begin
            check_value($sformatf("STATUS[5] at register clock %0d, after STATUS[16] cleared in a sample reset of %0d clock(s)", at, length),
                        value[5], 0);
          end
        end
        if (last == SWEEP_LAST) fail($sformatf("STATUS[16] still set at the end of the sweep of a sample reset of %0d clock(s)", length));
      end else begin

        // Check a reset that was not seen against the snapshot age bound
        if (length * acq_tb_pkg::period_ns >= 2 * 20.0) begin
          fail($sformatf("sample reset of %0.2f ns, two register clocks or more, never shown by STATUS[16]", length * acq_tb_pkg::period_ns));
        end
        for (int at = SWEEP_FIRST; at <= SWEEP_LAST; at++) begin
          if (!sweep_trace.exists(at)) continue;
          value = sweep_trace[at];
          if (value[5] && sweep_time[at] > reset_end + snapshot_age_bound()) begin
            fail($sformatf("STATUS 0x%08h at register clock %0d, %0.1f ns after a sample reset of %0d clock(s) that was not seen, keeps the flag beyond the snapshot age bound",
                           value, at, (sweep_time[at] - reset_end) / 1ns, length));
          end
          if (value != held && value[5]) begin
            fail($sformatf("STATUS 0x%08h at register clock %0d after a sample reset of %0d clock(s) is neither the last snapshot nor clear of the flag",
                           value, at, length));
          end
        end
      end
    endtask

    // Sweep EFFECTIVE or CLAMPS over the same reset, against the STATUS[16] window
    task sweep_copy(settings_t settings, int length, int anchor_phase, logic [15:0] address, int first, int last);
      effective_t eff;
      logic [31:0] held;
      logic [31:0] in_reset;
      logic [31:0] expected;
      logic [31:0] value;
      realtime reset_start;
      realtime reset_end;
      string name;
      string line;
      eff = effective_of(settings);
      name = (address == REG_EFFECTIVE) ? "EFFECTIVE" : "CLAMPS";
      expected = (address == REG_EFFECTIVE) ?
                 {3'b0, 5'(eff.decimation), 4'b0, 4'(eff.seg_log2), 8'(eff.posttrigger), 8'(eff.pretrigger)} : 32'(eff.clamps);
      in_reset = (address == REG_EFFECTIVE) ? 32'h00007f80 : 32'h0;
      if (expected == in_reset) fail($sformatf("%s of the sweep's settings equals its in-reset value", name));
      sweep_trace.delete();
      sweep_time.delete();
      for (int pass = 0; pass < 4; pass++) begin
        registers.read(address, held);
        check_value($sformatf("%s before a sample reset of %0d clock(s)", name, length), held, expected);
        sweep_pass(settings, length, anchor_phase, address, pass, reset_start, reset_end);
      end
      line = "";
      for (int at = SWEEP_FIRST; at <= SWEEP_LAST; at++) begin
        if (!sweep_trace.exists(at)) begin
          fail($sformatf("no %s read at register clock %0d of a sample reset of %0d clock(s)", name, at, length));
          continue;
        end
        value = sweep_trace[at];
        if (at == SWEEP_FIRST || value != sweep_trace[at - 1]) line = {line, $sformatf(" %0d:%08h", at, value)};
        if (first >= 0 && at < first) begin
          check_value($sformatf("%s at register clock %0d, before STATUS[16] sets", name, at), value, expected);
        end else if (first >= 0 && at <= last) begin
          check_value($sformatf("%s at register clock %0d, STATUS[16] set", name, at), value, in_reset);
        end else if (value != in_reset && value != expected) begin
          fail($sformatf("%s 0x%08h at register clock %0d after a sample reset of %0d clock(s)", name, value, at, length));
        end
      end
      note($sformatf("%s by register clock, sample reset of %0d clock(s):%s", name, length, line));
    endtask

    // Short sample resets with the flag set, each read at every register clock around it. A reset
    // shorter than about a register clock can end before the register domain has seen it.
    task test_gap_short_resets();
      settings_t settings;
      int lengths [$];
      int seen;
      lengths = '{1, 2, 3, 4, 6, 8, 12, 20};
      background = BACKGROUND_NOISE;
      ready_mode = READY_HIGH;

      // Clamped settings, so that EFFECTIVE and CLAMPS differ from their in-reset values
      settings = make_settings(3, FORMAT_SAMPLE, 0, 1, 200, 3);
      apply(settings);
      seen = 0;
      foreach (lengths[i]) begin
        int first;
        int last;
        int anchor_phase;
        anchor_phase = (97 * i) % 400;
        sweep_status(settings, lengths[i], anchor_phase, first, last);
        if (first >= 0) seen++;
        if (i % 3 == 0) begin
          sweep_copy(settings, lengths[i], anchor_phase, REG_EFFECTIVE, first, last);
          sweep_copy(settings, lengths[i], anchor_phase, REG_CLAMPS, first, last);
        end
      end
      note($sformatf("%0d of %0d short sample resets seen by the register domain, %0d STATUS reads with STATUS[16] set",
                     seen, lengths.size(), in_reset_reads_checked));
    endtask

    // Cycle relative to the ARM's arrival a
    function string relative(longint offset);
      if (offset == 0) return "a";
      if (offset < 0) return $sformatf("a-%0d", -offset);
      return $sformatf("a+%0d", offset);
    endfunction

    // Gap flag across resets of either domain, and the release 1.2 identity
    task test_gap_resets();
      settings_t settings;
      logic [31:0] value;
      bit done;
      background = BACKGROUND_NOISE;
      ready_mode = READY_HIGH;

      registers.read(REG_ID, value);
      check_value("ID", value, id_value());
      if (acq_pkg::TRIGGER_UNITS == 5) check_value("ID with five trigger units", value, 32'h50430205);

      // Sample reset in mid-traffic: 0 during it and from the first read after it
      settings = make_settings(MODE_TWO, FORMAT_SAMPLE, 1, 0, 128, 127);
      apply(settings);
      arm();
      drive_gap(2, 1, "recording");
      expect_gap("before the sample reset", 1, STATE_WAIT);
      gap_percent = 20;
      gap_converter = -1;
      fork
        sample_reset(100);
        begin
          reg_clocks(6);
          registers.read(REG_STATUS, value);
          check_value("STATUS during the sample reset", value, 32'h10000);
          note($sformatf("STATUS 0x%08h during the sample reset", value));
        end
      join
      registers.read(REG_STATUS, value);
      check_value("STATUS[5] in the first read after the sample reset", value[5], 0);
      note($sformatf("STATUS 0x%08h in the first read after the sample reset", value));
      triggers.configure(settings);
      wait_state(STATE_IDLE);
      expect_gap("after the reload, with random gaps", 0, STATE_IDLE);
      clocks(200);
      expect_gap("after 200 more clocks with random gaps and no ARM", 0, STATE_IDLE);
      gap_percent = 0;

      // Register reset with the flag set: the read in its first cycle waits for a fresh snapshot
      arm();
      drive_gap(2, 0, "recording");
      expect_gap("before the register reset", 1, STATE_WAIT);
      reg_reset(5);
      registers.access(1'b0, REG_STATUS, '0, value, done);
      if (!done) fail("read of STATUS in the first cycle after the register reset not completed");
      if (registers.delay < 3) fail($sformatf("read of STATUS in the first cycle after the register reset acknowledged after %0d register clocks, not held", registers.delay));
      check_value("STATUS[5] read in the first cycle after the register reset", value[5], 1);
      check_value("STATUS state read in the first cycle after the register reset", value[2:0], STATE_WAIT);
      note($sformatf("STATUS 0x%08h in the first cycle after the register reset, acknowledged after %0d register clocks", value, registers.delay));
      registers.read(REG_RESULT, value);
      check_value("RESULT after the register reset", value, 0);
      registers.read(REG_ID, value);
      check_value("ID after the register reset", value, id_value());

      // Register reset with the flag clear
      command(CMD_ABORT, value);
      check_value("RESULT after ABORT", value, 4);
      expect_gap("after an ABORT", 1, STATE_IDLE);
      arm();
      expect_gap("right after the next ARM", 0, STATE_WAIT);
      reg_reset(5);
      registers.access(1'b0, REG_STATUS, '0, value, done);
      if (!done) fail("read of STATUS in the first cycle after the register reset not completed");
      check_value("STATUS[5] read in the first cycle after a register reset without a gap", value[5], 0);
      check_value("STATUS state read in the first cycle after the register reset", value[2:0], STATE_WAIT);
      note($sformatf("STATUS 0x%08h in the first cycle after a register reset without a gap", value));

      // Gap while the register domain is in reset
      fork
        reg_reset(10);
        begin
          int tag;
          clocks(8);
          tag = push_tagged_gap(2, 2);
          drain();
          if (pins.rst_reg_n) fail("the gap was not driven inside the register reset");
          note($sformatf("gap of 2 clocks on adc2_valid in cycle %0d, inside the register reset", tag_cycle[tag]));
        end
      join
      registers.access(1'b0, REG_STATUS, '0, value, done);
      if (!done) fail("read of STATUS in the first cycle after the register reset not completed");
      check_value("STATUS[5] after a gap inside the register reset", value[5], 1);
      note($sformatf("STATUS 0x%08h in the first cycle after a register reset with a gap inside it", value));
      command(CMD_ABORT, value);
      check_value("RESULT after ABORT", value, 4);
      expect_gap("at the end", 1, STATE_IDLE);
    endtask

    // Check EFFECTIVE against the model before a long record
    task check_effective(settings_t settings);
      logic [31:0] value;
      registers.read(REG_EFFECTIVE, value);
      check_value("EFFECTIVE", value, {3'b0, 5'(effective_of(settings).decimation), 4'b0,
                                      4'(effective_of(settings).seg_log2), 8'(effective_of(settings).posttrigger),
                                      8'(effective_of(settings).pretrigger)});
    endtask

    // Record with a trigger on every clock, for the long runs outside the sign-off bench
    task long_record(settings_t settings);
      ready_mode = READY_HIGH;
      background = BACKGROUND_NOISE;
      settings.units[0][0] = make_unit(TYPE_RISING);
      apply(settings);
      check_effective(settings);
      note($sformatf("long record: %0d segments of %0d words, %0d valid clocks a word",
                     effective_of(settings).segments, effective_of(settings).record_words,
                     effective_of(settings).clocks_per_word));
      arm();
      square_until_readout(settings);
      finish(settings, 0, 1, 200000);
    endtask

    // d = 16 over 32 segments of 8 words
    task test_long_segments();
      long_record(make_settings(MODE_ONE, FORMAT_PEAK, 16, 5, 1, 6));
    endtask

    // d = 16 with the largest pretrigger of one segment, asked as 255 and clamped to 249
    task test_long_pretrigger();
      settings_t settings;
      settings = make_settings(MODE_ONE, FORMAT_HIRES, 16, 0, 255, 6);
      check_value("pretrigger of the model", effective_of(settings).pretrigger, 249);
      long_record(settings);
    endtask

    // Slice ratio 13, 15 or 16 from +ratio, each in another mode and format
    task test_long_ratio();
      settings_t settings;
      int ratio;
      if (!$value$plusargs("ratio=%d", ratio)) ratio = 16;
      case (ratio)
        13: settings = make_settings(MODE_ONE, FORMAT_HIRES, 15, 0, 0, 6);
        15: settings = make_settings(MODE_TWO, FORMAT_PEAK, 16, 0, 0, 6);
        16: settings = make_settings(MODE_FOUR, FORMAT_SAMPLE, 16, 0, 0, 6);
        default: fail($sformatf("no long run for slice ratio %0d", ratio));
      endcase
      check_value("slice ratio of the model", effective_of(settings).ratio, ratio);
      long_record(settings);
    endtask

    // Run the tests of a comma-separated list
    task run(string names);
      int first;
      first = 0;
      for (int i = 0; i <= names.len(); i++) begin
        if (i == names.len() || names[i] == ",") begin
          run_one(names.substr(first, i - 1));
          first = i + 1;
        end
      end
    endtask

    // Run one test by name
    task run_one(string name);
      note($sformatf("running %s", name));
      case (name)
        "workload": test_workload();
        "channel_modes": test_channel_modes();
        "trigger_types": test_trigger_types();
        "sequence": test_sequence();
        "formats": test_formats();
        "readout_order": test_readout_order();
        "segments": test_segments();
        "readout_flow": test_readout_flow();
        "registers": test_registers();
        "resets": test_resets();
        "valid_gaps": test_valid_gaps();
        "trigger_point": test_trigger_point();
        "units": test_units();
        "gap_flag": test_gap_flag();
        "gap_arm": test_gap_arm();
        "gap_resets": test_gap_resets();
        "gap_short_resets": test_gap_short_resets();
        "step_error": test_step_error();
        "long_segments": test_long_segments();
        "long_pretrigger": test_long_pretrigger();
        "long_ratio": test_long_ratio();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

  endclass

endpackage
