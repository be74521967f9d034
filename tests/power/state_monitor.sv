// Sequencer state and clock gate counts

module sequencer_state_count #(
  parameter logic [2:0] IDLE    = 3'd0,
  parameter logic [2:0] WAIT    = 3'd2,
  parameter logic [2:0] POST    = 3'd3,
  parameter logic [2:0] READOUT = 3'd4
) (
  input logic       clk_sample,
  input logic       rst_n,
  input logic [2:0] state
);

  longint clocks [8];
  longint reset_clocks = 0;

  initial foreach (clocks[value]) clocks[value] = 0;

  // Count each clock by the state it leaves, and print the time of the first clock of each
  // stretch of one state, so that a power window can be set on a stretch
  int last_label = -2;
  always @(posedge clk_sample) begin
    int label;
    label = rst_n ? int'(state) : -1;
    if (!rst_n) reset_clocks++;
    else clocks[state]++;
    if (label != last_label) $display("- power: stretch %s from_ns %0.3f", name_of(label), $realtime / 1ns);
    last_label = label;
  end

  function automatic string name_of(int label);
    if (label < 0) return "reset";
    return (label == IDLE) ? "IDLE" : (label == WAIT) ? "WAIT" : (label == POST) ? "POST"
         : (label == READOUT) ? "READOUT" : $sformatf("state_%0d", label);
  endfunction

  // Lines start with "- " so that the bench's pass check reads past them
  final begin
    $display("- power: clocks reset %0d", reset_clocks);
    $display("- power: end_ns %0.3f", $realtime / 1ns);
    for (int value = 0; value < 8; value++) begin
      if (clocks[value] > 0 || value inside {IDLE, WAIT, POST, READOUT}) begin
        $display("- power: clocks %s %0d", name_of(value), clocks[value]);
      end
    end
  end

endmodule

module clock_gate_count (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint  edges = 0;
  longint  open_edges = 0;
  realtime last_edge = 0;
  realtime period = 0;

  // Count the edges on which the gate passes the clock
  always @(posedge clk) begin
    edges++;
    if (enable || test_enable) open_edges++;
    if (edges > 1) period = $realtime - last_edge;
    last_edge = $realtime;
  end

  final $display("- power: gate %m period_ns %0.3f edges %0d open %0d", period / 1ns, edges, open_edges);

endmodule

bind acq_sequencer sequencer_state_count #(
  .IDLE    (STATE_IDLE),
  .WAIT    (STATE_WAIT),
  .POST    (STATE_POST),
  .READOUT (STATE_READOUT)
) u_state_count (
  .clk_sample (clk_sample),
  .rst_n      (rst_n),
  .state      (state)
);

bind clock_gate clock_gate_count u_gate_count (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
