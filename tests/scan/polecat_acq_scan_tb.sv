// Scan shift check of the top netlist with its slices

`timescale 1ns/1ps

module polecat_acq_scan_tb;

  // Both clocks shift together
  localparam realtime PERIOD = 40.0;

  logic        clk = 1'b0;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  // Hold shift mode with the resets released, and every other input low
  polecat_acq dut (
    .clk_sample     (clk),
    .rst_sample_n   (1'b1),
    .clk_reg        (clk),
    .rst_reg_n      (1'b1),
    .adc0_data      (128'd0),
    .adc0_valid     (1'b0),
    .adc1_data      (128'd0),
    .adc1_valid     (1'b0),
    .adc2_data      (128'd0),
    .adc2_valid     (1'b0),
    .adc3_data      (128'd0),
    .adc3_valid     (1'b0),
    .trig_valid     (),
    .trig_position  (),
    .trig_timestamp (),
    .rd_data        (),
    .rd_valid       (),
    .rd_last        (),
    .rd_ready       (1'b0),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (16'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (),
    .reg_rdata      (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_shift #(.CHAINS(20), .MEMORIES(18)) u_shift (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Watch every memory's enable
  bind RM_IHPSG13_1P_256x32_c2_bm_bist memory_quiet u_memory_quiet (.*);

  always #(PERIOD / 2) clk = ~clk;

endmodule
