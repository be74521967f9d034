// Converter bus driver

module adc_driver
  import acq_model_pkg::*;
  import acq_tb_pkg::*;
(
  input  logic         clk_sample,
  input  logic         rst_sample_n,
  output logic [127:0] adc0_data,
  output logic         adc0_valid,
  output logic [127:0] adc1_data,
  output logic         adc1_valid,
  output logic [127:0] adc2_data,
  output logic         adc2_valid,
  output logic [127:0] adc3_data,
  output logic         adc3_valid
);

  initial begin
    adc0_data = '0;
    adc1_data = '0;
    adc2_data = '0;
    adc3_data = '0;
    adc0_valid = 1'b0;
    adc1_valid = 1'b0;
    adc2_valid = 1'b0;
    adc3_valid = 1'b0;
  end

  // Drive one word per clock, with a gap cycle now and then
  always @(posedge clk_sample) begin
    frame_t frame;
    if ((gap_percent > 0 && int'($urandom_range(99)) < gap_percent) ||
        (gap_period > 0 && cycle % gap_period == 0)) begin
      for (int c = 0; c < 4; c++) frame.data[c] = random_word();
      if (gap_converter >= 0) frame.valid = ~(4'b1 << gap_converter);
      else frame.valid = 4'($urandom_range(14));
      frame.tag = 0;
    end else if (frames.size() > 0) begin
      frame = frames.pop_front();
    end else begin
      frame.data = background_words();
      frame.valid = 4'hf;
      frame.tag = 0;
    end

    adc0_data <= frame.data[0];
    adc1_data <= frame.data[1];
    adc2_data <= frame.data[2];
    adc3_data <= frame.data[3];
    adc0_valid <= frame.valid[0];
    adc1_valid <= frame.valid[1];
    adc2_valid <= frame.valid[2];
    adc3_valid <= frame.valid[3];

    // Record what is at the pins in this cycle
    if (frame.tag != 0) tag_cycle[frame.tag] = cycle;
    if (frame.valid != 4'hf) begin
      invalid_driven = 1'b1;
      last_invalid_cycle = longint'(cycle);
    end
    if (frame.valid == 4'hf) begin
      triggers.step(history.count(), frame.data);
      history.add(frame.data, cycle);
    end
  end

endmodule
