// Trigger state entering each lane

module trig_entry #(
  parameter int LANES = 4
) (
  input  logic carry_state,
  input  logic [15:0] carry_run,
  input  logic [LANES-1:0] first_valid,
  input  logic [LANES-1:0] first_value,
  input  logic [LANES-1:0] second_valid,
  input  logic [LANES-1:0][3:0] last_pos,
  input  logic [LANES-1:0] last_value,
  output logic [LANES-1:0] entry_state,
  output logic [LANES-1:0][15:0] entry_run
);

  logic [LANES-1:0] restart;

  // Add and hold at 65535
  function automatic logic [15:0] add_saturated(input logic [15:0] run, input logic [7:0] step);
    logic [16:0] sum;
    sum = {1'b0, run} + 17'(step);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // Take the state of the nearest earlier lane that saw a level
  always_comb begin
    logic state;
    state = carry_state;
    for (int m = 0; m < LANES; m++) begin
      entry_state[m] = state;
      if (first_valid[m]) begin
        state = last_value[m];
      end
    end
  end

  // Mark lanes that end with a new run
  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      restart[m] = first_valid[m] & (second_valid[m] | (entry_state[m] ^ first_value[m]));
    end
  end

  // Count from the nearest restart, else extend the carried run
  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      entry_run[m] = add_saturated(carry_run, 8'(16 * m));
      for (int j = 0; j < m; j++) begin
        if (restart[j]) begin
          entry_run[m] = 16'(16 * (m - j)) - 16'(last_pos[j]);
        end
      end
    end
  end

endmodule
