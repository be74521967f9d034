// Trigger state at the end of a channel word

module trig_carry #(
  parameter int LANES = 4
) (
  input  logic [2:0] lane_count,
  input  logic carry_state,
  input  logic [15:0] carry_run,
  input  logic [LANES-1:0] first_valid,
  input  logic [LANES-1:0] first_value,
  input  logic [LANES-1:0] second_valid,
  input  logic [LANES-1:0][3:0] last_pos,
  input  logic [LANES-1:0] last_value,
  output logic end_state,
  output logic [15:0] end_run
);

  logic [LANES-1:0] entry_state;
  logic [LANES-1:0] restart;
  logic [16:0] extended_run;

  // Take the state of the nearest earlier lane that saw a level
  always_comb begin
    logic state;
    state = carry_state;
    for (int m = 0; m < LANES; m++) begin
      entry_state[m] = state;
      if (first_valid[m] && 3'(m) < lane_count) begin
        state = last_value[m];
      end
    end
    end_state = state;
  end

  // Mark lanes that end with a new run
  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      restart[m] = first_valid[m] & (second_valid[m] | (entry_state[m] ^ first_value[m]));
    end
  end

  // Extend the carried run over the whole word
  assign extended_run = {1'b0, carry_run} + {10'b0, lane_count, 4'b0};

  // Count from the last restart, else keep the extended run
  always_comb begin
    end_run = extended_run[16] ? 16'hFFFF : extended_run[15:0];
    for (int j = 0; j < LANES; j++) begin
      if (restart[j] && 3'(j) < lane_count) begin
        end_run = {9'b0, lane_count - 3'(j), 4'b0} - {12'b0, last_pos[j]};
      end
    end
  end

endmodule
