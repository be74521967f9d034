// Decimation, packing and readout reference model

package record_model_pkg;

  import acq_model_pkg::*;
  import sample_history_pkg::*;

  class record_model;

    sample_history history;
    effective_t eff;

    function new(sample_history history);
      this.history = history;
    endfunction

    function void configure(effective_t eff);
      this.eff = eff;
    endfunction

    // Byte j of slice k in a valid clock, straight from the converter lanes
    function logic [7:0] slice_byte(int index, int slice, int j);
      int converter;
      int lane;
      if (eff.chan_mode == MODE_ONE) begin
        converter = j % 4;
        lane = 4 * slice + j / 4;
      end else if (eff.chan_mode == MODE_TWO) begin
        converter = 2 * (slice / 2) + j % 2;
        lane = 8 * (slice % 2) + j / 2;
      end else begin
        converter = slice;
        lane = j;
      end
      return history.words[index][converter][8*lane +: 8];
    endfunction

    // Output g of a slice, counted from the first stored clock
    function logic [15:0] output_value(int first_index, int slice, longint group);
      longint size;
      longint start;
      longint sum;
      logic [7:0] low;
      logic [7:0] high;
      size = longint'(1) << eff.ratio;
      start = group * size;
      if (eff.format == FORMAT_SAMPLE) begin
        return {8'h00, slice_byte(first_index + int'(start / 16), slice, int'(start % 16))};
      end
      sum = 0;
      low = 8'hff;
      high = 8'h00;
      for (longint q = start; q < start + size; q++) begin
        logic [7:0] x;
        x = slice_byte(first_index + int'(q / 16), slice, int'(q % 16));
        sum += longint'(x);
        if (x < low) low = x;
        if (x > high) high = x;
      end
      if (eff.format == FORMAT_HIRES) return 16'((sum << 8) >> eff.ratio);
      return {high, low};
    endfunction

    // Packed ring word w of a slice
    function logic [127:0] slice_word(int first_index, int slice, int word);
      logic [127:0] value;
      int per_word;
      int width;
      value = '0;
      per_word = outputs_per_word(eff.format);
      width = bits_per_output(eff.format);
      for (int i = 0; i < per_word; i++) begin
        logic [15:0] out;
        out = output_value(first_index, slice, longint'(word) * per_word + i);
        if (width == 8) value[8*i +: 8] = out[7:0];
        else value[16*i +: 16] = out;
      end
      return value;
    endfunction

    // Last valid clock that word w of a segment needs
    function int last_index_of_word(int first_index, int word);
      return first_index + (word + 1) * eff.clocks_per_word - 1;
    endfunction

    // The four data beats of one ring address
    function logic [3:0][127:0] data_beats(int first_index, int word);
      logic [3:0][127:0] words;
      logic [3:0][127:0] beats;
      int slices;
      int chunk_bits;
      int chunks;
      for (int k = 0; k < 4; k++) words[k] = slice_word(first_index, k, word);
      if (eff.chan_mode == MODE_FOUR) return words;
      slices = slices_per_channel(eff.chan_mode);
      chunk_bits = outputs_per_clock(eff.ratio) * bits_per_output(eff.format);
      chunks = 128 / chunk_bits;
      for (int channel = 0; channel < 4 / slices; channel++) begin
        logic [511:0] joined;
        joined = '0;
        for (int j = 0; j < chunks; j++) begin
          for (int q = 0; q < slices; q++) begin
            for (int b = 0; b < chunk_bits; b++) begin
              joined[(j * slices + q) * chunk_bits + b] = words[channel * slices + q][j * chunk_bits + b];
            end
          end
        end
        for (int i = 0; i < slices; i++) beats[channel * slices + i] = joined[128*i +: 128];
      end
      return beats;
    endfunction

  endclass

endpackage
