// Unknown-value watch on a clock gate

module gate_watch (
  input logic CLK,
  input logic GATE,
  input logic SCE
);

  // Check the enable that the latch holds through the high phase
  always @(posedge CLK) begin
    if (fourstate_pkg::checking) begin
      fourstate_pkg::gate_edges++;
      if ($isunknown(GATE | SCE)) begin
        if (fourstate_pkg::gate_unknown == 0) begin
          fourstate_pkg::gate_first = $sformatf("%m at %0.2f ns", $realtime);
        end
        fourstate_pkg::gate_unknown++;
      end
    end
  end

endmodule
