// Trigger combiner

module trig_combiner import acq_pkg::*; (
  input  logic clk_sample,
  input  logic rst_n,
  input  logic scan_en,
  input  logic settings_load,
  input  logic [1:0] chan_mode,
  input  unit_cfg_t [3:0][TRIGGER_UNITS-1:0] unit_cfg,
  input  source_cfg_t source,
  input  logic [3:0] seg_log2,
  input  logic [7:0] pretrigger,
  input  logic [3:0] tu_valid,
  input  logic [3:0][16*TRIGGER_UNITS-1:0] tu_hits,
  input  logic [3:0][TRIGGER_UNITS-1:0] tu_first_valid,
  input  logic [3:0][4*TRIGGER_UNITS-1:0] tu_first_pos,
  input  logic [3:0][TRIGGER_UNITS-1:0] tu_first_value,
  input  logic [3:0][TRIGGER_UNITS-1:0] tu_second_valid,
  input  logic [3:0][4*TRIGGER_UNITS-1:0] tu_second_pos,
  input  logic [3:0][4*TRIGGER_UNITS-1:0] tu_last_pos,
  input  logic [3:0][TRIGGER_UNITS-1:0] tu_last_value,
  input  logic ring_armed,
  input  logic [7:0] ring_addr,
  input  logic [15:0] ring_count,
  input  logic ring_wrapped,
  input  logic seq_wait,
  input  logic [7:0] seq_segment,
  input  logic seq_restart,
  input  logic [31:0] timestamp,
  output logic event_valid,
  output logic [7:0] event_addr,
  output logic [15:0] event_count,
  output logic event_wrapped,
  output logic trig_valid,
  output logic [5:0] trig_position,
  output logic [31:0] trig_timestamp,
  output logic [7:0] trig_addr,
  output logic [15:0] trig_count,
  output logic trig_wrapped
);

  localparam int UNITS = TRIGGER_UNITS;

  // Clock the settings copies only while an apply loads the slices. The active
  // configuration changes only in the first two cycles of that load, and the copies
  // follow it within two more, long before the load ends and an arm can be taken.
  logic settings_clk;

  clock_gate u_settings_gate (
    .clk         (clk_sample),
    .enable      (settings_load),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  // Hold local copies of the mode and the sources, which change only while the
  // acquisition is idle, so that the stage-6 lane selection starts from nearby
  // registers and not from the configuration block across the die
  logic [1:0] mode_held;
  logic       sequence_held;

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_held     <= '0;
      sequence_held <= 1'b0;
    end else begin
      mode_held     <= chan_mode;
      sequence_held <= source.sequence_en;
    end
  end

  // Hold each source's channel and unit once for each lane, beside the lane's own
  // selection of slice unit and placement, so that no lane waits on a selection that
  // fans out to all the others
  logic [1:0][3:0][1:0] lane_channel;
  logic [1:0][3:0][2:0] lane_unit;

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_channel <= '0;
      lane_unit    <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        lane_channel[0][m] <= source.a_channel;
        lane_channel[1][m] <= source.b_channel;
        lane_unit[0][m]    <= source.a_unit;
        lane_unit[1][m]    <= source.b_unit;
      end
    end
  end

  // Hold each source's channel and unit decoded, one bit for each unit of each channel,
  // so that the settings reach the stage-7 width comparisons without a decode. After a
  // reset both sources name unit 0 of channel 0, as the lane copies do.
  logic [1:0][3:0][UNITS-1:0] unit_select;

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_select <= '0;
      for (int x = 0; x < 2; x++) begin
        unit_select[x][0][0] <= 1'b1;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        for (int u = 0; u < UNITS; u++) begin
          unit_select[0][c][u] <= source.a_channel == 2'(c) && source.a_unit == 3'(u);
          unit_select[1][c][u] <= source.b_channel == 2'(c) && source.b_unit == 3'(u);
        end
      end
    end
  end

  // Cycles from the pins to the stage-8 register
  localparam logic [31:0] EVENT_DELAY = 32'd8;

  // Slice of a channel lane, the lane itself where the mode leaves it unused
  function automatic logic [1:0] lane_slice(input logic [1:0] mode, input logic [1:0] channel, input int lane);
    logic [1:0] slice;
    slice = 2'(lane);
    if (mode == MODE_TWO && lane < 2) begin
      slice = {channel[0], 1'(lane)};
    end
    if (mode[1] && lane == 0) begin
      slice = channel;
    end
    return slice;
  endfunction

  // Channels of the mode
  function automatic logic channel_present(input logic [1:0] mode, input logic [1:0] channel);
    return mode[1] || (mode[0] && !channel[1]) || channel == 2'd0;
  endfunction

  // Lanes per channel: 4, 2 or 1 slices
  logic [2:0] lane_count;

  assign lane_count = mode_held[1] ? 3'd1 : mode_held[0] ? 3'd2 : 3'd4;

  // Stage 6: state carried from word to word per channel and unit
  logic [3:0][UNITS-1:0] carry_state;
  logic [3:0][UNITS-1:0][15:0] carry_run;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    localparam int LANES = (c == 0) ? 4 : (c == 1) ? 2 : 1;

    logic [2:0] count;
    logic update;

    assign count = (lane_count > 3'(LANES)) ? 3'(LANES) : lane_count;
    assign update = channel_present(mode_held, 2'(c)) && tu_valid[lane_slice(mode_held, 2'(c), 0)];

    for (genvar u = 0; u < UNITS; u++) begin : g_unit
      logic [LANES-1:0] first_valid;
      logic [LANES-1:0] first_value;
      logic [LANES-1:0] second_valid;
      logic [LANES-1:0][3:0] last_pos;
      logic [LANES-1:0] last_value;
      logic end_state;
      logic [15:0] end_run;
      logic state_q;
      logic [15:0] run_q;

      // Gather the channel's slices in time order
      always_comb begin
        for (int m = 0; m < LANES; m++) begin
          first_valid[m]  = tu_first_valid[lane_slice(mode_held, 2'(c), m)][u];
          first_value[m]  = tu_first_value[lane_slice(mode_held, 2'(c), m)][u];
          second_valid[m] = tu_second_valid[lane_slice(mode_held, 2'(c), m)][u];
          last_pos[m]     = tu_last_pos[lane_slice(mode_held, 2'(c), m)][4*u+:4];
          last_value[m]   = tu_last_value[lane_slice(mode_held, 2'(c), m)][u];
        end
      end

      trig_carry #(
        .LANES(LANES)
      ) u_carry (
        .lane_count(count),
        .carry_state(state_q),
        .carry_run(run_q),
        .first_valid(first_valid),
        .first_value(first_value),
        .second_valid(second_valid),
        .last_pos(last_pos),
        .last_value(last_value),
        .end_state(end_state),
        .end_run(end_run)
      );

      // Hold the state over invalid clocks
      always_ff @(posedge clk_sample or negedge rst_n) begin
        if (!rst_n) begin
          state_q <= 1'b0;
          run_q   <= 16'hFFFF;
        end else if (update) begin
          state_q <= end_state;
          run_q   <= end_run;
        end
      end

      assign carry_state[c][u] = state_q;
      assign carry_run[c][u]   = run_q;
    end
  end

  // Stage 6: lanes of sources A (index 0) and B (index 1)
  unit_cfg_t [1:0] source_config;
  logic [1:0][3:0][2:0] lane_kind;
  logic [1:0][3:0] lane_polarity;
  logic [1:0][3:0][15:0] lane_width_a;
  logic [1:0][3:0][15:0] lane_width_b;

  logic [1:0][3:0][15:0] stage6_hits;
  logic [1:0][3:0] stage6_first_valid;
  logic [1:0][3:0][3:0] stage6_first_pos;
  logic [1:0][3:0] stage6_first_value;
  logic [1:0][3:0] stage6_second_valid;
  logic [1:0][3:0][3:0] stage6_second_pos;
  logic [1:0][3:0] stage6_entry_state;
  logic [1:0][3:0][15:0] stage6_entry_run;

  for (genvar x = 0; x < 2; x++) begin : g_source
    logic [3:0][15:0] unit_hits;
    logic [3:0] unit_first_valid;
    logic [3:0][3:0] unit_first_pos;
    logic [3:0] unit_first_value;
    logic [3:0] unit_second_valid;
    logic [3:0][3:0] unit_second_pos;
    logic [3:0][3:0] unit_last_pos;
    logic [3:0] unit_last_value;
    logic [3:0][15:0] hits;
    logic [3:0] first_valid;
    logic [3:0][3:0] first_pos;
    logic [3:0] first_value;
    logic [3:0] second_valid;
    logic [3:0][3:0] second_pos;
    logic [3:0][3:0] last_pos;
    logic [3:0] last_value;
    logic carry_state_source;
    logic [15:0] carry_run_source;
    logic [3:0] entry_state;
    logic [3:0][15:0] entry_run;

    // Select the source unit's settings and carried state, none for a unit that does not exist
    always_comb begin
      source_config[x]   = '0;
      carry_state_source = 1'b0;
      carry_run_source   = '0;
      for (int c = 0; c < 4; c++) begin
        for (int u = 0; u < UNITS; u++) begin
          source_config[x]   = source_config[x] | (unit_select[x][c][u] ? unit_cfg[c][u] : '0);
          carry_state_source = carry_state_source | (unit_select[x][c][u] & carry_state[c][u]);
          carry_run_source   = carry_run_source | (unit_select[x][c][u] ? carry_run[c][u] : '0);
        end
      end
      if (unit_select[x] == '0) begin
        carry_run_source = 16'hFFFF;
      end
    end

    // Hold the selected settings once for each lane. The copies lag unit_select by a cycle,
    // which no trigger can see. The settings change only with an apply, taken while the
    // sequencer is idle, and the earliest arm waits for the slice load that the apply starts.
    // A reset gives the copies unit 0's default settings, which are zero.
    always_ff @(posedge settings_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_kind[x]     <= '0;
        lane_polarity[x] <= '0;
        lane_width_a[x]  <= '0;
        lane_width_b[x]  <= '0;
      end else begin
        for (int m = 0; m < 4; m++) begin
          lane_kind[x][m]     <= source_config[x].kind;
          lane_polarity[x][m] <= source_config[x].polarity;
          lane_width_a[x][m]  <= source_config[x].width_a;
          lane_width_b[x][m]  <= source_config[x].width_b;
        end
      end
    end

    // Select the source unit in each slice
    always_comb begin
      unit_hits         = '0;
      unit_first_valid  = '0;
      unit_first_pos    = '0;
      unit_first_value  = '0;
      unit_second_valid = '0;
      unit_second_pos   = '0;
      unit_last_pos     = '0;
      unit_last_value   = '0;
      for (int k = 0; k < 4; k++) begin
        for (int u = 0; u < UNITS; u++) begin
          if (lane_unit[x][k] == 3'(u)) begin
            unit_hits[k]         = tu_hits[k][16*u+:16];
            unit_first_valid[k]  = tu_first_valid[k][u];
            unit_first_pos[k]    = tu_first_pos[k][4*u+:4];
            unit_first_value[k]  = tu_first_value[k][u];
            unit_second_valid[k] = tu_second_valid[k][u];
            unit_second_pos[k]   = tu_second_pos[k][4*u+:4];
            unit_last_pos[k]     = tu_last_pos[k][4*u+:4];
            unit_last_value[k]   = tu_last_value[k][u];
          end
        end
      end
    end

    // Place the channel's slices on lanes, zero where the source never hits
    always_comb begin
      for (int m = 0; m < 4; m++) begin
        if (channel_present(mode_held, lane_channel[x][m]) && 3'(m) < lane_count) begin
          hits[m]         = unit_hits[lane_slice(mode_held, lane_channel[x][m], m)];
          first_valid[m]  = unit_first_valid[lane_slice(mode_held, lane_channel[x][m], m)];
          first_pos[m]    = unit_first_pos[lane_slice(mode_held, lane_channel[x][m], m)];
          first_value[m]  = unit_first_value[lane_slice(mode_held, lane_channel[x][m], m)];
          second_valid[m] = unit_second_valid[lane_slice(mode_held, lane_channel[x][m], m)];
          second_pos[m]   = unit_second_pos[lane_slice(mode_held, lane_channel[x][m], m)];
          last_pos[m]     = unit_last_pos[lane_slice(mode_held, lane_channel[x][m], m)];
          last_value[m]   = unit_last_value[lane_slice(mode_held, lane_channel[x][m], m)];
        end else begin
          hits[m]         = '0;
          first_valid[m]  = 1'b0;
          first_pos[m]    = '0;
          first_value[m]  = 1'b0;
          second_valid[m] = 1'b0;
          second_pos[m]   = '0;
          last_pos[m]     = '0;
          last_value[m]   = 1'b0;
        end
      end
    end

    trig_entry #(
      .LANES(4)
    ) u_entry (
      .carry_state(carry_state_source),
      .carry_run(carry_run_source),
      .first_valid(first_valid),
      .first_value(first_value),
      .second_valid(second_valid),
      .last_pos(last_pos),
      .last_value(last_value),
      .entry_state(entry_state),
      .entry_run(entry_run)
    );

    always_ff @(posedge clk_sample or negedge rst_n) begin
      if (!rst_n) begin
        stage6_hits[x]         <= '0;
        stage6_first_valid[x]  <= '0;
        stage6_first_pos[x]    <= '0;
        stage6_first_value[x]  <= '0;
        stage6_second_valid[x] <= '0;
        stage6_second_pos[x]   <= '0;
        stage6_entry_state[x]  <= '0;
        stage6_entry_run[x]    <= '0;
      end else begin
        stage6_hits[x]         <= hits;
        stage6_first_valid[x]  <= first_valid;
        stage6_first_pos[x]    <= first_pos;
        stage6_first_value[x]  <= first_value;
        stage6_second_valid[x] <= second_valid;
        stage6_second_pos[x]   <= second_pos;
        stage6_entry_state[x]  <= entry_state;
        stage6_entry_run[x]    <= entry_run;
      end
    end
  end

  // Stage 6: ring tag of the word
  logic stage6_armed;
  logic [7:0] stage6_addr;
  logic [15:0] stage6_count;
  logic stage6_wrapped;

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      stage6_armed   <= 1'b0;
      stage6_addr    <= '0;
      stage6_count   <= '0;
      stage6_wrapped <= 1'b0;
    end else begin
      stage6_armed   <= ring_armed;
      stage6_addr    <= ring_addr;
      stage6_count   <= ring_count;
      stage6_wrapped <= ring_wrapped;
    end
  end

  // Stage 7: full hit masks of both sources
  logic [1:0][3:0][15:0] full_hits;
  logic [1:0][63:0] stage7_hits;

  for (genvar x = 0; x < 2; x++) begin : g_source_hits
    for (genvar m = 0; m < 4; m++) begin : g_lane
      trig_conditional u_conditional (
        .kind(lane_kind[x][m]),
        .polarity(lane_polarity[x][m]),
        .width_a(lane_width_a[x][m]),
        .width_b(lane_width_b[x][m]),
        .hits(stage6_hits[x][m]),
        .first_valid(stage6_first_valid[x][m]),
        .first_pos(stage6_first_pos[x][m]),
        .first_value(stage6_first_value[x][m]),
        .second_valid(stage6_second_valid[x][m]),
        .second_pos(stage6_second_pos[x][m]),
        .entry_state(stage6_entry_state[x][m]),
        .entry_run(stage6_entry_run[x][m]),
        .full_hits(full_hits[x][m])
      );
    end
  end

  // Stage 7: position of the word in the ring
  logic [7:0] segment_mask;
  logic [7:0] tag_segment;
  logic tag_open;
  logic stage7_open;
  logic [7:0] stage7_segment;
  logic [7:0] stage7_addr;
  logic [15:0] stage7_count;
  logic stage7_wrapped;

  assign segment_mask = 8'hFF >> seg_log2;
  assign tag_segment  = stage6_addr >> (4'd8 - seg_log2);
  assign tag_open     = stage6_armed && (stage6_wrapped || (stage6_addr & segment_mask) >= pretrigger);

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      stage7_hits    <= '0;
      stage7_open    <= 1'b0;
      stage7_segment <= '0;
      stage7_addr    <= '0;
      stage7_count   <= '0;
      stage7_wrapped <= 1'b0;
    end else begin
      stage7_hits    <= full_hits;
      stage7_open    <= tag_open;
      stage7_segment <= tag_segment;
      stage7_addr    <= stage6_addr;
      stage7_count   <= stage6_count;
      stage7_wrapped <= stage6_wrapped;
    end
  end

  // Stage 8: earliest qualifying hit of an accepted word
  logic word_open;
  logic trigger;
  logic [63:0] first_hit;
  logic [63:0] stage8_first_hit;

  assign word_open = stage7_open && stage7_segment == seq_segment;

  trig_sequence u_sequence (
    .clk_sample(clk_sample),
    .rst_n(rst_n),
    .sequence_en(sequence_held),
    .a_hits(stage7_hits[0]),
    .b_hits(stage7_hits[1]),
    .word_open(word_open),
    .seq_wait(seq_wait),
    .seq_restart(seq_restart),
    .trigger(trigger),
    .first_hit(first_hit)
  );

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      event_valid      <= 1'b0;
      event_addr       <= '0;
      event_count      <= '0;
      event_wrapped    <= 1'b0;
      stage8_first_hit <= '0;
    end else begin
      event_valid      <= trigger;
      event_addr       <= stage7_addr;
      event_count      <= stage7_count;
      event_wrapped    <= stage7_wrapped;
      stage8_first_hit <= first_hit;
    end
  end

`ifndef SYNTHESIS
  // Check the settings copies against the live choice while a trigger can be accepted
  unit_cfg_t [1:0] live_config;
  logic copies_match;

  always_comb begin
    live_config[0] = (source.a_unit < 3'(UNITS)) ? unit_cfg[source.a_channel][source.a_unit] : '0;
    live_config[1] = (source.b_unit < 3'(UNITS)) ? unit_cfg[source.b_channel][source.b_unit] : '0;
    copies_match = mode_held == chan_mode && sequence_held == source.sequence_en;
    for (int m = 0; m < 4; m++) begin
      copies_match &= lane_channel[0][m] == source.a_channel && lane_unit[0][m] == source.a_unit
                   && lane_channel[1][m] == source.b_channel && lane_unit[1][m] == source.b_unit;
      for (int x = 0; x < 2; x++) begin
        copies_match &= lane_kind[x][m] == live_config[x].kind
                     && lane_polarity[x][m] == live_config[x].polarity
                     && lane_width_a[x][m] == live_config[x].width_a
                     && lane_width_b[x][m] == live_config[x].width_b;
      end
    end
  end

  property settings_copied;
    @(posedge clk_sample) disable iff (!rst_n)
      seq_wait |-> copies_match;
  endproperty

  assert property (settings_copied)
    else $error("combiner settings copies differ from the live configuration in WAIT");
`endif

  // Stage 9: encode the position
  logic [5:0] position;

  always_comb begin
    position = '0;
    for (int i = 0; i < 64; i++) begin
      if (stage8_first_hit[i]) begin
        position = position | 6'(i);
      end
    end
  end

  // Stage 9: trigger outputs, held between triggers
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      trig_valid     <= 1'b0;
      trig_position  <= '0;
      trig_timestamp <= '0;
      trig_addr      <= '0;
      trig_count     <= '0;
      trig_wrapped   <= 1'b0;
    end else begin
      trig_valid <= event_valid;
      if (event_valid) begin
        trig_position  <= position;
        trig_timestamp <= timestamp - EVENT_DELAY;
        trig_addr      <= event_addr;
        trig_count     <= event_count;
        trig_wrapped   <= event_wrapped;
      end
    end
  end

endmodule
