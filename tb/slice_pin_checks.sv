// Slice pin checks

module slice_pin_checks
  import acq_tb_pkg::*;
(
  input logic        clk_sample,
  input logic        rst_n,
  input logic        smp_valid,
  input logic        ctl_arm,
  input logic        ctl_freeze,
  input logic        ctl_halt,
  input logic        tu_valid,
  input logic        ring_armed,
  input logic [7:0]  ring_addr,
  input logic [15:0] ring_count,
  input logic        ring_wrapped,
  input logic        ring_stopped,
  input logic        rdo_read
);

  localparam int ARM_LIMIT = 8;
  localparam int TAG_DELAY = 3;

  // Cycles since ctl_arm, or -1 once a freeze, a halt or a reset has ended the recording
  int since_arm = -1;
  logic [TAG_DELAY-1:0] valid_line = '0;
  logic [TAG_DELAY-1:0] recording_line = '0;
  logic read_before = 1'b0;
  logic stopped_before = 1'b1;
  int   arm_age = -1;
  bit   reset_seen = 1'b0;

  // Check that the reset clears every tag at once, not at the next edge. A pulse may end before
  // the next edge, so the lines restart here too.
  always @(negedge rst_n) begin
    #1ps;
    if (!rst_n) begin
      reset_seen = 1'b1;
      since_arm = -1;
      valid_line = '0;
      recording_line = '0;
      read_before = 1'b0;
      stopped_before = 1'b1;
      arm_age = -1;
      resets_checked++;
      if (tu_valid || ring_armed || ring_addr != '0 || ring_count != '0 || ring_wrapped || !ring_stopped) begin
        fail($sformatf("%m: tag not cleared at the reset (tu_valid %0b, ring_armed %0b, ring_addr %0d, ring_count %0d, ring_wrapped %0b, ring_stopped %0b)",
                       tu_valid, ring_armed, ring_addr, ring_count, ring_wrapped, ring_stopped));
      end
    end
  end

  always @(posedge clk_sample) begin
    if (!rst_n) begin
      reset_seen = 1'b1;
      since_arm = -1;
      valid_line = '0;
      recording_line = '0;
      read_before = 1'b0;
      stopped_before = 1'b1;
      arm_age = -1;
    end else if (reset_seen) begin

      // Check the tag of the clock that was at the south pins three cycles ago
      if (tu_valid != valid_line[TAG_DELAY-1]) begin
        fail($sformatf("%m: tu_valid %0b for a clock with smp_valid %0b", tu_valid, valid_line[TAG_DELAY-1]));
      end
      if (recording_line[TAG_DELAY-1]) begin
        arm_clocks_checked++;
        if (!ring_armed) fail($sformatf("%m: valid clock %0d or more cycles after ctl_arm not recorded", ARM_LIMIT));
      end

      // Count the cycles since the arm
      if (ctl_arm) since_arm = 0;
      else if (ctl_freeze || ctl_halt) since_arm = -1;
      else if (since_arm >= 0) since_arm++;
      if (ctl_arm) arms_checked++;
      if (ctl_arm) arm_age = 0;
      else if (arm_age >= 0) arm_age++;

      // Check that only an arm lowers ring_stopped
      if (stopped_before && !ring_stopped && !(arm_age >= 0 && arm_age <= ARM_LIMIT)) begin
        fail($sformatf("%m: ring_stopped fell with no ctl_arm in the last %0d cycles", ARM_LIMIT));
      end
      stopped_before = ring_stopped;
      valid_line = {valid_line[TAG_DELAY-2:0], smp_valid};
      recording_line = {recording_line[TAG_DELAY-2:0], smp_valid && since_arm >= ARM_LIMIT};

      // Check the read spacing and that reads meet only a stopped ring
      if (rdo_read) begin
        ring_reads_checked++;
        if (read_before) fail($sformatf("%m: rdo_read high in two consecutive cycles"));
        if (!ring_stopped) fail($sformatf("%m: rdo_read while the ring is not stopped"));
      end
      read_before = rdo_read;
    end
  end

endmodule

bind acq_slice slice_pin_checks u_pin_checks (.*);
