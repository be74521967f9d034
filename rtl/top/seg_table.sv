// Segment table

module seg_table (
  input  logic        clk_sample,
  input  logic        rst_n,
  input  logic        scan_en,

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
  logic        macro_enable;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [31:0] sram_entry_in;
  logic [31:0] sram_timestamp_in;
  logic [31:0] sram_entry_out;
  logic [31:0] sram_timestamp_out;
  logic        sram_read;
  logic        capture_now;
  logic        access_allowed;

  // Block any access on the edge after a read, so that DOUT holds still for the
  // two-cycle capture below, and any access in shift, so that the last shift edge
  // launches no read for the first capture edge. The rules sit in logic to keep them
  // true in every mode.
  assign access_allowed = ~sram_read & ~scan_en;

  // Register the macro inputs beside the macros
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= (write_enable | read_enable) & access_allowed;
      sram_write  <= write_enable & access_allowed;
    end
  end

  // Load the address and data only for an access, since the macros ignore them otherwise
  logic request_clk;

  clock_gate u_request_gate (
    .clk         (clk_sample),
    .enable      (write_enable | read_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    sram_addr         <= {3'd0, write_enable ? write_index : read_index};
    sram_entry_in     <= write_entry;
    sram_timestamp_in <= write_timestamp;
  end

  // Apply the rules again at the macros, because scan can load the registered enable
  // with any value, and a read launched from it must not meet a capture on the next edge
  assign macro_enable = sram_enable & access_allowed;

  // Address, count and position entry
  sram_256x32 u_entry_sram (
    .clk   (clk_sample),
    .enable(macro_enable),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (sram_entry_in),
    .rdata (sram_entry_out)
  );

  // Trigger timestamp
  sram_256x32 u_timestamp_sram (
    .clk   (clk_sample),
    .enable(macro_enable),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (sram_timestamp_in),
    .rdata (sram_timestamp_out)
  );

  // Mark the two cycles after a macro read
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      sram_read   <= 1'b0;
      capture_now <= 1'b0;
      read_valid  <= 1'b0;
    end else begin
      sram_read   <= macro_enable & ~sram_write;
      capture_now <= sram_read;
      read_valid  <= capture_now;
    end
  end

  // Capture DOUT on the second edge after the read. The macro's clock to output
  // is close to a whole period at the slow corner, so this path is timed as a
  // two-cycle path; no access is allowed on the edge in between.
  always_ff @(posedge clk_sample) begin
    if (capture_now) begin
      read_entry     <= sram_entry_out;
      read_timestamp <= sram_timestamp_out;
    end
  end

  // Check the spacing that the two-cycle path relies on
  property read_spacing;
    @(posedge clk_sample) disable iff (!rst_n)
      (sram_enable & ~sram_write) |=> ~sram_enable;
  endproperty

  assert property (read_spacing)
    else $error("segment table accessed on the edge after a read");

  property write_kept;
    @(posedge clk_sample) disable iff (!rst_n)
      (write_enable & ~scan_en) |-> access_allowed;
  endproperty

  assert property (write_kept)
    else $error("segment table write blocked by a read");

  property shift_quiet;
    @(posedge clk_sample) disable iff (!rst_n)
      scan_en |-> ~macro_enable;
  endproperty

  assert property (shift_quiet)
    else $error("segment table accessed in shift");

  property capture_spacing;
    @(posedge clk_sample) disable iff (!rst_n)
      macro_enable |=> ~capture_now;
  endproperty

  assert property (capture_spacing)
    else $error("segment table DOUT captured on the edge after its access");

endmodule
