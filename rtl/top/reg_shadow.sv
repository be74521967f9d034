// Shadow register

module reg_shadow #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] DEFAULT = '0
) (
  input  logic clk,
  input  logic test_mode,
  input  logic clear,
  input  logic write,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clear || write),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Load the default or the written value
  always_ff @(posedge gated_clk) begin
    q <= clear ? DEFAULT : wdata;
  end

endmodule
