// Pattern source and checker for the scan chains of one level

module scan_shift #(
  parameter int CHAINS   = 4,
  parameter int BITS     = 256,
  parameter int MEMORIES = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int   length [CHAINS];
  logic sent     [CHAINS][$];
  logic received [CHAINS][$];
  int   passed;
  int   failed;

  // Step a xorshift generator, one per chain
  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Count and print one result
  function automatic void result(bit ok, string item, string detail);
    if (ok) begin
      passed++;
      $display("scan: pass  %s (%s)", item, detail);
    end else begin
      failed++;
      $display("scan: FAIL  %s (%s)", item, detail);
    end
  endfunction

  // Find the number of edges after which the pattern came out, or 0
  function automatic int delay_seen(int chain, int cycles);
    for (int delay = 1; delay + BITS <= cycles + 1; delay++) begin
      bit same = 1'b1;
      for (int k = delay; k < delay + BITS; k++) begin
        if (received[chain][k] !== sent[chain][k - delay + 1]) begin
          same = 1'b0;
          break;
        end
      end
      if (same) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    int unsigned state [CHAINS];
    int longest;
    int cycles;

    // Read each chain's length
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) begin
        length[i] = 0;
      end
      longest = (length[i] > longest) ? length[i] : longest;
      state[i] = 32'h9e37_79b9 + 32'(i) * 32'h85eb_ca6b;
    end
    cycles = longest + BITS;
    $display("scan: %0d chains, longest %0d flops, shifting %0d clocks", CHAINS, longest, cycles);

    // Shift random bits in, one a clock, and note what comes out after each edge
    for (int i = 0; i < CHAINS; i++) begin
      sent[i].push_back(1'bx);
      received[i].push_back(scan_out[i]);
    end
    for (int k = 1; k <= cycles; k++) begin
      for (int i = 0; i < CHAINS; i++) begin
        state[i] = next_random(state[i]);
        sent[i].push_back(state[i][16]);
        scan_in[i] = state[i][16];
      end
      @(posedge clk);
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        received[i].push_back(scan_out[i]);
      end
      if (k % 500 == 0) begin
        $display("scan: %0d of %0d clocks", k, cycles);
      end
    end

    // Check that each chain stays unknown for exactly its length, then gives the bits in order
    for (int i = 0; i < CHAINS; i++) begin
      int early;
      int wrong;
      int delay;
      if (length[i] == 0) begin
        result(1'b0, $sformatf("chain %0d", i), "no length given");
        continue;
      end
      early = 0;
      for (int k = 0; k < length[i]; k++) begin
        if (!$isunknown(received[i][k])) begin
          early++;
        end
      end
      wrong = 0;
      for (int k = length[i]; k < length[i] + BITS; k++) begin
        if (received[i][k] !== sent[i][k - length[i] + 1]) begin
          wrong++;
        end
      end
      if (early == 0 && wrong == 0) begin
        result(1'b1, $sformatf("chain %0d", i),
               $sformatf("%0d bits out after exactly %0d edges", BITS, length[i]));
      end else begin
        delay = delay_seen(i, cycles);
        result(1'b0, $sformatf("chain %0d", i),
               $sformatf("%0d flops expected, %0d known bits before, %0d of %0d bits wrong, %s",
                         length[i], early, wrong, BITS,
                         delay == 0 ? "pattern never came out"
                                    : $sformatf("pattern came out after %0d edges", delay)));
      end
    end

    // Check that no memory was enabled on a shift edge, so that the last shift edge launches
    // no read whose data the first capture edge would take one clock later
    result(scan_pkg::memory_edges >= longint'(MEMORIES) * cycles && scan_pkg::memory_enabled == 0,
           "memory enables held low in shift",
           scan_pkg::memory_enabled == 0
             ? $sformatf("%0d memories, %0d memory clock edges", MEMORIES, scan_pkg::memory_edges)
             : $sformatf("enabled or unknown at %0d of %0d memory clock edges, first %s",
                         scan_pkg::memory_enabled, scan_pkg::memory_edges, scan_pkg::memory_first));
    $display("scan: done, %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
