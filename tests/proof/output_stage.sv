// Readout output stage proof

module output_stage_proof (
  input  logic              clk,
  input  logic              rst_n,

  // Configuration and sequencer
  input  logic [1:0]        chan_mode,
  input  logic [1:0]        format,
  input  logic [4:0]        decimation,
  input  logic [4:0]        slice_ratio,
  input  logic [3:0]        seg_log2,
  input  logic [7:0]        pretrigger,
  input  logic [7:0]        posttrigger,
  input  logic              start,

  // Segment table and slice read data
  input  logic              table_valid,
  input  logic [31:0]       table_entry,
  input  logic [31:0]       table_timestamp,
  input  logic [3:0][127:0] rdo_data,

  input  logic              rd_ready
);

  localparam int GROUPS = 17;

  logic              done;
  logic              table_read;
  logic [4:0]        table_index;
  logic [3:0]        rdo_read;
  logic [3:0][7:0]   rdo_addr;
  logic [127:0]      rd_data;
  logic              rd_valid;
  logic              rd_last;
  logic              first_cycle = 1'b1;
  logic              queue_full;
  logic              plain_advance;

  // Include the engine for its push rule. With push left free, rd_output alone fails the load
  // rule, because a push into a full queue wraps the count.
  readout_engine engine (
    .clk_sample(clk),
    .*
  );

  // Start from a reset
  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  assign queue_full    = engine.u_output.count == engine.QUEUE_DEPTH;
  assign plain_advance = (engine.u_output.count != '0) & (~rd_valid | rd_ready);

  // Check no push into a full queue
  always_comb begin
    push_rule: assert (!(engine.u_output.push & queue_full));
  end

  // Check each byte's load against the advance. No further invariant is needed, because each
  // load copy is written from the count, push and rd_valid of the cycle before and the push rule
  // keeps the count from wrapping, so the induction closes at a length of one cycle.
  for (genvar group = 0; group < GROUPS; group++) begin : g_load
    always_comb begin
      load_rule: assert (engine.u_output.load[group] == plain_advance);
    end
  end

endmodule
