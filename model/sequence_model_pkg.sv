// Trigger acceptance and A-then-B reference model

package sequence_model_pkg;

  import acq_model_pkg::*;
  import trigger_model_pkg::*;

  typedef struct {
    bit found;
    bit unsure;
    int index;
    int position;
    int offset;
    int count;
    bit wrapped;
  } trigger_t;

  class sequence_model;

    static function logic [63:0] source_mask(logic [3:0][MAX_UNITS-1:0][63:0] masks,
                                             int mode, int units, int channel, int unit);
      if (channel >= channels_in_mode(mode) || unit >= units) return '0;
      return masks[channel][unit];
    endfunction

    static function int lowest(logic [63:0] mask);
      for (int p = 0; p < 64; p++) begin
        if (mask[p]) return p;
      end
      return -1;
    endfunction

    // First trigger of a segment whose first stored clock is first_index
    static function trigger_t find(trigger_model triggers, settings_t settings, effective_t eff,
                                   int first_index, int last_index);
      trigger_t result;
      bit a_seen;
      int index;
      result.found = 0;
      result.unsure = 0;
      a_seen = 0;
      for (int entry = triggers.first_hit_at_or_after(first_index); entry < triggers.hit_indices.size(); entry++) begin
        clock_hits_t clock;
        logic [63:0] a_mask;
        logic [63:0] b_mask;
        logic [63:0] a_unsure;
        logic [63:0] b_unsure;
        int word;
        int offset;
        bit wrapped;
        int position;
        index = triggers.hit_indices[entry];
        if (index > last_index) break;
        word = (index - first_index) / eff.clocks_per_word;
        offset = word % eff.words;
        wrapped = word >= eff.words;

        // Skip words before the pretrigger fill
        if (!wrapped && offset < eff.pretrigger) continue;

        clock = triggers.hits_at[index];
        a_mask = source_mask(clock.hits, eff.chan_mode, triggers.units, settings.a_channel, settings.a_unit);
        b_mask = source_mask(clock.hits, eff.chan_mode, triggers.units, settings.b_channel, settings.b_unit);
        a_unsure = source_mask(clock.unsure, eff.chan_mode, triggers.units, settings.a_channel, settings.a_unit);
        b_unsure = source_mask(clock.unsure, eff.chan_mode, triggers.units, settings.b_channel, settings.b_unit);
        if (a_unsure != 0 || (settings.a_then_b != 0 && b_unsure != 0)) result.unsure = 1;
        position = -1;
        if (settings.a_then_b == 0) begin
          position = lowest(a_mask);
        end else if (a_seen) begin
          position = lowest(b_mask);
        end else if (a_mask != 0) begin
          int first_a;
          first_a = lowest(a_mask);
          position = lowest(b_mask & ~((64'd2 << first_a) - 64'd1));
          if (position < 0) a_seen = 1;
        end
        if (position >= 0) begin
          result.found = 1;
          result.index = index;
          result.position = position;
          result.offset = offset;
          result.count = (index - first_index) % eff.clocks_per_word;
          result.wrapped = wrapped;
          return result;
        end
      end
      return result;
    endfunction

  endclass

endpackage
