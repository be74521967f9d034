// Slice trigger unit

module trig_unit
  import acq_pkg::*;
(
  input  logic         clk_sample,
  input  logic         rst_n,
  input  logic         test_mode,
  input  unit_cfg_t    unit_config,
  input  logic [127:0] samples,
  input  logic         samples_valid,
  input  logic         stage_valid,
  input  logic         summary_valid,
  output logic [15:0]  hits,
  output logic         first_valid,
  output logic [3:0]   first_pos,
  output logic         first_value,
  output logic         second_valid,
  output logic [3:0]   second_pos,
  output logic [3:0]   last_pos,
  output logic         last_value
);

  logic        gated_clk;
  logic [15:0] above;
  logic [15:0] detect;
  logic [15:0] known_level [5];
  logic [15:0] state_level [5];
  logic [15:0] known;
  logic [15:0] local_state;
  logic [15:0] change;
  logic        rise_enable;
  logic        fall_enable;
  logic        glitch_enable;
  logic        width_enable;
  logic [15:0] pulse_change;
  logic [14:1] width_ok;
  logic [15:2] pulse_end;
  logic [15:0] first_onehot;
  logic [15:0] second_onehot;
  logic [15:0] last_onehot;
  logic [3:0]  first_index;
  logic [3:0]  second_index;
  logic [3:0]  last_index;
  logic [15:1] hits_next;
  logic [15:1] hits_stored;

  // Gate on valid clocks only, because the top needs the summary even when the type is off.
  // The clock after a valid one opens the gate too, so that the summary clears.
  clock_gate u_gate (
    .clk         (clk_sample),
    .enable      (samples_valid | stage_valid | summary_valid),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Compare every position with both levels
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      above[p]  = samples[8*p +: 8] >= unit_config.upper;
      detect[p] = above[p] | (samples[8*p +: 8] <= unit_config.lower);
    end
  end

  // Carry the last decided state along the word in four prefix levels
  assign known_level[0] = detect;
  assign state_level[0] = above;

  for (genvar level = 0; level < 4; level++) begin : g_prefix
    localparam int Span = 1 << level;
    for (genvar p = 0; p < 16; p++) begin : g_position
      if (p < Span) begin : g_copy
        assign known_level[level+1][p] = known_level[level][p];
        assign state_level[level+1][p] = state_level[level][p];
      end else begin : g_join
        assign known_level[level+1][p] = known_level[level][p] | known_level[level][p-Span];
        assign state_level[level+1][p] = known_level[level][p] ? state_level[level][p] : state_level[level][p-Span];
      end
    end
  end

  // Register the word state
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      known       <= '0;
      local_state <= '0;
    end else begin
      known       <= known_level[4];
      local_state <= state_level[4];
    end
  end

  // Mark definite changes after the first decided position
  assign change[0] = 1'b0;
  for (genvar p = 1; p < 16; p++) begin : g_change
    assign change[p] = known[p-1] & (local_state[p] ^ local_state[p-1]);
  end

  // Decode the type
  assign rise_enable   = (unit_config.kind == TYPE_RISING) | (unit_config.kind == TYPE_EDGE);
  assign fall_enable   = (unit_config.kind == TYPE_FALLING) | (unit_config.kind == TYPE_EDGE);
  assign glitch_enable = unit_config.kind == TYPE_GLITCH;
  assign width_enable  = unit_config.kind == TYPE_WIDTH;

  // Hold the pulse finder still unless the type measures pulses
  assign pulse_change = change & {16{glitch_enable | width_enable}};

  // Judge every width a pulse inside one word can have
  for (genvar w = 1; w < 15; w++) begin : g_width
    assign width_ok[w] = (glitch_enable & (unit_config.width_a > 16'(w)))
                       | (width_enable & (unit_config.width_a <= 16'(w)) & (unit_config.width_b >= 16'(w)));
  end

  // Find pulses between two definite changes
  for (genvar b = 2; b < 16; b++) begin : g_end
    logic [b-1:1] start;
    for (genvar a = 1; a < b; a++) begin : g_start
      if (a + 1 < b) begin : g_gap
        assign start[a] = pulse_change[a] & ~(|pulse_change[b-1:a+1]) & width_ok[b-a];
      end else begin : g_adjacent
        assign start[a] = pulse_change[a] & width_ok[b-a];
      end
    end
    assign pulse_end[b] = (|start) & pulse_change[b] & (local_state[b] == unit_config.polarity);
  end

  // Collect the hits the word decides alone
  assign hits_next = (change[15:1] & local_state[15:1] & {15{rise_enable}})
                   | (change[15:1] & ~local_state[15:1] & {15{fall_enable}})
                   | {pulse_end, 1'b0};

  // Pick the first decided position and the first and last changes
  for (genvar p = 0; p < 16; p++) begin : g_onehot
    if (p == 0) begin : g_low
      assign first_onehot[p]  = known[p];
      assign second_onehot[p] = change[p];
    end else begin : g_rest
      assign first_onehot[p]  = known[p] & ~known[p-1];
      assign second_onehot[p] = change[p] & ~(|change[p-1:0]);
    end
    if (p == 15) begin : g_high
      assign last_onehot[p] = change[p];
    end else begin : g_rest_high
      assign last_onehot[p] = change[p] & ~(|change[15:p+1]);
    end
  end

  // Encode the one-hot positions
  always_comb begin
    first_index  = '0;
    second_index = '0;
    last_index   = '0;
    for (int p = 0; p < 16; p++) begin
      first_index  = first_index | ({4{first_onehot[p]}} & 4'(p));
      second_index = second_index | ({4{second_onehot[p]}} & 4'(p));
      last_index   = last_index | ({4{last_onehot[p]}} & 4'(p));
    end
  end

  // Register the summary, zero on invalid clocks
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      hits_stored  <= '0;
      first_valid  <= 1'b0;
      first_pos    <= '0;
      first_value  <= 1'b0;
      second_valid <= 1'b0;
      second_pos   <= '0;
      last_pos     <= '0;
      last_value   <= 1'b0;
    end else if (!stage_valid) begin
      hits_stored  <= '0;
      first_valid  <= 1'b0;
      first_pos    <= '0;
      first_value  <= 1'b0;
      second_valid <= 1'b0;
      second_pos   <= '0;
      last_pos     <= '0;
      last_value   <= 1'b0;
    end else begin
      hits_stored  <= hits_next;
      first_valid  <= known[15];
      first_pos    <= first_index;
      first_value  <= |(first_onehot & local_state);
      second_valid <= |change;
      second_pos   <= second_index;
      last_pos     <= (|change) ? last_index : first_index;
      last_value   <= local_state[15];
    end
  end

  // Tie position 0 low, a word never decides its first position alone
  assign hits = {hits_stored, 1'b0};

endmodule
