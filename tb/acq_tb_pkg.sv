// Testbench state and stimulus

package acq_tb_pkg;

  import acq_model_pkg::*;
  import sample_history_pkg::*;
  import trigger_model_pkg::*;

  // Clock edges seen so far
  real period_ns = 6.45;
  longint unsigned cycle;
  longint unsigned reg_cycle;

  // Run outcome
  int errors;
  int shown_errors;
  string test_name;

  // Counts of the bound checks, and the largest snapshot age in clk_reg cycles
  int arms_checked;
  int arm_clocks_checked;
  int ring_reads_checked;
  int resets_checked;
  int snapshots_checked;
  real snapshot_age_max = -1.0;

  // Fault that the step fault module puts on the slices, when that module is built in
  localparam int FAULT_NONE = 0;
  localparam int FAULT_LOST_ARM = 1;
  localparam int FAULT_HALT = 2;
  int step_fault = FAULT_NONE;
  int step_faults_done;

  function automatic void fail(string message);
    errors++;
    if (shown_errors < 40) begin
      shown_errors++;
      $display("BENCH FAIL at cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic void check_value(string what, longint actual, longint expected);
    if (actual != expected) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, actual, expected));
  endfunction

  // Register map
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CONTROL = 16'h001;
  localparam logic [15:0] REG_SEGMENTS = 16'h002;
  localparam logic [15:0] REG_RECORD = 16'h003;
  localparam logic [15:0] REG_SOURCE = 16'h004;
  localparam logic [15:0] REG_COMMAND = 16'h008;
  localparam logic [15:0] REG_RESULT = 16'h009;
  localparam logic [15:0] REG_STATUS = 16'h00A;
  localparam logic [15:0] REG_EFFECTIVE = 16'h00B;
  localparam logic [15:0] REG_CLAMPS = 16'h00C;

  // ID of release 1.2
  function automatic logic [31:0] id_value();
    return {16'h5043, 8'h02, 8'(acq_pkg::TRIGGER_UNITS)};
  endfunction

  localparam int CMD_APPLY = 1;
  localparam int CMD_ARM = 2;
  localparam int CMD_ABORT = 4;

  function automatic logic [15:0] unit_address(int channel, int unit, int register);
    return 16'(16'h100 + 16'h20 * channel + 4 * unit + register);
  endfunction

  function automatic logic [31:0] control_word(settings_t s);
    return 32'((s.chan_mode & 3) | ((s.format & 3) << 4) | ((s.decimation & 31) << 8));
  endfunction

  function automatic logic [31:0] record_word(settings_t s);
    return 32'((s.pretrigger & 255) | ((s.posttrigger & 255) << 16));
  endfunction

  function automatic logic [31:0] source_word(settings_t s);
    return 32'((s.a_channel & 3) | ((s.a_unit & 7) << 4) | ((s.b_channel & 3) << 8) |
               ((s.b_unit & 7) << 12) | ((s.a_then_b & 1) << 16));
  endfunction

  // Model state for drivers, monitors and scoreboard
  int trigger_units;
  sample_history history;
  trigger_model triggers;
  settings_t applied;

  // Stimulus frames for the converter driver
  typedef struct {
    logic [3:0][127:0] data;
    logic [3:0] valid;
    int tag;
  } frame_t;

  frame_t frames [$];
  longint unsigned tag_cycle [int];

  localparam int BACKGROUND_CONSTANT = 0;
  localparam int BACKGROUND_NOISE = 1;
  localparam int BACKGROUND_WALK = 2;
  localparam int BACKGROUND_WAVE = 3;

  int background = BACKGROUND_CONSTANT;
  int background_level = 0;
  int noise_low = 8'h68;
  int noise_high = 8'h98;
  int walk_center = 128;
  int walk_spread = 8;
  int wave_phase = 0;

  // Valid gaps: percent of cycles or every gap_period-th cycle, converter held low (-1: random subset)
  int gap_percent = 0;
  int gap_period = 0;
  int gap_converter = -1;

  function automatic logic [7:0] random_between(int low, int high);
    return 8'(low + $urandom_range(high - low));
  endfunction

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Converter words for channel samples (channel, position)
  function automatic logic [3:0][127:0] words_of_channels(int mode, logic [3:0][63:0][7:0] samples);
    logic [3:0][127:0] adc;
    for (int n = 0; n < 16; n++) begin
      for (int c = 0; c < 4; c++) begin
        if (mode == MODE_ONE) adc[c][8*n +: 8] = samples[0][4 * n + c];
        else if (mode == MODE_TWO) adc[c][8*n +: 8] = samples[c / 2][2 * n + c % 2];
        else adc[c][8*n +: 8] = samples[c][n];
      end
    end
    return adc;
  endfunction

  // Next background word
  function automatic logic [3:0][127:0] background_words();
    logic [3:0][127:0] adc;
    case (background)
      BACKGROUND_NOISE: begin
        for (int c = 0; c < 4; c++) begin
          for (int n = 0; n < 16; n++) adc[c][8*n +: 8] = random_between(noise_low, noise_high);
        end
      end
      BACKGROUND_WALK: begin
        int step;
        step = int'($urandom_range(6)) - 3;
        walk_center = walk_center + step;
        if (walk_center < walk_spread) walk_center = walk_spread;
        if (walk_center > 255 - walk_spread) walk_center = 255 - walk_spread;
        if ($urandom_range(200) == 0) walk_spread = 1 + int'($urandom_range(40));
        if (walk_center < walk_spread) walk_center = walk_spread;
        if (walk_center > 255 - walk_spread) walk_center = 255 - walk_spread;
        for (int c = 0; c < 4; c++) begin
          for (int n = 0; n < 16; n++) adc[c][8*n +: 8] = random_between(walk_center - walk_spread, walk_center + walk_spread);
        end
      end
      BACKGROUND_WAVE: begin
        logic [3:0][63:0][7:0] samples;
        int per_channel;
        per_channel = 64 / channels_in_mode(effective_of(applied).chan_mode);
        for (int c = 0; c < 4; c++) begin
          for (int p = 0; p < 64; p++) begin
            int phase;
            int level;
            phase = (wave_phase + p + 37 * c) % 200;
            level = (phase < 100) ? 20 + 2 * phase : 420 - 2 * phase;
            level = level + int'($urandom_range(24)) - 12;
            if (level < 0) level = 0;
            if (level > 255) level = 255;
            samples[c][p] = 8'(level);
          end
        end
        wave_phase = (wave_phase + per_channel) % 200;
        adc = words_of_channels(effective_of(applied).chan_mode, samples);
      end
      default: begin
        for (int c = 0; c < 4; c++) adc[c] = {16{8'(background_level)}};
      end
    endcase
    return adc;
  endfunction

  // Channel sample builder
  logic [7:0] pending [4][$];

  function automatic void put(int channel, int value, int count);
    for (int i = 0; i < count; i++) pending[channel].push_back(8'(value));
  endfunction

  function automatic void put_noise(int channel, int count);
    for (int i = 0; i < count; i++) pending[channel].push_back(random_between(noise_low, noise_high));
  endfunction

  // Turn the pending samples into frames, padded with noise to whole clocks
  function automatic void flush(int tag = 0, int tag_clock = 0);
    int mode;
    int channels;
    int per_channel;
    int clocks;
    mode = effective_of(applied).chan_mode;
    channels = channels_in_mode(mode);
    per_channel = 64 / channels;
    clocks = 0;
    for (int c = 0; c < channels; c++) begin
      int needed;
      needed = (pending[c].size() + per_channel - 1) / per_channel;
      if (needed > clocks) clocks = needed;
    end
    for (int k = 0; k < clocks; k++) begin
      logic [3:0][63:0][7:0] samples;
      frame_t frame;
      samples = '0;
      for (int c = 0; c < channels; c++) begin
        for (int p = 0; p < per_channel; p++) begin
          if (pending[c].size() > 0) samples[c][p] = pending[c].pop_front();
          else samples[c][p] = random_between(noise_low, noise_high);
        end
      end
      frame.data = words_of_channels(mode, samples);
      frame.valid = 4'hf;
      frame.tag = (k == tag_clock) ? tag : 0;
      frames.push_back(frame);
    end
    for (int c = 0; c < 4; c++) pending[c].delete();
  endfunction

  // Trigger outputs seen
  typedef struct {
    longint unsigned cycle;
    int position;
    logic [31:0] timestamp;
  } trigger_event_t;

  trigger_event_t trigger_events [$];

  // Readout beats seen
  typedef struct {
    logic [127:0] data;
    bit last;
    longint unsigned cycle;
  } beat_t;

  beat_t beats [$];

  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;

  int ready_mode = READY_HIGH;
  int ready_percent = 50;

  // Gap flag bookkeeping. STATUS[5] may read 1 only after an invalid clock at a pin cycle at or
  // after gap_window_start, which an ARM sets and a sample reset clears (-1).
  bit     invalid_driven;
  longint last_invalid_cycle;
  longint gap_window_start = -1;
  bit     command_had_arm;
  longint command_request;
  int     gap_reads_checked;
  int     in_reset_reads_checked;

  // ARM arrival at the sequencer, from the bound check when it is built in
  bit              arm_arrival_watched;
  int              arm_arrivals;
  longint unsigned arm_arrival_cycle;

  // Last sample reset at the pin, for the snapshot that the register domain still holds
  realtime sample_reset_start = -1.0;
  realtime sample_reset_end = -1.0;
  bit      sample_reset_active;
  bit      sample_reset_shown;
  bit      stale_flag_allowed;

  // Snapshot age bound, nine register clocks and six sample clocks
  function automatic realtime snapshot_age_bound();
    return (9 * 20.0 + 6 * period_ns) * 1ns;
  endfunction

  function automatic bit gap_flag_allowed();
    return gap_window_start >= 0 && invalid_driven && last_invalid_cycle >= gap_window_start;
  endfunction

  // Note a sample reset at the pin. Until the register domain shows it, reads may return the
  // snapshot from before it, and with it a flag that was allowed then.
  function automatic void note_sample_reset_start();
    stale_flag_allowed = gap_flag_allowed() ||
                         (stale_flag_allowed && !sample_reset_shown &&
                          (sample_reset_active || $realtime <= sample_reset_end + snapshot_age_bound()));
    sample_reset_start = $realtime;
    sample_reset_active = 1'b1;
    sample_reset_shown = 1'b0;
    gap_window_start = -1;
  endfunction

  function automatic void note_sample_reset_end();
    sample_reset_end = $realtime;
    sample_reset_active = 1'b0;
  endfunction

  // Check a STATUS read taken at a register clock edge. While STATUS[16] is set the rest reads 0.
  // A flag from before a sample reset may stay only until the register domain shows the reset,
  // or, for a reset that it never shows, until the first snapshot taken after the reset.
  function automatic void check_gap_flag(logic [31:0] status, realtime taken);
    bit after_reset;
    gap_reads_checked++;
    after_reset = sample_reset_start >= 0 && taken >= sample_reset_start;
    if (status[16]) begin
      in_reset_reads_checked++;
      if (after_reset) sample_reset_shown = 1'b1;
      if (status != 32'h00010000) begin
        fail($sformatf("STATUS 0x%08h shows the sample domain in reset, yet is not 0 apart from bit 16", status));
      end
    end else if (status[5] && !gap_flag_allowed()) begin
      if (!stale_flag_allowed || (after_reset && sample_reset_shown)) begin
        fail($sformatf("STATUS 0x%08h shows the gap flag with no invalid clock since the last ARM taken", status));
      end else if (after_reset && !sample_reset_active && taken > sample_reset_end + snapshot_age_bound()) begin
        fail($sformatf("STATUS 0x%08h still shows the gap flag from before a sample reset %0.1f ns after the reset ended, beyond the snapshot age bound of %0.1f ns",
                       status, (taken - sample_reset_end) / 1ns, snapshot_age_bound() / 1ns));
      end
    end
  endfunction

  // Timestamp zero cycle, set at each sample-domain reset release
  longint unsigned timestamp_zero;

  // Figures
  longint matched_samples;
  longint spanned_clocks;
  int worst_latency = -1;
  int triggers_checked;

endpackage
