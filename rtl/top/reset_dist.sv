// Slice reset distribution

module reset_dist (
  input  logic       clk_sample,
  input  logic       rst_n,
  input  logic       raw_rst_n,
  input  logic       test_mode,
  output logic [3:0] slice_rst_n
);

  logic [3:0] stage1;
  logic [3:0] stage2;

  // Delay the release by two clocks, one chain per slice
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 4'd0;
      stage2 <= 4'd0;
    end else begin
      stage1 <= 4'hF;
      stage2 <= stage1;
    end
  end

  // Scan tests take the reset straight from the port
  assign slice_rst_n = test_mode ? {4{raw_rst_n}} : stage2;

endmodule
