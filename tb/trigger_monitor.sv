// Trigger output monitor

module trigger_monitor
  import acq_tb_pkg::*;
(
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic        test_mode,
  input  logic        trig_valid,
  input  logic [5:0]  trig_position,
  input  logic [31:0] trig_timestamp
);

  logic [5:0]  last_position;
  logic [31:0] last_timestamp;
  int          capture_cycles;

  initial begin
    last_position = '0;
    last_timestamp = '0;
    capture_cycles = 0;
  end

  // Forget the held values at any reset, also one that ends between two edges
  always @(negedge rst_sample_n) begin
    last_position <= '0;
    last_timestamp <= '0;
  end

  always @(posedge clk_sample) begin
    capture_cycles <= test_mode ? 2 : (capture_cycles > 0) ? capture_cycles - 1 : 0;
    if (!rst_sample_n) begin
      last_position <= '0;
      last_timestamp <= '0;
      if (trig_valid) fail("trig_valid high while rst_sample_n is low");
    end else if (trig_valid) begin
      trigger_event_t event_seen;
      event_seen.cycle = cycle - 1;
      event_seen.position = int'(trig_position);
      event_seen.timestamp = trig_timestamp;
      trigger_events.push_back(event_seen);
      last_position <= trig_position;
      last_timestamp <= trig_timestamp;
      note($sformatf("trigger at position %0d, timestamp %0d", trig_position, trig_timestamp));
    end else if (test_mode || capture_cycles > 0) begin

      // Follow the outputs in capture mode and two cycles after it, because the open clock gates
      // of a netlist let them move until the gates close again
      last_position <= trig_position;
      last_timestamp <= trig_timestamp;
    end else begin
      if (trig_position != last_position || trig_timestamp != last_timestamp) begin
        fail("trig_position or trig_timestamp changed while trig_valid is low");
      end
    end
  end

endmodule
