// Ring SRAM column and readout port

module slice_memory (
  input  logic         clk_sample,
  input  logic         rst_n,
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
  logic         memory_enable;
  logic [7:0]   memory_addr;
  logic [127:0] memory_data;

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

  // Share the single port, reads only once the ring has stopped
  assign memory_enable = write_enable | (read_request & ring_stopped);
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

  // Capture DOUT every cycle with no enable, to leave the whole cycle to the SRAM.
  // DOUT holds between reads, so the word stays until the next read.
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      rdo_data <= '0;
    end else begin
      rdo_data <= memory_data;
    end
  end

endmodule
