// Ring word packer

module slice_packer
  import acq_pkg::*;
(
  input  logic         clk_sample,
  input  logic         record_clk,
  input  logic         rst_n,
  input  logic [4:0]   ratio,
  input  logic [1:0]   format,
  input  logic [11:0]  group_mask,
  input  logic [2:0]   block_log2,
  input  logic         store,
  input  logic [15:0]  count,
  input  logic [7:0]   addr,
  input  logic         word_done,
  input  logic         halt,
  input  logic [127:0] decimated,
  output logic         word_ready,
  output logic         write_enable,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data
);

  logic [3:0]   slot_next;
  logic         lane_store;
  logic [3:0]   slot;
  logic [7:0]   word_addr;
  logic [23:0]  sum_held;
  logic [15:0]  scaled_sum;
  logic [15:0]  group_value;
  logic [127:0] source;
  logic [127:0] placed;
  logic [15:0]  lane_write;

  // Find the word slot of the stage-5 clock
  always_comb begin
    slot_next = count[3:0];
    for (int s = 1; s <= 12; s++) begin
      if (32'(ratio) == 4 + s) begin
        slot_next = count[s +: 4];
      end
    end
  end

  // Register the stage 6 control
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      lane_store <= 1'b0;
      slot       <= '0;
      word_ready <= 1'b0;
      word_addr  <= '0;
    end else begin
      lane_store <= store & ((count[11:0] & group_mask) == group_mask);
      slot       <= slot_next;
      word_ready <= word_done & ~halt;
      word_addr  <= addr;
    end
  end

  // Scale group results above sixteen samples, with the shifter held still in other formats
  assign sum_held   = decimated[23:0] & {24{(format == FORMAT_HIRES) & (ratio > 5'd4)}};
  assign scaled_sum = 16'({sum_held, 8'd0} >> ratio);

  // Select the group output
  always_comb begin
    case (format)
      FORMAT_HIRES: group_value = scaled_sum;
      FORMAT_PEAK:  group_value = decimated[15:0];
      default:      group_value = {8'd0, decimated[7:0]};
    endcase
  end

  // Take the clock's outputs or the group output
  assign source = (ratio > 5'd4) ? {112'd0, group_value} : decimated;

  // Repeat the outputs across the word and enable the lanes of their slot
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      case (block_log2)
        3'd0:    placed[8*j +: 8] = source[7:0];
        3'd1:    placed[8*j +: 8] = source[8*(j%2) +: 8];
        3'd2:    placed[8*j +: 8] = source[8*(j%4) +: 8];
        3'd3:    placed[8*j +: 8] = source[8*(j%8) +: 8];
        default: placed[8*j +: 8] = source[8*j +: 8];
      endcase
      lane_write[j] = lane_store & (4'(j >> block_log2) == slot);
    end
  end

  // Fill the write data register beside the SRAM pins
  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data <= '0;
    end else begin
      for (int j = 0; j < 16; j++) begin
        if (lane_write[j]) begin
          write_data[8*j +: 8] <= placed[8*j +: 8];
        end
      end
    end
  end

  // Request the write of a complete word
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      write_addr   <= '0;
    end else begin
      write_enable <= word_ready & ~halt;
      write_addr   <= word_addr;
    end
  end

endmodule
