// Acquisition reference model types

package acq_model_pkg;

  localparam int MAX_UNITS = 5;

  // Channel modes, formats and trigger types
  localparam int MODE_ONE = 0;
  localparam int MODE_TWO = 1;
  localparam int MODE_FOUR = 2;
  localparam int FORMAT_SAMPLE = 0;
  localparam int FORMAT_HIRES = 1;
  localparam int FORMAT_PEAK = 2;
  localparam int TYPE_OFF = 0;
  localparam int TYPE_RISING = 1;
  localparam int TYPE_FALLING = 2;
  localparam int TYPE_EDGE = 3;
  localparam int TYPE_GLITCH = 4;
  localparam int TYPE_WIDTH = 5;

  // Sequencer states as STATUS reports them
  localparam int STATE_IDLE = 0;
  localparam int STATE_LOADING = 1;
  localparam int STATE_WAIT = 2;
  localparam int STATE_POST = 3;
  localparam int STATE_READOUT = 4;

  typedef struct packed {
    logic [7:0]  upper;
    logic [7:0]  lower;
    logic [2:0]  kind;
    logic        polarity;
    logic [15:0] width_a;
    logic [15:0] width_b;
  } unit_setting_t;

  // Register fields as written
  typedef struct {
    int chan_mode;
    int format;
    int decimation;
    int seg_log2;
    int pretrigger;
    int posttrigger;
    int a_channel;
    int a_unit;
    int b_channel;
    int b_unit;
    int a_then_b;
    unit_setting_t units [4][MAX_UNITS];
  } settings_t;

  // Settings after the clamps
  typedef struct {
    int chan_mode;
    int format;
    int decimation;
    int ratio;
    int seg_log2;
    int segments;
    int words;
    int pretrigger;
    int posttrigger;
    int record_words;
    int clocks_per_word;
    int clamps;
  } effective_t;

  localparam int CLAMP_MODE = 0;
  localparam int CLAMP_FORMAT = 1;
  localparam int CLAMP_DECIMATION = 2;
  localparam int CLAMP_SEGMENTS = 3;
  localparam int CLAMP_POSTTRIGGER = 4;
  localparam int CLAMP_PRETRIGGER = 5;

  function automatic unit_setting_t default_unit();
    unit_setting_t unit;
    unit = '0;
    unit.upper = 8'h90;
    unit.lower = 8'h70;
    return unit;
  endfunction

  function automatic settings_t default_settings();
    settings_t settings;
    settings.chan_mode = 0;
    settings.format = 0;
    settings.decimation = 0;
    settings.seg_log2 = 0;
    settings.pretrigger = 128;
    settings.posttrigger = 127;
    settings.a_channel = 0;
    settings.a_unit = 0;
    settings.b_channel = 0;
    settings.b_unit = 0;
    settings.a_then_b = 0;
    for (int c = 0; c < 4; c++) begin
      for (int u = 0; u < MAX_UNITS; u++) begin
        settings.units[c][u] = default_unit();
      end
    end
    return settings;
  endfunction

  function automatic int slices_per_channel(int mode);
    if (mode == MODE_ONE) return 4;
    if (mode == MODE_TWO) return 2;
    return 1;
  endfunction

  function automatic int channels_in_mode(int mode);
    return 4 / slices_per_channel(mode);
  endfunction

  function automatic int first_slice(int mode, int channel);
    return channel * slices_per_channel(mode);
  endfunction

  // Slice ratio e from the channel ratio d
  function automatic int slice_ratio(int mode, int decimation);
    int shift;
    if (decimation <= 4) return decimation;
    shift = (mode == MODE_ONE) ? 2 : (mode == MODE_TWO) ? 1 : 0;
    return (decimation - shift < 4) ? 4 : decimation - shift;
  endfunction

  // Outputs that one slice makes per clock
  function automatic int outputs_per_clock(int ratio);
    return (ratio >= 4) ? 1 : (16 >> ratio);
  endfunction

  function automatic int outputs_per_word(int format);
    return (format == FORMAT_SAMPLE) ? 16 : 8;
  endfunction

  function automatic int bits_per_output(int format);
    return (format == FORMAT_SAMPLE) ? 8 : 16;
  endfunction

  function automatic effective_t effective_of(settings_t settings);
    effective_t eff;
    eff.clamps = 0;

    // Clamp mode and format
    eff.chan_mode = settings.chan_mode;
    if (eff.chan_mode > 2) begin
      eff.chan_mode = 2;
      eff.clamps |= 1 << CLAMP_MODE;
    end
    eff.format = settings.format;
    if (eff.format > 2) begin
      eff.format = 0;
      eff.clamps |= 1 << CLAMP_FORMAT;
    end

    // Clamp the channel ratio
    eff.decimation = settings.decimation;
    if (eff.decimation > 16) begin
      eff.decimation = 16;
      eff.clamps |= 1 << CLAMP_DECIMATION;
    end
    if (eff.format != FORMAT_SAMPLE && eff.decimation == 0) begin
      eff.decimation = 1;
      eff.clamps |= 1 << CLAMP_DECIMATION;
    end
    eff.ratio = slice_ratio(eff.chan_mode, eff.decimation);
    if (eff.format == FORMAT_SAMPLE) eff.clocks_per_word = 1 << eff.ratio;
    else eff.clocks_per_word = 1 << (eff.ratio - 1);

    // Clamp segments and the record
    eff.seg_log2 = settings.seg_log2;
    if (eff.seg_log2 > 5) begin
      eff.seg_log2 = 5;
      eff.clamps |= 1 << CLAMP_SEGMENTS;
    end
    eff.segments = 1 << eff.seg_log2;
    eff.words = 256 >> eff.seg_log2;
    eff.posttrigger = settings.posttrigger;
    if (eff.posttrigger < 6) begin
      eff.posttrigger = 6;
      eff.clamps |= 1 << CLAMP_POSTTRIGGER;
    end
    if (eff.posttrigger > eff.words - 1) begin
      eff.posttrigger = eff.words - 1;
      eff.clamps |= 1 << CLAMP_POSTTRIGGER;
    end
    eff.pretrigger = settings.pretrigger;
    if (eff.pretrigger > eff.words - 1 - eff.posttrigger) begin
      eff.pretrigger = eff.words - 1 - eff.posttrigger;
      eff.clamps |= 1 << CLAMP_PRETRIGGER;
    end
    eff.record_words = eff.pretrigger + 1 + eff.posttrigger;
    return eff;
  endfunction

  // Crossbar: slice k byte j from the converter lanes
  function automatic logic [3:0][127:0] crossbar(int mode, logic [3:0][127:0] adc);
    logic [3:0][127:0] slices;
    int converter;
    int lane;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 16; j++) begin
        if (mode == MODE_ONE) begin
          converter = j % 4;
          lane = 4 * k + j / 4;
        end else if (mode == MODE_TWO) begin
          converter = 2 * (k / 2) + j % 2;
          lane = 8 * (k % 2) + j / 2;
        end else begin
          converter = k;
          lane = j;
        end
        slices[k][8*j +: 8] = adc[converter][8*lane +: 8];
      end
    end
    return slices;
  endfunction

  // Channel sample at a position of the channel word
  function automatic logic [7:0] channel_sample(int mode, int channel, int position,
                                                logic [3:0][127:0] slices);
    int slice;
    slice = first_slice(mode, channel) + position / 16;
    return slices[slice][8*(position % 16) +: 8];
  endfunction

endpackage
