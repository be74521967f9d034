// Prefix OR of a bit vector

module trig_prefix_or #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] below
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] level;

  assign level[0] = bits;

  // Double the span at each level
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << l)) begin : g_join
        assign level[l+1][i] = level[l][i] | level[l][i-(1<<l)];
      end else begin : g_pass
        assign level[l+1][i] = level[l][i];
      end
    end
  end

  // Shift by one so that bit i covers bits below i only
  assign below = {level[LEVELS][WIDTH-2:0], 1'b0};

endmodule
