// Inner watches of the clock gating testbench

module abort_arrival_watch
  import acq_tb_pkg::*;
  import gating_tests_pkg::*;
(
  input logic       clk_sample,
  input logic       rst_n,
  input logic [2:0] seq_state,
  input logic       event_valid,
  input logic [3:0] ctl_halt
);

  logic [2:0] state_before = '0;
  logic       event_before = 1'b0;

  initial inner_watched = 1'b1;

  // Note cycle a of each ABORT taken, from the halt that it sends in cycle a + 1
  always @(posedge clk_sample) begin
    if (rst_n && ctl_halt[0]) begin
      abort_arrival_cycle = cycle - 2;
      abort_arrival_state = int'(state_before);
      abort_arrival_event = event_before;
      abort_arrivals++;
    end
    state_before = seq_state;
    event_before = event_valid;
  end

endmodule

bind acq_sequencer abort_arrival_watch u_abort_arrival (.*);

module ring_stop_watch
  import acq_tb_pkg::*;
  import gating_tests_pkg::*;
(
  input logic clk_sample,
  input logic rst_n,
  input logic ctl_arm,
  input logic ctl_halt,
  input logic ring_stopped
);

  // The halt passes two registers to stage 4, and the stop is reported one cycle later
  localparam int HALT_LIMIT = 4;

  // Cycles since ctl_halt, or -1 once ctl_arm or a reset has come
  int since_halt = -1;

  // Check that a halted ring reports stopped until the next arm
  always @(posedge clk_sample) begin
    if (!rst_n) begin
      since_halt = -1;
    end else begin
      if (ctl_arm) since_halt = -1;
      else if (ctl_halt) since_halt = 0;
      else if (since_halt >= 0) since_halt++;
      if (since_halt >= HALT_LIMIT) begin
        stopped_cycles_checked++;
        if (!ring_stopped) fail($sformatf("%m: ring_stopped low %0d cycles after ctl_halt, with no ctl_arm since", since_halt));
      end
    end
  end

endmodule

bind acq_slice ring_stop_watch u_ring_stop_watch (.*);

module record_gate_watch
  import acq_tb_pkg::*;
  import gating_tests_pkg::*;
(
  input logic clk_sample,
  input logic rst_n,
  input logic scan_en,
  input logic ctl_arm,
  input logic ring_stopped,
  input logic record_clk
);

  // ctl_arm at the last two falling edges, which the ring holds in arm_request and arm_start
  logic [1:0] arm_pending = '0;

  // Whether the next rising edge must leave record_clk low, and whether the gate has opened since
  // it last closed
  bit due_closed = 1'b0;
  bit opened = 1'b0;
  int edges = 0;

  // Count the recording clock's rising edges
  always @(posedge record_clk) edges++;

  // Judge each cycle from the falling edge, half a cycle clear of both rising edges. The gate
  // latches its enable while clk_sample is low, so ring_stopped as seen here and the arms of the
  // two falling edges before decide the next rising edge.
  always @(negedge clk_sample) begin
    if (due_closed) begin
      record_gate_cycles_checked++;
      if (edges != 0) fail($sformatf("%m: record_clk rose with ring_stopped high and no ctl_arm in the two cycles before"));
    end else if (edges != 0 && rst_n) begin
      opened = 1'b1;
    end
    edges = 0;

    // Decide the next cycle
    due_closed = rst_n && !scan_en && ring_stopped && arm_pending == '0;
    if (due_closed && opened) begin
      record_gate_closes[$sformatf("%m")]++;
      opened = 1'b0;
    end
    arm_pending = {arm_pending[0], ctl_arm};
  end

endmodule

bind acq_slice record_gate_watch u_record_gate_watch (.*);
