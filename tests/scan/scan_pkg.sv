// Scan shift watch results

package scan_pkg;

  // Findings of the bound memory watchers
  longint memory_edges;
  longint memory_enabled;
  string  memory_first;

endpackage
