// Trigger combiner

module trig_combiner import acq_pkg::*; (
  input  logic clk_sample,
  input  logic rst_n,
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

  // Hold local copies of the mode and the sources, which change only while the
  // acquisition is idle, so that the stage-6 lane selection starts from nearby
  // registers and not from the configuration block across the die
  source_cfg_t source_held;
  logic [1:0]  mode_held;

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      source_held <= '0;
      mode_held   <= '0;
    end else begin
      source_held <= source;
      mode_held   <= chan_mode;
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
  logic [1:0][1:0] source_channel;
  logic [1:0][2:0] source_unit;
  logic [1:0] source_ok;
  unit_cfg_t [1:0] source_config;

  assign source_channel = {source_held.b_channel, source_held.a_channel};
  assign source_unit    = {source_held.b_unit, source_held.a_unit};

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

    // Select the source unit in every slice
    always_comb begin
      source_ok[x]       = channel_present(mode_held, source_channel[x]);
      source_config[x]   = '0;
      carry_state_source = 1'b0;
      carry_run_source   = 16'hFFFF;
      unit_hits          = '0;
      unit_first_valid   = '0;
      unit_first_pos     = '0;
      unit_first_value   = '0;
      unit_second_valid  = '0;
      unit_second_pos    = '0;
      unit_last_pos      = '0;
      unit_last_value    = '0;
      for (int u = 0; u < UNITS; u++) begin
        if (source_unit[x] == 3'(u)) begin
          source_config[x]   = unit_cfg[source_channel[x]][u];
          carry_state_source = carry_state[source_channel[x]][u];
          carry_run_source   = carry_run[source_channel[x]][u];
          for (int k = 0; k < 4; k++) begin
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
        if (source_ok[x] && 3'(m) < lane_count) begin
          hits[m]         = unit_hits[lane_slice(mode_held, source_channel[x], m)];
          first_valid[m]  = unit_first_valid[lane_slice(mode_held, source_channel[x], m)];
          first_pos[m]    = unit_first_pos[lane_slice(mode_held, source_channel[x], m)];
          first_value[m]  = unit_first_value[lane_slice(mode_held, source_channel[x], m)];
          second_valid[m] = unit_second_valid[lane_slice(mode_held, source_channel[x], m)];
          second_pos[m]   = unit_second_pos[lane_slice(mode_held, source_channel[x], m)];
          last_pos[m]     = unit_last_pos[lane_slice(mode_held, source_channel[x], m)];
          last_value[m]   = unit_last_value[lane_slice(mode_held, source_channel[x], m)];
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
        .kind(source_config[x].kind),
        .polarity(source_config[x].polarity),
        .width_a(source_config[x].width_a),
        .width_b(source_config[x].width_b),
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
    .sequence_en(source_held.sequence_en),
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
