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
  input  logic              run,
  input  logic              scan_en,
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
  // rule, because a push into a full queue wraps the count. Every clock gate is the kit cell's
  // latch and AND (sg13g2_slgcp_1.sv), and run and scan_en are free, so the readout clock can
  // stop in any cycle and scan can hold any gate open. The buffer and queue entry gates clock
  // only data that no rule reads, so the proof drops them.
  readout_engine engine (
    .clk_sample(clk),
    .*
  );

  // Flip clk on every solver step, so that each step is one clock phase. No trace is lost,
  // because the inputs still change in every phase, the flops sample at the rising edge and
  // each gate's latch passes its enable only while clk is low.
  clock_toggle u_clock (
    .clk(clk)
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

  // Check each byte's load against the advance
  for (genvar group = 0; group < GROUPS; group++) begin : g_load
    always_comb begin
      load_rule: assert (engine.u_output.load[group] == plain_advance);
    end
  end

  // Check the load copies against the fill. The load rule alone does not close the induction,
  // because the readout state holds while run is low and rd_ready can keep a wrong copy hidden
  // for any number of cycles.
  always_comb begin
    queued_rule: assert (engine.u_output.queued == {GROUPS{engine.u_output.count != '0}});
    idle_rule: assert (engine.u_output.queued_idle
                       == {GROUPS{(engine.u_output.count != '0) & ~rd_valid}});
  end

  // Check that each queue pointer names an entry. Only a scan load can put one past the last
  // entry, where a push writes nothing and the head reads as 0.
  always_comb begin
    read_rule: assert (engine.u_output.read_pointer < engine.QUEUE_DEPTH);
    write_rule: assert (engine.u_output.write_pointer < engine.QUEUE_DEPTH);
  end

endmodule
