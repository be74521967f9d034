// Proof clock

module clock_toggle (
  input wire clk
);

  reg clk_before;

  // Flip the clock on every step of the solver
  always @($global_clock) clk_before <= clk;

  always @* assume (clk != clk_before);

endmodule
