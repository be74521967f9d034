// Ring write control and tag

module slice_ring (
  input  logic        clk_sample,
  input  logic        rst_n,
  input  logic [2:0]  seg_log2,
  input  logic [7:0]  segment_mask,
  input  logic [15:0] word_mask,
  input  logic        ctl_arm,
  input  logic [7:0]  ctl_segment,
  input  logic        ctl_freeze,
  input  logic [7:0]  ctl_last_offset,
  input  logic        ctl_halt,
  input  logic        stage_valid,
  input  logic        word_ready,
  output logic        ring_armed,
  output logic [7:0]  ring_addr,
  output logic [15:0] ring_count,
  output logic        ring_wrapped,
  output logic        ring_stopped,
  output logic        word_done,
  output logic        halt,
  output logic        record_enable
);

  logic        arm_request;
  logic        arm_start;
  logic [7:0]  segment;
  logic        freeze_request;
  logic [7:0]  last_offset;
  logic        halt_request;
  logic        armed;
  logic        freezing;
  logic [7:0]  addr;
  logic [15:0] count;
  logic        wrapped;
  logic [7:0]  base;
  logic        current_armed;
  logic [7:0]  current_addr;
  logic [15:0] current_count;
  logic        current_wrapped;
  logic        stopping;
  logic        last_word;
  logic        store;
  logic        word_end;
  logic        complete;
  logic        stop;
  logic        armed_next;

  // Register the command pins
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      arm_request    <= 1'b0;
      segment        <= '0;
      freeze_request <= 1'b0;
      last_offset    <= '0;
      halt_request   <= 1'b0;
    end else begin
      arm_request    <= ctl_arm;
      freeze_request <= ctl_freeze;
      halt_request   <= ctl_halt;
      if (ctl_arm) begin
        segment <= ctl_segment;
      end
      if (ctl_freeze) begin
        last_offset <= ctl_last_offset;
      end
    end
  end

  // Delay arm and halt to stage 4, so that they act on the clock that was at the pins with them
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      arm_start <= 1'b0;
      halt      <= 1'b0;
    end else begin
      arm_start <= arm_request;
      halt      <= halt_request;
    end
  end

  // Restart at the segment base on an arm
  assign base            = 8'({segment, 8'h00} >> seg_log2);
  assign current_armed   = arm_start | armed;
  assign current_addr    = arm_start ? base : addr;
  assign current_count   = arm_start ? '0 : count;
  assign current_wrapped = ~arm_start & wrapped;

  // Act on a freeze in its first registered cycle, because stage 4 then holds the sixth clock
  // after the trigger clock and the last offset can be six words on
  assign stopping  = freeze_request | (freezing & ~arm_start);
  assign last_word = ((current_addr ^ last_offset) & segment_mask) == '0;

  // Assign the stage-4 clock to a word
  assign store      = stage_valid & current_armed & ~halt;
  assign word_end   = current_count == word_mask;
  assign complete   = store & word_end;
  assign stop       = complete & stopping & last_word;
  assign armed_next = current_armed & ~stop & ~halt;

  // Advance the ring state
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      armed    <= 1'b0;
      freezing <= 1'b0;
      addr     <= '0;
      count    <= '0;
      wrapped  <= 1'b0;
    end else begin
      armed    <= armed_next;
      freezing <= armed_next & stopping;
      if (complete) begin
        addr    <= (current_addr & ~segment_mask) | ((current_addr + 8'd1) & segment_mask);
        wrapped <= current_wrapped | ((current_addr & segment_mask) == segment_mask);
      end else begin
        addr    <= current_addr;
        wrapped <= current_wrapped;
      end
      if (complete) begin
        count <= '0;
      end else if (store) begin
        count <= current_count + 16'd1;
      end else begin
        count <= current_count;
      end
    end
  end

  // Register the tag, zero on invalid clocks
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      ring_armed   <= 1'b0;
      ring_addr    <= '0;
      ring_count   <= '0;
      ring_wrapped <= 1'b0;
      word_done    <= 1'b0;
    end else if (!stage_valid) begin
      ring_armed   <= 1'b0;
      ring_addr    <= '0;
      ring_count   <= '0;
      ring_wrapped <= 1'b0;
      word_done    <= 1'b0;
    end else begin
      ring_armed   <= store;
      ring_addr    <= current_addr;
      ring_count   <= current_count;
      ring_wrapped <= current_wrapped;
      word_done    <= complete;
    end
  end

  // Report stopped once the last word in flight is written
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      ring_stopped <= 1'b1;
    end else begin
      ring_stopped <= ~(armed_next | complete | ((word_done | word_ready) & ~halt));
    end
  end

  // Open the recording clock from the registered arm until the ring has stopped. The arm
  // request opens it in time for the edge that loads the arm's first stage-4 word, and
  // ring_stopped rises only once the last word is written.
  assign record_enable = arm_request | arm_start | ~ring_stopped;

`ifndef SYNTHESIS
  // Check that a stopped ring stays stopped until an arm reaches stage 4
  /* verilator lint_off SYNCASYNCNET */
  property stopped_kept;
    @(posedge clk_sample) disable iff (!rst_n)
      (ring_stopped & ~arm_start) |=> ring_stopped;
  endproperty

  assert property (stopped_kept)
    else $error("ring_stopped fell with no arm");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
