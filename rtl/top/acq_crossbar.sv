// Converter capture and crossbar

module acq_crossbar import acq_pkg::*; (
  input  logic clk_sample,
  input  logic rst_n,
  input  logic [1:0] chan_mode,
  input  logic [127:0] adc0_data,
  input  logic [127:0] adc1_data,
  input  logic [127:0] adc2_data,
  input  logic [127:0] adc3_data,
  input  logic adc0_valid,
  input  logic adc1_valid,
  input  logic adc2_valid,
  input  logic adc3_valid,
  output logic [3:0][127:0] smp_data,
  output logic smp_valid
);

  logic [3:0][15:0][7:0] capture_data;
  logic [3:0] capture_valid;
  logic [3:0][15:0][7:0] routed;
  logic [3:0][1:0] mode_held;

  // Stage 1: capture the converter buses
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      capture_data  <= '0;
      capture_valid <= '0;
    end else begin
      capture_data  <= {adc3_data, adc2_data, adc1_data, adc0_data};
      capture_valid <= {adc3_valid, adc2_valid, adc1_valid, adc0_valid};
    end
  end

  // Hold a copy of the mode beside each slice's inputs. The mode changes only while the
  // acquisition is idle, and the copies keep the lane selects of the south band off the
  // long wire from the configuration block in the north band.
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      mode_held <= {4{MODE_ONE}};
    end else begin
      mode_held <= {4{chan_mode}};
    end
  end

  // Route converter lanes to slice bytes in time order
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 16; j++) begin
        if (mode_held[k] == MODE_ONE) begin
          routed[k][j] = capture_data[j%4][4*k+j/4];
        end else if (mode_held[k] == MODE_TWO) begin
          routed[k][j] = capture_data[2*(k/2)+j%2][8*(k%2)+j/2];
        end else begin
          routed[k][j] = capture_data[k][j];
        end
      end
    end
  end

  // Stage 2: slice inputs and the common valid
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      smp_data  <= '0;
      smp_valid <= 1'b0;
    end else begin
      smp_data  <= routed;
      smp_valid <= &capture_valid;
    end
  end

endmodule
