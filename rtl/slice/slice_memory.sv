// Ring SRAM column and readout port

module slice_memory (
  input  logic         clk_sample,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [7:0]   write_addr,
  input  logic [127:0] write_data,
  input  logic         ring_stopped,
  input  logic         rdo_read,
  input  logic [7:0]   rdo_addr,
  output logic [127:0] rdo_data
);

  logic         read_request;
  logic [7:0]   read_addr;
  logic         access_allowed;
  logic         memory_enable;
  logic [7:0]   memory_addr;
  logic [127:0] memory_data;
  logic         memory_read;
  logic         capture_now;

  // Register the readout pins
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_addr    <= '0;
    end else begin
      read_request <= rdo_read;
      read_addr    <= rdo_addr;
    end
  end

  // Allow no access on the edge after a read, so that DOUT stays still until the
  // capture two edges after the read, and none in shift, so that the last shift edge
  // launches no read for the first capture edge. Both rules are kept in logic, because
  // scan can load any state before an at-speed capture.
  assign access_allowed = ~memory_read & ~scan_en;

  // Share the single port, reads only once the ring has stopped
  assign memory_enable = (write_enable | (read_request & ring_stopped)) & access_allowed;
  assign memory_addr   = write_enable ? write_addr : read_addr;

  // Place four SRAMs at one address
  for (genvar i = 0; i < 4; i++) begin : g_sram
    sram_256x32 u_sram (
      .clk    (clk_sample),
      .enable (memory_enable),
      .write  (write_enable),
      .addr   (memory_addr),
      .wdata  (write_data[32*i +: 32]),
      .rdata  (memory_data[32*i +: 32])
    );
  end

  // Mark the two cycles after a macro read
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      memory_read <= 1'b0;
      capture_now <= 1'b0;
    end else begin
      memory_read <= memory_enable & ~write_enable;
      capture_now <= memory_read;
    end
  end

  // Capture DOUT on the second edge after the read, with an enable and no clock gate.
  // The macro's clock to output takes nearly the whole period at the slow corner, and
  // the path is timed over two cycles.
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      rdo_data <= '0;
    end else if (capture_now) begin
      rdo_data <= memory_data;
    end
  end

  // Check the spacing that the two-cycle path relies on
  /* verilator lint_off SYNCASYNCNET */
  property read_spacing;
    @(posedge clk_sample) disable iff (!rst_n)
      (memory_enable & ~write_enable) |=> ~memory_enable;
  endproperty

  assert property (read_spacing)
    else $error("ring SRAM accessed on the edge after a read");

  property write_kept;
    @(posedge clk_sample) disable iff (!rst_n)
      (write_enable & ~scan_en) |-> access_allowed;
  endproperty

  assert property (write_kept)
    else $error("ring write blocked by a read");

  property shift_quiet;
    @(posedge clk_sample) disable iff (!rst_n)
      scan_en |-> ~memory_enable;
  endproperty

  assert property (shift_quiet)
    else $error("ring SRAM accessed in shift");

  property capture_spacing;
    @(posedge clk_sample) disable iff (!rst_n)
      memory_enable |=> ~capture_now;
  endproperty

  assert property (capture_spacing)
    else $error("ring DOUT captured on the edge after its access");
  /* verilator lint_on SYNCASYNCNET */

endmodule
