// Status snapshot age and ARM arrival checks

module snapshot_age_check
  import acq_tb_pkg::*;
(
  input logic clk_reg,
  input logic rst_reg_n,
  input logic test_mode,
  input logic clk_sample,
  input logic rst_sample_n,
  input logic sample_up,
  input logic status_req,
  input logic status_ack,
  input logic status_ack_reg
);

  // From one capture to the copy of the next, the handshake crosses three times into clk_reg and
  // twice into clk_sample, and each crossing is seen within three edges of the receiving clock.
  localparam int REG_EDGES = 9;
  localparam int SAMPLE_EDGES = 6;

  realtime sample_edge_time;
  realtime sample_period;
  realtime reg_edge_time;
  realtime reg_period;
  realtime captured_time;
  realtime copy_time;
  logic    ack_before = 1'b0;
  bit      captured = 1'b0;
  bit      known = 1'b0;
  realtime age;
  realtime limit;

  // Time the snapshot that the sample domain takes as its acknowledge rises. The snapshot
  // has no reset, so its time stands across a sample domain reset.
  always @(posedge clk_sample) begin
    if (rst_sample_n && status_ack && !ack_before) begin
      captured_time = sample_edge_time;
      captured = 1'b1;
    end
    ack_before = rst_sample_n && status_ack;
    sample_period = $realtime - sample_edge_time;
    sample_edge_time = $realtime;
  end

  // Age the copy that a read would return at this edge, then follow its update. Capture mode
  // passes resets straight from the ports, so the age is measured in functional mode only.
  always @(posedge clk_reg) begin
    reg_period = $realtime - reg_edge_time;
    reg_edge_time = $realtime;
    if (!rst_reg_n || !sample_up || test_mode) begin
      known = 1'b0;
    end else begin
      if (known) begin
        age = $realtime - copy_time;
        limit = REG_EDGES * reg_period + SAMPLE_EDGES * sample_period;
        snapshots_checked++;
        if (age / reg_period > snapshot_age_max) snapshot_age_max = age / reg_period;
        if (age > limit) begin
          fail($sformatf("%m: status snapshot %0.1f ns old, limit %0.1f ns", age / 1ns, limit / 1ns));
        end
      end
      if (status_req && status_ack_reg) begin
        copy_time = captured_time;
        known = captured;
      end
    end
  end

endmodule

bind acq_config snapshot_age_check u_snapshot_age (.*);

// ARM arrival at the sequencer

module arm_arrival_check
  import acq_tb_pkg::*;
(
  input logic       clk_sample,
  input logic       rst_n,
  input logic       cmd_arm,
  input logic [2:0] seq_state
);

  initial arm_arrival_watched = 1'b1;

  // Note cycle a of each ARM taken, which the edge that ends cycle a samples
  always @(posedge clk_sample) begin
    if (rst_n && cmd_arm && seq_state == 3'd0) begin
      arm_arrival_cycle = cycle - 1;
      arm_arrivals++;
    end
  end

endmodule

bind acq_sequencer arm_arrival_check u_arm_arrival (.*);
