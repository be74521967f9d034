// Memory enable watch in shift

module memory_quiet (
  input logic A_CLK,
  input logic A_MEN
);

  // Count the shift edges on which the memory is enabled or its enable is unknown
  always @(posedge A_CLK) begin
    scan_pkg::memory_edges++;
    if (A_MEN !== 1'b0) begin
      if (scan_pkg::memory_enabled == 0) begin
        scan_pkg::memory_first = $sformatf("%m at %0.2f ns", $realtime);
      end
      scan_pkg::memory_enabled++;
    end
  end

endmodule
