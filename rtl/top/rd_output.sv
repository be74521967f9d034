// Readout output queue

module rd_output (
  input  logic         clk_sample,
  input  logic         rst_n,

  // Beats from the reorder buffer
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         push_last,
  input  logic         push_final,
  output logic [1:0]   free,

  // Stream port
  output logic [127:0] rd_data,
  output logic         rd_valid,
  output logic         rd_last,
  input  logic         rd_ready,
  output logic         done
);

  logic [127:0] queue_data [2];
  logic [1:0]   queue_last;
  logic [1:0]   queue_final;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   count;
  logic         advance;
  logic         rd_final;

  // Move a queued beat to the output when the output is empty or taken
  assign advance = (count != 2'd0) & (~rd_valid | rd_ready);

  // Store pushed beats
  always_ff @(posedge clk_sample) begin
    if (push) begin
      queue_data[write_pointer]  <= push_data;
      queue_last[write_pointer]  <= push_last;
      queue_final[write_pointer] <= push_final;
    end
  end

  // Track the queue fill
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (advance) begin
        read_pointer <= ~read_pointer;
      end
      count <= count + 2'(push) - 2'(advance);
    end
  end

  assign free = 2'd2 - count;

  // Output registers
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      rd_data  <= '0;
      rd_valid <= 1'b0;
      rd_last  <= 1'b0;
      rd_final <= 1'b0;
    end else begin
      if (advance) begin
        rd_data  <= queue_data[read_pointer];
        rd_last  <= queue_last[read_pointer];
        rd_final <= queue_final[read_pointer];
      end
      rd_valid <= (count != 2'd0) | (rd_valid & ~rd_ready);
    end
  end

  // Report the last beat of the readout once it is taken
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= rd_valid & rd_ready & rd_final;
    end
  end

endmodule
