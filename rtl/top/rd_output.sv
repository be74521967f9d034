// Readout output queue

module rd_output #(
  parameter int DEPTH = 2
) (
  input  logic         clk_sample,
  input  logic         rst_n,

  // Beats from the reorder buffer
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         push_last,
  input  logic         push_final,
  output logic [$clog2(DEPTH+1)-1:0] free,

  // Stream port
  output logic [127:0] rd_data,
  output logic         rd_valid,
  output logic         rd_last,
  input  logic         rd_ready,
  output logic         done
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);

  logic [127:0]             queue_data [DEPTH];
  logic [DEPTH-1:0]         queue_last;
  logic [DEPTH-1:0]         queue_final;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     advance;
  logic                     rd_final;

  // Step a pointer around the queue
  function automatic logic [POINTER_WIDTH-1:0] next_pointer(logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Move a queued beat to the output when the output is empty or taken
  assign advance = (count != '0) & (~rd_valid | rd_ready);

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
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= next_pointer(write_pointer);
      end
      if (advance) begin
        read_pointer <= next_pointer(read_pointer);
      end
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(advance);
    end
  end

  assign free = COUNT_WIDTH'(DEPTH) - count;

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
      rd_valid <= (count != '0) | (rd_valid & ~rd_ready);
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
