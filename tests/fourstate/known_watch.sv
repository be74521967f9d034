// Unknown-value watch on one output

module known_watch #(
  parameter string NAME  = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic             enable,
  input logic [WIDTH-1:0] value
);

  longint  cycles;
  longint  unknown;
  realtime first;

  // Sample between the active edges once the resets are released
  always @(negedge clk) begin
    if (fourstate_pkg::checking && enable === 1'b1) begin
      cycles++;
      if ($isunknown(value)) begin
        if (unknown == 0) begin
          first = $realtime;
        end
        unknown++;
      end
    end
  end

  // Report on request
  always @(fourstate_pkg::report) begin
    if (cycles == 0) begin
      fourstate_pkg::result(1'b0, {NAME, " known"}, "never sampled");
    end else if (unknown == 0) begin
      fourstate_pkg::result(1'b1, {NAME, " known"}, $sformatf("%0d cycles", cycles));
    end else begin
      fourstate_pkg::result(1'b0, {NAME, " known"},
                            $sformatf("unknown in %0d of %0d cycles, first at %0.2f ns",
                                      unknown, cycles, first));
    end
  end

endmodule
