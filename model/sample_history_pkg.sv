// Record of the valid sample clocks

package sample_history_pkg;

  class sample_history;

    // Converter words and pin cycle of every valid clock, in order
    logic [3:0][127:0] words [$];
    longint unsigned cycles [$];
    int index_of_cycle [longint unsigned];

    function void add(logic [3:0][127:0] adc, longint unsigned cycle);
      index_of_cycle[cycle] = words.size();
      words.push_back(adc);
      cycles.push_back(cycle);
    endfunction

    function int count();
      return words.size();
    endfunction

    // Index of the first valid clock at or after a cycle
    function int first_at_or_after(longint unsigned cycle);
      int low;
      int high;
      int middle;
      low = 0;
      high = cycles.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (cycles[middle] < cycle) low = middle + 1;
        else high = middle;
      end
      return low;
    endfunction

    function bit is_valid_cycle(longint unsigned cycle);
      return index_of_cycle.exists(cycle);
    endfunction

  endclass

endpackage
