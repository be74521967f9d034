// Slice decimator

module slice_decimator
  import acq_pkg::*;
(
  input  logic         record_clk,
  input  logic         rst_n,
  input  logic [4:0]   ratio,
  input  logic [1:0]   format,
  input  logic [11:0]  group_mask,
  input  logic [127:0] samples,
  input  logic         record_enable,
  input  logic         store,
  input  logic [11:0]  count,
  output logic [127:0] decimated
);

  logic         reduce_enable;
  logic [7:0]   sample [16];
  logic [7:0]   group_sample [16];
  logic [127:0] first_samples;
  logic [127:0] pair_outputs;
  logic [127:0] quad_outputs;
  logic [127:0] early;
  logic [127:0] early_next;
  logic [9:0]   quad_sum [4];
  logic [7:0]   quad_max [4];
  logic [7:0]   quad_min [4];
  logic [15:0]  octet_sum [2];
  logic [7:0]   octet_max [2];
  logic [7:0]   octet_min [2];
  logic [15:0]  word_sum;
  logic [7:0]   word_max;
  logic [7:0]   word_min;
  logic [127:0] late;
  logic [127:0] late_next;
  logic         group_first;
  logic [23:0]  sum_total;
  logic [7:0]   max_total;
  logic [7:0]   min_total;
  logic [127:0] decimated_next;

  // Decode the reductions that the format uses
  assign reduce_enable = record_enable & (format != FORMAT_SAMPLE);

  // Split the word into samples. Both copies are held at zero where no stored word can use
  // them, to keep the selection and reduction logic still.
  for (genvar p = 0; p < 16; p++) begin : g_sample
    assign sample[p]       = samples[8*p +: 8] & {8{record_enable}};
    assign group_sample[p] = samples[8*p +: 8] & {8{reduce_enable}};
  end

  // Pick the first sample of every group in the word
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      case (ratio)
        5'd0:    first_samples[8*i +: 8] = sample[i];
        5'd1:    first_samples[8*i +: 8] = sample[(2*i) % 16];
        5'd2:    first_samples[8*i +: 8] = sample[(4*i) % 16];
        5'd3:    first_samples[8*i +: 8] = sample[(8*i) % 16];
        default: first_samples[8*i +: 8] = sample[0];
      endcase
    end
  end

  // Reduce pairs and quads
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [7:0] high;
      logic [7:0] low;
      high = (group_sample[2*i] >= group_sample[2*i+1]) ? group_sample[2*i] : group_sample[2*i+1];
      low  = (group_sample[2*i] >= group_sample[2*i+1]) ? group_sample[2*i+1] : group_sample[2*i];
      if (format == FORMAT_PEAK) begin
        pair_outputs[16*i +: 16] = {high, low};
      end else begin
        pair_outputs[16*i +: 16] = {7'd0, {1'b0, group_sample[2*i]} + {1'b0, group_sample[2*i+1]}} << 7;
      end
    end
    quad_outputs = '0;
    for (int i = 0; i < 4; i++) begin
      logic [7:0] high_a;
      logic [7:0] high_b;
      logic [7:0] low_a;
      logic [7:0] low_b;
      logic [9:0] sum;
      high_a = (group_sample[4*i] >= group_sample[4*i+1]) ? group_sample[4*i] : group_sample[4*i+1];
      low_a  = (group_sample[4*i] >= group_sample[4*i+1]) ? group_sample[4*i+1] : group_sample[4*i];
      high_b = (group_sample[4*i+2] >= group_sample[4*i+3]) ? group_sample[4*i+2] : group_sample[4*i+3];
      low_b  = (group_sample[4*i+2] >= group_sample[4*i+3]) ? group_sample[4*i+3] : group_sample[4*i+2];
      sum    = 10'(group_sample[4*i]) + 10'(group_sample[4*i+1]) + 10'(group_sample[4*i+2]) + 10'(group_sample[4*i+3]);
      if (format == FORMAT_PEAK) begin
        quad_outputs[16*i +: 16] = {(high_a >= high_b) ? high_a : high_b, (low_a <= low_b) ? low_a : low_b};
      end else begin
        quad_outputs[16*i +: 16] = {sum, 6'd0};
      end
    end
  end

  // Keep final outputs up to groups of four, and quads for larger groups
  always_comb begin
    if (format == FORMAT_SAMPLE) begin
      early_next = first_samples;
    end else if (ratio == 5'd1) begin
      early_next = pair_outputs;
    end else begin
      early_next = quad_outputs;
    end
  end

  // Register stage 4
  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      early <= '0;
    end else begin
      early <= early_next;
    end
  end

  // Reduce quads to octets and the whole word
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      quad_sum[i] = early[16*i+6 +: 10];
      quad_max[i] = early[16*i+8 +: 8];
      quad_min[i] = early[16*i +: 8];
    end
    for (int i = 0; i < 2; i++) begin
      octet_sum[i] = {5'd0, 11'(quad_sum[2*i]) + 11'(quad_sum[2*i+1])} << 5;
      octet_max[i] = (quad_max[2*i] >= quad_max[2*i+1]) ? quad_max[2*i] : quad_max[2*i+1];
      octet_min[i] = (quad_min[2*i] <= quad_min[2*i+1]) ? quad_min[2*i] : quad_min[2*i+1];
    end
    word_sum = {4'd0, 12'(octet_sum[0][15:5]) + 12'(octet_sum[1][15:5])} << 4;
    word_max = (octet_max[0] >= octet_max[1]) ? octet_max[0] : octet_max[1];
    word_min = (octet_min[0] <= octet_min[1]) ? octet_min[0] : octet_min[1];
  end

  // Keep final outputs up to groups of sixteen, and the word's partial beyond
  always_comb begin
    late_next = early;
    if ((format == FORMAT_HIRES) && (ratio == 5'd3)) begin
      late_next[31:0] = {octet_sum[1], octet_sum[0]};
    end else if ((format == FORMAT_HIRES) && (ratio >= 5'd4)) begin
      late_next[15:0] = word_sum;
    end else if ((format == FORMAT_PEAK) && (ratio == 5'd3)) begin
      late_next[31:0] = {octet_max[1], octet_min[1], octet_max[0], octet_min[0]};
    end else if ((format == FORMAT_PEAK) && (ratio >= 5'd4)) begin
      late_next[15:0] = {word_max, word_min};
    end
  end

  // Register stage 5
  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      late <= '0;
    end else begin
      late <= late_next;
    end
  end

  // Find the first clock of a group that spans clocks
  assign group_first = (count & group_mask) == '0;

  // Accumulate groups that span clocks, pass shorter groups through
  always_comb begin
    sum_total = (group_first ? 24'd0 : decimated[23:0]) + 24'(late[15:4]);
    max_total = (group_first || (late[15:8] >= decimated[15:8])) ? late[15:8] : decimated[15:8];
    min_total = (group_first || (late[7:0] <= decimated[7:0])) ? late[7:0] : decimated[7:0];
    decimated_next = late;
    if (ratio > 5'd4) begin
      if (format == FORMAT_HIRES) begin
        decimated_next[23:0] = sum_total;
      end else if (format == FORMAT_PEAK) begin
        decimated_next[15:0] = {max_total, min_total};
      end else if (!group_first) begin
        decimated_next[7:0] = decimated[7:0];
      end
    end
  end

  // Register stage 6 on stored clocks
  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      decimated <= '0;
    end else if (store) begin
      decimated <= decimated_next;
    end
  end

endmodule
