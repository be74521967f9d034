// Unknown-value watch on a ring or table memory

module memory_watch (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [7:0]  A_ADDR
);

  // Check the enables at every edge, and the address and direction of an access.
  // The kit's model takes an unknown enable for no access, so the check is made here.
  always @(posedge A_CLK) begin
    if (fourstate_pkg::checking) begin
      fourstate_pkg::memory_edges++;
      if ($isunknown(A_MEN) || (A_MEN !== 1'b0 && $isunknown({A_WEN, A_REN, A_ADDR}))) begin
        if (fourstate_pkg::memory_unknown == 0) begin
          fourstate_pkg::memory_first = $sformatf("%m at %0.2f ns", $realtime);
        end
        fourstate_pkg::memory_unknown++;
      end
    end
  end

endmodule
