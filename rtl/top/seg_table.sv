// Segment table

module seg_table (
  input  logic        clk_sample,
  input  logic        rst_n,

  // Trigger entry of a segment
  input  logic        write_enable,
  input  logic [4:0]  write_index,
  input  logic [31:0] write_entry,
  input  logic [31:0] write_timestamp,

  // Readout lookup
  input  logic        read_enable,
  input  logic [4:0]  read_index,
  output logic        read_valid,
  output logic [31:0] read_entry,
  output logic [31:0] read_timestamp
);

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [31:0] sram_entry_in;
  logic [31:0] sram_timestamp_in;
  logic [31:0] sram_entry_out;
  logic [31:0] sram_timestamp_out;
  logic        sram_read;

  // Register the macro inputs beside the macros
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= write_enable | read_enable;
      sram_write  <= write_enable;
    end
  end

  always_ff @(posedge clk_sample) begin
    sram_addr         <= {3'd0, write_enable ? write_index : read_index};
    sram_entry_in     <= write_entry;
    sram_timestamp_in <= write_timestamp;
  end

  // Address, count and position entry
  sram_256x32 u_entry_sram (
    .clk   (clk_sample),
    .enable(sram_enable),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (sram_entry_in),
    .rdata (sram_entry_out)
  );

  // Trigger timestamp
  sram_256x32 u_timestamp_sram (
    .clk   (clk_sample),
    .enable(sram_enable),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (sram_timestamp_in),
    .rdata (sram_timestamp_out)
  );

  // Mark the cycle after a macro read
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      sram_read  <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      sram_read  <= sram_enable & ~sram_write;
      read_valid <= sram_read;
    end
  end

  // Capture DOUT every cycle, with no enable, to leave the whole cycle to the macro.
  // DOUT holds between reads, so the entry stays until the next lookup.
  always_ff @(posedge clk_sample) begin
    read_entry     <= sram_entry_out;
    read_timestamp <= sram_timestamp_out;
  end

endmodule
