// Trigger unit reference model

package trigger_model_pkg;

  import acq_model_pkg::*;

  // Hit masks of one valid clock, per channel and unit, by channel position
  typedef struct packed {
    logic [3:0][MAX_UNITS-1:0][63:0] hits;
    logic [3:0][MAX_UNITS-1:0][63:0] unsure;
  } clock_hits_t;

  class trigger_model;

    int units;
    int mode;
    settings_t settings;

    // State and run length per channel and unit
    bit state [4][MAX_UNITS];
    int run [4][MAX_UNITS];
    bit run_known [4][MAX_UNITS];

    // Valid clocks with any hit or unsure hit, and their indices in order
    clock_hits_t hits_at [int];
    int hit_indices [$];

    function new(int units);
      this.units = units;
      reset();
    endfunction

    function void reset();
      settings = default_settings();
      mode = MODE_ONE;
      for (int c = 0; c < 4; c++) begin
        for (int u = 0; u < MAX_UNITS; u++) begin
          state[c][u] = 0;
          run[c][u] = 65535;
          run_known[c][u] = 1;
        end
      end
    endfunction

    // Take new settings; a mode change leaves the run lengths undefined until they saturate
    function void configure(settings_t new_settings);
      effective_t eff;
      eff = effective_of(new_settings);
      if (eff.chan_mode != mode) begin
        for (int c = 0; c < 4; c++) begin
          for (int u = 0; u < MAX_UNITS; u++) begin
            state[c][u] = 0;
            run[c][u] = 0;
            run_known[c][u] = 0;
          end
        end
      end
      settings = new_settings;
      mode = eff.chan_mode;
    endfunction

    // Evaluate one valid clock
    function void step(int index, logic [3:0][127:0] adc);
      logic [3:0][127:0] slices;
      clock_hits_t result;
      int per_channel;
      bit any;
      result = '0;
      any = 0;
      slices = crossbar(mode, adc);
      per_channel = 64 / channels_in_mode(mode);
      for (int c = 0; c < channels_in_mode(mode); c++) begin
        for (int u = 0; u < units; u++) begin
          unit_setting_t cfg;
          bit pulse_value;
          cfg = settings.units[c][u];
          pulse_value = !cfg.polarity;
          for (int p = 0; p < per_channel; p++) begin
            logic [7:0] x;
            bit next;
            x = channel_sample(mode, c, p, slices);
            next = state[c][u];
            if (x >= cfg.upper) next = 1;
            else if (x <= cfg.lower) next = 0;
            if (next != state[c][u]) begin

              // Edge at p, and the run of the old state ends at p
              case (cfg.kind)
                TYPE_RISING: result.hits[c][u][p] = next;
                TYPE_FALLING: result.hits[c][u][p] = !next;
                TYPE_EDGE: result.hits[c][u][p] = 1;
                TYPE_GLITCH, TYPE_WIDTH: begin
                  if (state[c][u] == pulse_value) begin
                    if (!run_known[c][u]) result.unsure[c][u][p] = 1;
                    else if (cfg.kind == TYPE_GLITCH) result.hits[c][u][p] = (run[c][u] < cfg.width_a);
                    else result.hits[c][u][p] = (run[c][u] >= cfg.width_a) && (run[c][u] <= cfg.width_b);
                  end
                end
                default: ;
              endcase
              state[c][u] = next;
              run[c][u] = 1;
              run_known[c][u] = 1;
            end else if (run[c][u] < 65535) begin
              run[c][u] = run[c][u] + 1;
              if (run[c][u] == 65535) run_known[c][u] = 1;
            end
          end
          if (result.hits[c][u] != 0 || result.unsure[c][u] != 0) any = 1;
        end
      end
      if (any) begin
        hits_at[index] = result;
        hit_indices.push_back(index);
      end
    endfunction

    // Position in hit_indices of the first clock at or after an index
    function int first_hit_at_or_after(int index);
      int low;
      int high;
      int middle;
      low = 0;
      high = hit_indices.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (hit_indices[middle] < index) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    function bit has_clock(int index);
      return hits_at.exists(index);
    endfunction

  endclass

endpackage
