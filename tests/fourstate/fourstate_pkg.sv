// Four-state check results

package fourstate_pkg;

  bit   checking;
  int   passed;
  int   failed;
  event report;

  // Findings of the bound watchers
  longint memory_edges;
  longint memory_unknown;
  string  memory_first;
  longint gate_edges;
  longint gate_unknown;
  string  gate_first;

  // Count and print one result
  function automatic void result(bit ok, string item, string detail);
    if (ok) begin
      passed++;
      $display("fourstate: pass  %s (%s)", item, detail);
    end else begin
      failed++;
      $display("fourstate: FAIL  %s (%s)", item, detail);
    end
  endfunction

  // Report the bound watchers
  function automatic void report_cells();
    result(memory_edges > 0 && memory_unknown == 0, "memory enables and addresses known",
           memory_unknown == 0 ? $sformatf("%0d clock edges", memory_edges)
                               : $sformatf("unknown at %0d of %0d edges, first %s",
                                           memory_unknown, memory_edges, memory_first));
    result(gate_edges > 0 && gate_unknown == 0, "clock gate enables known",
           gate_unknown == 0 ? $sformatf("%0d clock edges", gate_edges)
                             : $sformatf("unknown at %0d of %0d edges, first %s",
                                         gate_unknown, gate_edges, gate_first));
  endfunction

  // Print the totals of one testbench
  function automatic void summary(string bench);
    $display("fourstate: %s done, %0d passed, %0d failed", bench, passed, failed);
  endfunction

endpackage
