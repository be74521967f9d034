// Sample clock timestamp

module acq_timestamp (
  input  logic        clk_sample,
  input  logic        rst_n,
  output logic [31:0] timestamp
);

  // Count every sample clock, wrapping
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= 32'd0;
    end else begin
      timestamp <= timestamp + 32'd1;
    end
  end

endmodule
