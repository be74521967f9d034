// Clock gating hazard tests

package gating_tests_pkg;

  import acq_model_pkg::*;
  import sample_history_pkg::*;
  import trigger_model_pkg::*;
  import acq_tb_pkg::*;
  import acq_scoreboard_pkg::*;
  import acq_tests_pkg::*;

  // ABORT arrivals at the sequencer, ring stop cycles and recording gate cycles, from the inner
  // watches when they are built in
  bit              inner_watched;
  int              abort_arrivals;
  longint unsigned abort_arrival_cycle;
  int              abort_arrival_state;
  bit              abort_arrival_event;
  int              stopped_cycles_checked;
  int              record_gate_cycles_checked;
  int              record_gate_closes [string];

  // Run outcome
  int first_triggers_checked;
  int exact_arms_checked;

  class gating_tests extends acq_tests;

    // Channel position of the rising edge that a busy clock holds
    localparam int BUSY_EDGE = 10;

    bit busy;
    logic [3:0] busy_channels;

    function new(virtual acq_tb_if pins);
      super.new(pins);
    endfunction

    // Busy input

    // Queue one clock with a rising edge at BUSY_EDGE on the busy channels and noise elsewhere
    function void push_busy_clock();
      logic [3:0][63:0][7:0] samples;
      frame_t frame;
      samples = '0;
      for (int c = 0; c < 4; c++) begin
        for (int p = 0; p < per_channel(); p++) begin
          if (!busy_channels[c]) samples[c][p] = random_between(noise_low, noise_high);
          else samples[c][p] = (p < BUSY_EDGE) ? random_between(LOW - 16, LOW + 16) : random_between(HIGH - 16, HIGH + 16);
        end
      end
      frame.data = words_of_channels(effective_of(applied).chan_mode, samples);
      frame.valid = 4'hf;
      frame.tag = 0;
      frames.push_back(frame);
    endfunction

    // Keep a few busy clocks queued, so that no background clock slips in between
    task keep_busy();
      while (busy) begin
        while (frames.size() < 4) push_busy_clock();
        @(posedge pins.clk_sample);
      end
    endtask

    task start_busy(logic [3:0] channels = 4'b0001);
      drain();
      busy_channels = channels;
      busy = 1;
      for (int i = 0; i < 4; i++) push_busy_clock();
      fork
        keep_busy();
      join_none
    endtask

    task stop_busy();
      busy = 0;
      clocks(1);
      drain();
    endtask

    // Checks

    task wait_trigger(string what, int timeout);
      int waited;
      waited = 0;
      while (trigger_events.size() == 0 && waited < timeout) begin
        clocks(1);
        waited++;
      end
      if (trigger_events.size() == 0) fail($sformatf("%s: no trig_valid within %0d clocks", what, timeout));
    endtask

    // Hold the first trigger after the last ARM to the pretrigger count. Where the bench sees the
    // ARM arrive, and every clock holds a hit at BUSY_EDGE, the trigger must be exactly on the
    // first clock of record word N.
    function void check_first_trigger(string what, settings_t settings, int arrivals_before, bit every_clock);
      effective_t eff;
      trigger_event_t seen;
      longint unsigned clock;
      int index;
      int earliest;
      eff = effective_of(settings);
      if (trigger_events.size() == 0) begin
        fail($sformatf("%s: no trig_valid after the ARM", what));
        return;
      end
      seen = trigger_events[0];
      clock = seen.cycle - 9;
      if (!history.is_valid_cycle(clock)) begin
        fail($sformatf("%s: trig_valid 9 cycles after cycle %0d, which was not a valid clock", what, clock));
        return;
      end
      index = history.index_of_cycle[clock];
      earliest = history.first_at_or_after(arm_request) + eff.pretrigger * eff.clocks_per_word;
      if (index < earliest) begin
        fail($sformatf("%s: trigger on valid clock %0d, before the pretrigger count of %0d words after the ARM request (valid clock %0d)",
                       what, index, eff.pretrigger, earliest));
      end
      first_triggers_checked++;
      if (!arm_arrival_watched) return;
      if (arm_arrivals != arrivals_before + 1) begin
        fail($sformatf("%s: %0d ARM arrivals seen for one ARM", what, arm_arrivals - arrivals_before));
        return;
      end
      earliest = history.first_at_or_after(arm_arrival_cycle - 1) + eff.pretrigger * eff.clocks_per_word;
      if (index < earliest) begin
        fail($sformatf("%s: trigger on valid clock %0d, before the pretrigger count after the ARM that arrived in cycle %0d (valid clock %0d)",
                       what, index, arm_arrival_cycle, earliest));
      end else if (every_clock && (index != earliest || seen.position != BUSY_EDGE)) begin
        fail($sformatf("%s: trigger on valid clock %0d position %0d, expected valid clock %0d position %0d with a hit on every clock",
                       what, index, seen.position, earliest, BUSY_EDGE));
      end
      exact_arms_checked++;
    endfunction

    // After an ABORT that was taken: idle, nothing read out, at most one trig_valid pulse
    task check_after_abort(string what, output int pulses);
      wait_state(STATE_IDLE);
      clocks(40);
      pulses = trigger_events.size();
      if (pulses > 1) fail($sformatf("%s: %0d trig_valid pulses around the ABORT, at most one expected", what, pulses));
      if (pins.trig_valid) fail($sformatf("%s: trig_valid still high 40 clocks after the ABORT", what));
      if (beats.size() != 0) fail($sformatf("%s: %0d beats read out after the ABORT", what, beats.size()));
      beats.delete();
      trigger_events.delete();
      intended.delete();
    endtask

    // Word phase of the first clock that the last ABORT's halt drops, 0 on a word boundary, or -1
    // where the bench does not see the ARM and the ABORT arrive
    function int abort_phase(effective_t eff);
      int first;
      int dropped;
      if (!arm_arrival_watched || !inner_watched || abort_arrival_cycle < arm_arrival_cycle) return -1;
      first = history.first_at_or_after(arm_arrival_cycle - 1);
      dropped = history.first_at_or_after(abort_arrival_cycle - 1);
      return (dropped - first) % eff.clocks_per_word;
    endfunction

    // ARM and record one quiet segment with a placed rising edge on channel 0
    task record_placed(settings_t settings, int fill_clocks);
      arm();
      push_noise_clocks(fill_clocks);
      put(0, LOW, per_channel());
      put_noise(0, 7);
      aim_at(here(0));
      put(0, HIGH, 3);
      flush_aimed();
      finish(settings, 0, 0, 20000);
    endtask

    // APPLY and ARM in one write, with every clock invalid until it has been taken. The trigger
    // state then depends only on the valid clocks before the write. The invalid clocks start
    // from queued frames, because a background clock could otherwise slip in after the last
    // queued one, and the few frames left in the queue follow once the test ends the gap.
    task apply_arm_held(settings_t settings);
      logic [31:0] result;
      int delay;
      push_gap_frames(8, -1);
      while (frames.size() > 4) clocks(1);
      gap_percent = 100;
      clocks(300);
      write_settings(settings);
      applied = settings;
      triggers.configure(settings);
      registers.write(REG_COMMAND, CMD_APPLY | CMD_ARM);
      arm_request = registers.request_cycle;
      arm_ack = registers.ack_cycle;
      delay = registers.delay;
      registers.read(REG_RESULT, result);
      check_value("RESULT after APPLY and ARM", result, 3);
      check_command_delay(delay, result);
    endtask

    // Tests

    // ABORT in WAIT once the pretrigger count has passed, then ARM. Passes 0 to 3 abort a quiet
    // input at d = 0 and d = 2 with the ABORT moved over a word, and record the next ARM on a busy
    // input or with a placed edge. The last pass aborts while source A hits on every clock and B
    // never, so that A_seen is set, and the next segment sees B alone until a placed A and B.
    task test_abort_wait();
      settings_t settings;
      effective_t eff;
      logic [31:0] result;
      int pulses;
      int arrivals;
      ready_mode = READY_HIGH;
      background = BACKGROUND_NOISE;
      for (int pass = 0; pass < 4; pass++) begin
        settings = make_settings(MODE_ONE, FORMAT_SAMPLE, (pass < 2) ? 0 : 2, 0, 24, 8);
        settings.units[0][0] = make_unit(TYPE_RISING);
        eff = effective_of(settings);
        apply(settings);
        arm();
        clocks((eff.pretrigger + 4) * eff.clocks_per_word);

        // Move the ABORT by seven sample clocks a pass, which steps it through the words at d = 2
        reg_clocks(2 * pass);
        command(CMD_ABORT, result);
        check_value("RESULT after ABORT in WAIT", result, 4);
        if (abort_phase(eff) >= 0) begin
          note($sformatf("ABORT at d = %0d drops clocks from phase %0d of %0d of a word", eff.decimation, abort_phase(eff), eff.clocks_per_word));
          if (history.first_at_or_after(abort_arrival_cycle) - history.first_at_or_after(arm_arrival_cycle - 1) <
              eff.pretrigger * eff.clocks_per_word) begin
            fail("the ABORT arrived before the pretrigger count had passed");
          end
        end
        check_after_abort("ABORT in WAIT", pulses);
        if (pulses != 0) fail("trig_valid from a quiet input");
        if (pass % 2 == 0) begin
          start_busy();
          arrivals = arm_arrivals;
          arm();
          wait_trigger("busy input after the ARM", 20 * eff.record_words * eff.clocks_per_word);
          check_first_trigger("busy input after an ABORT in WAIT", settings, arrivals, 1);
          stop_busy();
          finish(settings, 0, 0, 20000);
        end else begin
          record_placed(settings, (eff.pretrigger + 2) * eff.clocks_per_word);
        end
      end

      // A_seen across the ABORT, with A on channel 0 and B on channel 2 of four
      settings = make_settings(MODE_FOUR, FORMAT_SAMPLE, 0, 0, 24, 8);
      settings.a_then_b = 1;
      settings.b_channel = 2;
      settings.units[0][0] = make_unit(TYPE_RISING);
      settings.units[2][0] = make_unit(TYPE_RISING);
      eff = effective_of(settings);
      apply(settings);
      arm();
      clocks((eff.pretrigger + 4) * eff.clocks_per_word);
      start_busy(4'b0001);
      clocks(20);
      command(CMD_ABORT, result);
      check_value("RESULT after ABORT in WAIT with A seen", result, 4);
      stop_busy();
      check_after_abort("ABORT in WAIT with A seen", pulses);
      if (pulses != 0) fail("trig_valid from A alone");
      start_busy(4'b0100);
      arm();
      clocks((eff.pretrigger + 8) * eff.clocks_per_word);
      stop_busy();
      if (trigger_events.size() != 0) fail("trigger from B alone after an ABORT in WAIT with A seen");
      put(0, LOW, 16 + 3);
      put(0, HIGH, 2);
      put(0, LOW, 11);
      put(2, LOW, 16 + 8);
      aim_at(here(2));
      put(2, HIGH, 2);
      put(2, LOW, 6);
      flush_aimed();
      finish(settings, 0, 0, 20000);
    endtask

    // ABORT in POST while the input hits on every clock, then ARM on the same busy input
    task test_abort_post();
      settings_t settings;
      effective_t eff;
      logic [31:0] result;
      int pulses;
      int arrivals;
      ready_mode = READY_HIGH;
      background = BACKGROUND_NOISE;
      for (int pass = 0; pass < 6; pass++) begin
        settings = make_settings(MODE_ONE, FORMAT_SAMPLE, (pass < 3) ? 0 : 2, 0, 8, 100);
        settings.units[0][0] = make_unit(TYPE_RISING);
        eff = effective_of(settings);
        if (pass == 0 || pass == 3) apply(settings);
        start_busy();
        arm();
        wait_trigger("busy input", 20 * eff.record_words * eff.clocks_per_word);
        clocks(5 * (pass % 3) + pass / 3);
        command(CMD_ABORT, result);
        check_value("RESULT after ABORT in POST", result, 4);
        if (inner_watched && abort_arrival_state != STATE_POST) begin
          fail($sformatf("the ABORT arrived in state %0d, not in POST", abort_arrival_state));
        end
        check_after_abort("ABORT in POST on a busy input", pulses);
        if (pulses != 1) fail($sformatf("%0d trig_valid pulses for the segment aborted in POST", pulses));
        arrivals = arm_arrivals;
        arm();
        wait_trigger("busy input after the ARM", 20 * eff.record_words * eff.clocks_per_word);
        check_first_trigger("busy input after an ABORT in POST", settings, arrivals, 1);
        stop_busy();
        finish(settings, 0, 0, 40000);
      end
    endtask

    // ABORT swept over the clock in which a placed trigger is accepted. At most one trig_valid may
    // follow, and the next ARM must record exactly.
    task test_abort_trigger();
      settings_t settings;
      effective_t eff;
      logic [31:0] result;
      int pulses;
      int outcomes [int];
      int offsets [int];
      int event_aborts;
      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 0, 4, 6);
      settings.units[0][0] = make_unit(TYPE_RISING);
      eff = effective_of(settings);
      ready_mode = READY_HIGH;
      background = BACKGROUND_NOISE;
      apply(settings);
      event_aborts = 0;
      for (int lead = 0; lead < 14; lead++) begin
        int tag;
        int arrivals;
        arm();
        push_noise_clocks(eff.pretrigger + 4);
        drain();

        // Place the edge lead clocks after a register clock edge, and request the ABORT three
        // register clocks after that edge, which puts it at t + 16 down to t + 3 of trigger clock t
        @(posedge pins.clk_reg);
        push_noise_clocks(lead);
        tag = next_tag++;
        put(0, LOW, per_channel());
        put_noise(0, 7);
        put(0, HIGH, 3);
        flush(tag, 1);
        push_noise_clocks(40);
        arrivals = abort_arrivals;
        reg_clocks(2);
        command(CMD_ABORT, result);
        if (result == 32'h400) begin
          note($sformatf("lead %0d: ABORT refused after the segment ended", lead));
          finish(settings, 0, 0, 20000);
          outcomes[-1]++;
        end else begin
          check_value("RESULT after ABORT around the trigger", result, 4);
          check_after_abort($sformatf("ABORT with lead %0d", lead), pulses);
          outcomes[pulses]++;
          if (inner_watched && abort_arrivals == arrivals + 1 && tag_cycle.exists(tag)) begin
            int offset;
            offset = int'(longint'(abort_arrival_cycle) - longint'(tag_cycle[tag]));
            offsets[offset]++;
            note($sformatf("lead %0d: ABORT arrived in cycle t + %0d of trigger clock t, in state %0d with event_valid %0b, %0d trig_valid",
                           lead, offset, abort_arrival_state, abort_arrival_event, pulses));
            if (abort_arrival_event) begin
              event_aborts++;
              if (pulses != 1) fail($sformatf("ABORT in the clock of an accepted trigger gave %0d trig_valid pulses, one expected", pulses));
            end
          end else begin
            note($sformatf("lead %0d: ABORT taken, %0d trig_valid", lead, pulses));
          end
        end
        drain();
        record_placed(settings, eff.pretrigger + 4);
      end

      // The sweep must reach both sides of the acceptance
      if (!outcomes.exists(0) || !outcomes.exists(1)) begin
        fail("the ABORT sweep did not reach both an ABORT before the trigger and one after it");
      end
      if (inner_watched) begin
        string line;
        line = "";
        foreach (offsets[offset]) line = {line, $sformatf(" t+%0d:%0d", offset, offsets[offset])};
        note($sformatf("ABORT arrivals after the trigger clock:%s", line));
        if (event_aborts == 0) fail("no ABORT of the sweep arrived in the clock of an accepted trigger");
      end
    endtask

    // ABORT in WAIT, each clock a word boundary at d = 0 and one in four at d = 2, followed by
    // invalid clocks. The gap flag must stay 0, and each ring stopped.
    task test_abort_gap();
      settings_t settings;
      effective_t eff;
      logic [31:0] result;
      int pulses;
      int checked;
      int gate_checked;
      int phase;
      int phases [int];
      ready_mode = READY_HIGH;
      background = BACKGROUND_NOISE;
      for (int pass = 0; pass < 6; pass++) begin
        settings = make_settings(MODE_ONE, FORMAT_SAMPLE, (pass < 2) ? 0 : 2, 0, 100, 100);
        settings.units[0][0] = make_unit(TYPE_RISING);
        eff = effective_of(settings);
        if (pass == 0 || pass == 2) apply(settings);
        arm();
        clocks(40);
        expect_gap("while recording without a gap", 0, STATE_WAIT);
        reg_clocks(2 * pass);

        // Start the invalid clocks as soon as the ABORT has been acknowledged
        checked = stopped_cycles_checked;
        gate_checked = record_gate_cycles_checked;
        registers.write(REG_COMMAND, CMD_ABORT);
        push_gap_frames(80, (pass % 3 == 2) ? pass % 4 : -1);
        registers.read(REG_RESULT, result);
        check_value("RESULT after ABORT in WAIT", result, 4);
        phase = abort_phase(eff);
        if (phase >= 0) begin
          phases[eff.clocks_per_word * 10 + phase]++;
          note($sformatf("ABORT at d = %0d drops clocks from phase %0d of %0d of a word", eff.decimation, phase, eff.clocks_per_word));
        end
        drain();
        clocks(settle_clocks());
        expect_gap("after the ABORT and 80 invalid clocks", 0, STATE_IDLE);
        check_after_abort("ABORT followed by invalid clocks", pulses);
        if (pulses != 0) fail("trig_valid from a quiet input");
        if (inner_watched && stopped_cycles_checked - checked < 4 * 80) begin
          fail($sformatf("ring_stopped watched for %0d slice cycles after the ABORT, at least %0d expected",
                         stopped_cycles_checked - checked, 4 * 80));
        end
        if (inner_watched && record_gate_cycles_checked - gate_checked < 4 * 80) begin
          fail($sformatf("recording gate watched closed for %0d slice cycles after the ABORT, at least %0d expected",
                         record_gate_cycles_checked - gate_checked, 4 * 80));
        end
        record_placed(settings, (eff.pretrigger + 2) * eff.clocks_per_word);
        expect_gap("after the next record", 0, STATE_IDLE);
      end

      // Both word lengths must have had an ABORT on a word boundary
      if (inner_watched && arm_arrival_watched && (!phases.exists(10) || !phases.exists(40))) begin
        fail("no ABORT of the sweep fell on a word boundary at both d = 0 and d = 2");
      end
    endtask

    // A unit of type off whose state moves, turned on by APPLY with ARM after a long run of
    // invalid clocks. Its first trigger must follow the state and run length of the last valid
    // clocks before the gap.
    task test_off_unit();
      settings_t settings;
      effective_t eff;
      int width;
      ready_mode = READY_HIGH;
      background = BACKGROUND_NOISE;

      // One channel, falling edge: the state rises on the last sample of a clock while off
      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 0, 6, 8);
      settings.units[0][0] = make_unit(TYPE_RISING);
      apply(settings);
      settings.units[0][0].kind = 3'(TYPE_OFF);
      apply(settings);
      put(0, LOW, 64 + 63);
      put(0, HIGH, 1);
      flush();
      settings.units[0][0].kind = 3'(TYPE_FALLING);
      eff = effective_of(settings);
      apply_arm_held(settings);
      put_noise(0, (eff.pretrigger + 2) * 64 + 21);
      aim_at(here(0));
      put(0, LOW, 4);
      flush_aimed();
      gap_percent = 0;
      wait_trigger("first trigger of the unit turned on", 20 * eff.record_words);
      finish(settings, 0, 0, 20000);

      // Four channels, rising edge on unit 3 of channel 2: the state rises on the last sample of
      // the slice word while off, so that a high sample after the ARM is no edge
      settings = make_settings(MODE_FOUR, FORMAT_SAMPLE, 0, 0, 6, 8);
      settings.a_channel = 2;
      settings.a_unit = pick_unit(3);
      settings.units[2][settings.a_unit] = make_unit(TYPE_RISING);
      apply(settings);
      settings.units[2][settings.a_unit].kind = 3'(TYPE_OFF);
      apply(settings);
      put(2, LOW, 16 + 15);
      put(2, HIGH, 1);
      flush();
      settings.units[2][settings.a_unit].kind = 3'(TYPE_RISING);
      eff = effective_of(settings);
      apply_arm_held(settings);
      put_noise(2, (eff.pretrigger + 2) * 16 + 3);
      put(2, HIGH, 2);
      put_noise(2, 20);
      put(2, LOW, 2);
      put_noise(2, 5);
      aim_at(here(2));
      put(2, HIGH, 2);
      flush_aimed();
      gap_percent = 0;
      wait_trigger("first trigger of the unit turned on", 20 * eff.record_words);
      finish(settings, 0, 0, 20000);

      // One channel, pulse width: a positive pulse starts while the unit is off and ends after the
      // ARM, and only its exact width hits
      settings = make_settings(MODE_ONE, FORMAT_SAMPLE, 0, 0, 6, 8);
      settings.a_unit = pick_unit(1);
      settings.units[0][settings.a_unit] = make_unit(TYPE_WIDTH);
      apply(settings);
      settings.units[0][settings.a_unit].kind = 3'(TYPE_OFF);
      apply(settings);
      put(0, LOW, 64 + 37);
      put(0, HIGH, 90);
      flush();
      width = 64 - (37 + 90) % 64 + 90 + (effective_of(settings).pretrigger + 2) * 64 + 13;
      settings.units[0][settings.a_unit] = make_unit(TYPE_WIDTH, 0, LOWER, UPPER, width, width);
      eff = effective_of(settings);
      apply_arm_held(settings);
      put_noise(0, (eff.pretrigger + 2) * 64 + 13);
      aim_at(here(0));
      put(0, LOW, 4);
      flush_aimed();
      gap_percent = 0;
      wait_trigger("first trigger of the unit turned on", 20 * eff.record_words);
      finish(settings, 0, 0, 20000);
    endtask

    // Run one test by name
    task run_case(string name);
      note($sformatf("running %s", name));
      case (name)
        "abort_wait": test_abort_wait();
        "abort_post": test_abort_post();
        "abort_trigger": test_abort_trigger();
        "abort_gap": test_abort_gap();
        "off_unit": test_off_unit();
        default: fail($sformatf("unknown test %s", name));
      endcase

      // Require each slice's recording gate to have been seen closing after a recording
      if (inner_watched && record_gate_closes.size() < 4) begin
        fail($sformatf("recording gates of %0d slices seen closing after a recording, over %0d slice cycles, four expected",
                       record_gate_closes.size(), record_gate_cycles_checked));
      end
    endtask

  endclass

endpackage
