// Readout stream monitor

module readout_monitor
  import acq_tb_pkg::*;
(
  input  logic         clk_sample,
  input  logic         rst_sample_n,
  input  logic [127:0] rd_data,
  input  logic         rd_valid,
  input  logic         rd_last,
  output logic         rd_ready
);

  logic         held;
  logic [127:0] held_data;
  logic         held_last;
  logic         toggle;

  initial begin
    rd_ready = 1'b0;
    held = 1'b0;
    toggle = 1'b0;
  end

  always @(posedge clk_sample) begin

    // Check that a beat waits unchanged until taken
    if (!rst_sample_n) begin
      held <= 1'b0;
      if (rd_valid) fail("rd_valid high while rst_sample_n is low");
    end else begin
      if (held && !rd_valid) fail("rd_valid fell before the beat was taken");
      if (held && rd_valid && (rd_data != held_data || rd_last != held_last)) fail("beat changed before it was taken");
      held <= rd_valid && !rd_ready;
      held_data <= rd_data;
      held_last <= rd_last;

      // Take the beat
      if (rd_valid && rd_ready) begin
        beat_t beat;
        beat.data = rd_data;
        beat.last = rd_last;
        beat.cycle = cycle - 1;
        beats.push_back(beat);
      end
    end

    // Drive rd_ready for the next cycle
    toggle <= !toggle;
    case (ready_mode)
      READY_TOGGLE: rd_ready <= toggle;
      READY_RANDOM: rd_ready <= int'($urandom_range(99)) < ready_percent;
      READY_LOW: rd_ready <= 1'b0;
      default: rd_ready <= 1'b1;
    endcase
  end

endmodule
