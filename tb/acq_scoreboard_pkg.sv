// Readout and trigger scoreboard

package acq_scoreboard_pkg;

  import acq_model_pkg::*;
  import sample_history_pkg::*;
  import trigger_model_pkg::*;
  import sequence_model_pkg::*;
  import record_model_pkg::*;
  import acq_tb_pkg::*;

  // Trigger that a test placed on purpose: tagged clock and channel position
  typedef struct {
    int tag;
    int position;
  } intended_t;

  intended_t intended [$];

  class acq_scoreboard;

    record_model records;

    function new();
      records = new(history);
    endfunction

    // Check the header fields that do not depend on the trigger
    function void check_header(logic [127:0] header, effective_t eff, int segment);
      check_value($sformatf("header %0d pretrigger", segment), header[7:0], eff.pretrigger);
      check_value($sformatf("header %0d record length", segment), header[15:8], eff.record_words - 1);
      check_value($sformatf("header %0d segment", segment), header[23:16], segment);
      check_value($sformatf("header %0d marker", segment), header[31:24], 8'ha5);
      check_value($sformatf("header %0d entry A bit 31", segment), header[63], 0);
      check_value($sformatf("header %0d chan_mode", segment), header[97:96], eff.chan_mode);
      check_value($sformatf("header %0d format", segment), header[101:100], eff.format);
      check_value($sformatf("header %0d d", segment), header[108:104], eff.decimation);
      check_value($sformatf("header %0d seg_log2", segment), header[115:112], eff.seg_log2);
      check_value($sformatf("header %0d unused bits", segment),
                  {header[127:116], header[111:109], header[103:102], header[99:98]}, 0);
    endfunction

    // Check every segment of an acquisition that has been read out
    function void check_acquisition(settings_t settings, effective_t eff,
                                    longint unsigned arm_request_cycle, longint unsigned arm_ack_cycle,
                                    bit count_samples);
      int lower;
      int upper;
      int words;
      int per_word;
      records.configure(eff);
      words = eff.words;
      per_word = eff.clocks_per_word;
      lower = history.first_at_or_after(arm_request_cycle);
      upper = history.first_at_or_after(arm_ack_cycle) + 16;

      for (int segment = 0; segment < eff.segments; segment++) begin
        logic [127:0] header;
        trigger_event_t seen;
        longint unsigned trigger_cycle;
        int trigger_index;
        int position;
        int count;
        int address;
        int offset;
        bit wrapped;
        int first;
        int trigger_word;
        bit matched;
        trigger_t expected;
        bit have_expected;

        if (beats.size() < 1 + 4 * eff.record_words) begin
          fail($sformatf("readout of segment %0d has %0d beats, %0d expected", segment, beats.size(),
                         1 + 4 * eff.record_words));
          return;
        end
        if (trigger_events.size() == 0) begin
          fail($sformatf("no trig_valid for segment %0d", segment));
          return;
        end

        // Header and the trigger output of this segment
        header = beats[0].data;
        if (beats[0].last) fail($sformatf("rd_last on the header of segment %0d", segment));
        void'(beats.pop_front());
        check_header(header, eff, segment);
        seen = trigger_events.pop_front();
        wrapped = header[62];
        position = int'(header[61:56]);
        count = int'(header[55:40]);
        address = int'(header[39:32]);
        check_value($sformatf("header %0d position", segment), position, seen.position);
        check_value($sformatf("header %0d timestamp", segment), header[95:64], seen.timestamp);
        trigger_cycle = seen.cycle - 9;
        check_value($sformatf("segment %0d trig_timestamp", segment), seen.timestamp,
                    32'(trigger_cycle - timestamp_zero));
        check_value($sformatf("segment %0d trigger address segment", segment),
                    address >> (8 - eff.seg_log2), segment);
        offset = address & (words - 1);
        if (count >= per_word) fail($sformatf("segment %0d clock count %0d not below %0d", segment, count, per_word));

        if (!history.is_valid_cycle(trigger_cycle)) begin
          fail($sformatf("segment %0d: trig_valid 9 cycles after cycle %0d, which was not a valid clock",
                         segment, trigger_cycle));
          trigger_index = history.first_at_or_after(trigger_cycle);
        end else begin
          trigger_index = history.index_of_cycle[trigger_cycle];
        end

        // Find the first stored clock that agrees with the trigger and the arm window
        matched = 0;
        have_expected = 0;
        first = -1;
        for (int k = wrapped ? 1 : 0; k < 65536; k++) begin
          int candidate;
          trigger_t outcome;
          candidate = trigger_index - (offset * per_word + count) - k * words * per_word;
          if (candidate < lower) break;
          if (!wrapped && k > 0) break;
          if (candidate > upper) continue;
          outcome = sequence_model::find(triggers, settings, eff, candidate, history.count() - 1);
          if (outcome.unsure) fail($sformatf("segment %0d: the expected trigger depends on a run length the bench left undefined", segment));
          if (!have_expected) begin
            expected = outcome;
            first = candidate;
            have_expected = 1;
          end
          if (outcome.found && outcome.index == trigger_index && outcome.position == position &&
              outcome.offset == offset && outcome.count == count && outcome.wrapped == wrapped) begin
            expected = outcome;
            first = candidate;
            matched = 1;
            trigger_word = offset + k * words;
            break;
          end
        end

        if (!have_expected) begin
          fail($sformatf("segment %0d: trigger at cycle %0d with offset %0d count %0d wrapped %0d puts the first stored clock outside the arm window (valid clocks %0d to %0d)",
                         segment, trigger_cycle, offset, count, wrapped, lower, upper));
          first = trigger_index - (offset * per_word + count);
          trigger_word = offset;
        end else if (!matched) begin
          if (expected.found) begin
            fail($sformatf("segment %0d: trigger at cycle %0d position %0d (offset %0d count %0d wrapped %0d), model expects cycle %0d position %0d (offset %0d count %0d wrapped %0d)",
                           segment, trigger_cycle, position, offset, count, wrapped,
                           history.cycles[expected.index], expected.position, expected.offset,
                           expected.count, expected.wrapped));
          end else begin
            fail($sformatf("segment %0d: trigger at cycle %0d position %0d, model expects none", segment,
                           trigger_cycle, position));
          end
          trigger_word = (trigger_index - first) / per_word;
        end

        // Latency from the pins to trig_valid
        if (have_expected && expected.found) begin
          int latency;
          latency = int'(seen.cycle - history.cycles[expected.index]);
          if (latency > worst_latency || worst_latency < 0) worst_latency = latency;
          if (latency != 9) fail($sformatf("segment %0d: trigger latency %0d cycles", segment, latency));
          triggers_checked++;
        end

        // Trigger placed on purpose by the test
        if (intended.size() > 0) begin
          intended_t aim;
          aim = intended.pop_front();
          if (!tag_cycle.exists(aim.tag)) fail($sformatf("segment %0d: intended trigger tag %0d never driven", segment, aim.tag));
          else if (tag_cycle[aim.tag] != trigger_cycle || aim.position != position) begin
            fail($sformatf("segment %0d: trigger at cycle %0d position %0d, test placed it at cycle %0d position %0d",
                           segment, trigger_cycle, position, tag_cycle[aim.tag], aim.position));
          end
        end

        // Record words in time order
        for (int i = 0; i < eff.record_words; i++) begin
          int word;
          logic [3:0][127:0] expected_beats;
          word = trigger_word - eff.pretrigger + i;
          if (word < 0 || first < 0 || records.last_index_of_word(first, word) >= history.count()) begin
            fail($sformatf("segment %0d: record word %0d lies outside the driven clocks", segment, i));
            expected_beats = '0;
          end else begin
            expected_beats = records.data_beats(first, word);
          end
          for (int b = 0; b < 4; b++) begin
            beat_t beat;
            beat = beats.pop_front();
            if (beat.data !== expected_beats[b]) begin
              fail($sformatf("segment %0d word %0d beat %0d is %032h, expected %032h", segment, i, b,
                             beat.data, expected_beats[b]));
            end else if (count_samples) begin
              matched_samples += 128 / bits_per_output(eff.format);
            end
            if (beat.last != (i == eff.record_words - 1 && b == 3)) begin
              fail($sformatf("segment %0d word %0d beat %0d has rd_last %0d", segment, i, b, beat.last));
            end
          end
        end
        if (count_samples && first >= 0) begin
          int first_clock;
          int last_clock;
          first_clock = first + (trigger_word - eff.pretrigger) * per_word;
          last_clock = records.last_index_of_word(first, trigger_word + eff.posttrigger);
          if (last_clock < history.count()) spanned_clocks += history.cycles[last_clock] - history.cycles[first_clock] + 1;
        end

        // The next segment starts after this one stopped
        if (first >= 0) begin
          lower = records.last_index_of_word(first, trigger_word + eff.posttrigger) + 1;
          upper = lower + 32;
        end
      end
    endfunction

  endclass

endpackage
