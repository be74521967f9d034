// Readout output queue

module rd_output #(
  parameter int DEPTH = 2
) (
  input  logic         clk_sample,
  input  logic         readout_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,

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
  localparam int GROUPS        = 17;

  wire  [DEPTH-1:0][127:0]  queue_data;
  wire  [DEPTH-1:0]         queue_last;
  wire  [DEPTH-1:0]         queue_final;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     advance;
  logic [GROUPS-1:0]        queued;
  logic [GROUPS-1:0]        queued_idle;
  logic [GROUPS-1:0]        load;
  logic                     rd_final;
  logic [127:0]             head_data;
  logic                     head_last;
  logic                     head_final;

  // Step a pointer around the queue
  function automatic logic [POINTER_WIDTH-1:0] next_pointer(logic [POINTER_WIDTH-1:0] pointer);
    return (pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Move a queued beat to the output when the output is empty or taken
  assign advance = (count != '0) & (~rd_valid | rd_ready);

  // Store pushed beats, each entry on its own gate that opens while the write pointer names it.
  // Each entry's registers stand in its own generate block, since an array written under three
  // clocks reads as a memory with three write clocks, which no register mapping takes.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] data;
    logic         last;
    logic         final_beat;

    clock_gate u_entry_gate (
      .clk         (clk_sample),
      .enable      (run & (write_pointer == POINTER_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push & (write_pointer == POINTER_WIDTH'(i))) begin
        data       <= push_data;
        last       <= push_last;
        final_beat <= push_final;
      end
    end

    assign queue_data[i]  = data;
    assign queue_last[i]  = last;
    assign queue_final[i] = final_beat;
  end

  // Track the queue fill
  always_ff @(posedge readout_clk or negedge rst_n) begin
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

  // Copy the advance terms for each output byte and for rd_last with rd_final, so that rd_ready
  // reaches each load through one gate. In every cycle queued equals count != 0, queued_idle
  // equals count != 0 with rd_valid low, and so each load equals advance. The terms rely on
  // the engine pushing only while free is not zero.
  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      queued      <= '0;
      queued_idle <= '0;
    end else begin
      queued      <= {GROUPS{push | (count > COUNT_WIDTH'(1)) | ((count != '0) & rd_valid & ~rd_ready)}};
      queued_idle <= {GROUPS{push & (count == '0) & (~rd_valid | rd_ready)}};
    end
  end

  assign load = queued_idle | (queued & {GROUPS{rd_ready}});

  assign free = COUNT_WIDTH'(DEPTH) - count;

  // Read the head of the queue. The read pointer steps only through the entries, and one
  // loaded past them by scan reads 0 rather than an undefined entry.
  always_comb begin
    head_data  = '0;
    head_last  = 1'b0;
    head_final = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_WIDTH'(i)) begin
        head_data  = queue_data[i];
        head_last  = queue_last[i];
        head_final = queue_final[i];
      end
    end
  end

  // Output registers
  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data  <= '0;
      rd_valid <= 1'b0;
      rd_last  <= 1'b0;
      rd_final <= 1'b0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (load[i]) begin
          rd_data[8*i+:8] <= head_data[8*i+:8];
        end
      end
      if (load[16]) begin
        rd_last  <= head_last;
        rd_final <= head_final;
      end
      rd_valid <= (count != '0) | (rd_valid & ~rd_ready);
    end
  end

  // Report the last beat of the readout once it is taken
  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= rd_valid & rd_ready & rd_final;
    end
  end

`ifndef SYNTHESIS
  // Check the push against the fill, and every load copy against the advance
  property push_room;
    @(posedge clk_sample) disable iff (!rst_n)
      push |-> count != COUNT_WIDTH'(DEPTH);
  endproperty

  assert property (push_room)
    else $error("beat pushed into a full output queue");

  property load_advance;
    @(posedge clk_sample) disable iff (!rst_n)
      load == {GROUPS{advance}};
  endproperty

  assert property (load_advance)
    else $error("output load terms %b differ from advance %b", load, advance);
`endif

endmodule
