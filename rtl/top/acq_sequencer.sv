// Acquisition sequencer

module acq_sequencer (
  input  logic             clk_sample,
  input  logic             rst_n,

  // Active configuration
  input  logic [3:0]       seg_log2,
  input  logic [7:0]       posttrigger,

  // Commands and status
  input  logic             cmd_arm,
  input  logic             cmd_abort,
  output logic [2:0]       seq_state,
  output logic [5:0]       seg_done,
  output logic             step_error,
  output logic             gap,

  // Trigger combiner
  output logic             seq_wait,
  output logic [7:0]       seq_segment,
  output logic             seq_restart,
  input  logic             event_valid,
  input  logic [7:0]       event_addr,
  input  logic             trig_valid,
  input  logic [5:0]       trig_position,
  input  logic [31:0]      trig_timestamp,
  input  logic [7:0]       trig_addr,
  input  logic [15:0]      trig_count,
  input  logic             trig_wrapped,

  // Segment table write
  output logic             table_write,
  output logic [4:0]       table_index,
  output logic [31:0]      table_entry,
  output logic [31:0]      table_timestamp,

  // Ring tags of the four slices
  input  logic [3:0]       ring_armed,
  input  logic [3:0][7:0]  ring_addr,
  input  logic [3:0][15:0] ring_count,
  input  logic [3:0]       ring_wrapped,
  input  logic [3:0]       ring_stopped,
  input  logic             summary_valid,

  // Slice control, one register per slice
  output logic [3:0]       ctl_arm,
  output logic [3:0][7:0]  ctl_segment,
  output logic [3:0]       ctl_freeze,
  output logic [3:0][7:0]  ctl_last_offset,
  output logic [3:0]       ctl_halt,

  // Readout engine
  output logic             readout_start,
  output logic             readout_run,
  input  logic             readout_done
);

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_WAIT    = 3'd2;
  localparam logic [2:0] STATE_POST    = 3'd3;
  localparam logic [2:0] STATE_READOUT = 3'd4;

  logic [2:0] state;
  logic [4:0] segment;
  logic       stopped;
  logic       running_seen;
  logic       last_segment;
  logic [7:0] offset_mask;
  logic       arm_first;
  logic       arm_next;
  logic       freeze;
  logic       halt;
  logic       finish;
  logic       finish_seen;
  logic [4:0] arm_segment;
  logic [7:0] last_offset;
  logic       step_mismatch;
  logic [2:0] arm_flight;
  logic [2:0] state_next;

  // Decode commands and ring events
  assign offset_mask  = 8'hFF >> seg_log2;
  assign last_segment = ({1'b0, segment} == ((6'd1 << seg_log2) - 6'd1));
  assign halt         = cmd_abort & ((state == STATE_WAIT) | (state == STATE_POST) | finish_seen);
  assign arm_first    = cmd_arm & (state == STATE_IDLE);
  assign freeze       = event_valid & (state == STATE_WAIT) & ~cmd_abort;
  assign arm_next     = stopped & running_seen & (state == STATE_POST) & ~cmd_abort & ~last_segment;
  assign finish       = stopped & running_seen & (state == STATE_POST) & ~cmd_abort & last_segment;
  assign arm_segment  = arm_first ? 5'd0 : segment + 5'd1;
  assign last_offset  = (event_addr + posttrigger) & offset_mask;

  // Step through the states
  always_comb begin
    state_next = state;
    if (halt) begin
      state_next = STATE_IDLE;
    end else if (arm_first | arm_next) begin
      state_next = STATE_WAIT;
    end else if (freeze) begin
      state_next = STATE_POST;
    end else if (finish) begin
      state_next = STATE_READOUT;
    end else if (readout_done & (state == STATE_READOUT)) begin
      state_next = STATE_IDLE;
    end
  end

  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Open the readout's clock for every READOUT cycle. The readout stays in READOUT until its
  // done pulse, so the drain and the clear of that pulse fall inside the window.
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      readout_run <= 1'b0;
    end else begin
      readout_run <= (state_next == STATE_READOUT);
    end
  end

  // Track the segment and count finished ones
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      segment  <= 5'd0;
      seg_done <= 6'd0;
    end else begin
      if (arm_first | arm_next) begin
        segment <= arm_segment;
      end
      if (arm_first | arm_next | finish) begin
        seg_done <= arm_first ? 6'd0 : seg_done + 6'd1;
      end
    end
  end

  // Pulse the restart and the readout start
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      seq_restart <= 1'b0;
      finish_seen <= 1'b0;
    end else begin
      seq_restart <= arm_first | arm_next;
      finish_seen <= finish;
    end
  end

  // An ABORT judged in the last POST cycle arrives in the first READOUT cycle. It
  // still wins there, so that no record is read out after an ABORT was taken.
  assign readout_start = finish_seen & ~cmd_abort;

  // Drive every slice through its own register. The slices read the segment and
  // the last offset only with their pulses.
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      ctl_arm         <= '0;
      ctl_segment     <= '0;
      ctl_freeze      <= '0;
      ctl_last_offset <= '0;
      ctl_halt        <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        ctl_arm[k]         <= arm_first | arm_next;
        ctl_segment[k]     <= {3'd0, arm_segment};
        ctl_freeze[k]      <= freeze;
        ctl_last_offset[k] <= last_offset;
        ctl_halt[k]        <= halt;
      end
    end
  end

  // Wait for all four rings to stop
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      stopped <= 1'b0;
    end else begin
      stopped <= &ring_stopped;
    end
  end

  // Ignore a stop left over from the previous segment until the rings have run
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      running_seen <= 1'b0;
    end else if (arm_first | arm_next) begin
      running_seen <= 1'b0;
    end else if (!stopped) begin
      running_seen <= 1'b1;
    end
  end

  // Compare the ring tags of slices 1 to 3 with slice 0
  always_comb begin
    step_mismatch = 1'b0;
    for (int k = 1; k < 4; k++) begin
      step_mismatch = step_mismatch
                    | (ring_armed[k] != ring_armed[0])
                    | (ring_addr[k] != ring_addr[0])
                    | (ring_count[k] != ring_count[0])
                    | (ring_wrapped[k] != ring_wrapped[0])
                    | (ring_stopped[k] != ring_stopped[0]);
    end
  end

  // Follow a first arm until the rings' tags show it
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      arm_flight <= '0;
    end else begin
      arm_flight <= {arm_flight[1:0], arm_first};
    end
  end

  // Hold a step error until the next arm. The tags compared in the first four cycles after the
  // arm were sent before the arm reached the rings (ctl_arm, the ring's command and stage-4
  // registers, then the tag), so they still show the old disagreement and are not counted.
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      step_error <= 1'b0;
    end else if (arm_first | (|arm_flight)) begin
      step_error <= 1'b0;
    end else if (step_mismatch) begin
      step_error <= 1'b1;
    end
  end

  // Note an invalid clock that reached the recording rings, until the next arm. The
  // clear spans the same four cycles as the step error's, so that clocks that reached
  // the rings before the arm are not counted.
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 1'b0;
    end else if (arm_first | (|arm_flight)) begin
      gap <= 1'b0;
    end else if (!summary_valid & !ring_stopped[1]) begin
      gap <= 1'b1;
    end
  end

  // Write the trigger into the segment table
  assign table_write     = trig_valid;
  assign table_index     = segment;
  assign table_entry     = {1'b0, trig_wrapped, trig_position, trig_count, trig_addr};
  assign table_timestamp = trig_timestamp;

  // Report to the combiner and the register block
  assign seq_state   = state;
  assign seq_wait    = (state == STATE_WAIT);
  assign seq_segment = {3'd0, segment};

endmodule
