// Scan shift check of the slice netlist

`timescale 1ns/1ps

module acq_slice_scan_tb;

  // Shift clock
  localparam realtime PERIOD = 40.0;

  logic       clk_sample = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  // Hold shift mode with the reset released, and every other input low
  acq_slice dut (
    .clk_sample      (clk_sample),
    .rst_n           (1'b1),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .smp_data        (128'd0),
    .smp_valid       (1'b0),
    .cfg_valid       (1'b0),
    .cfg_addr        (6'd0),
    .cfg_data        (32'd0),
    .ctl_arm         (1'b0),
    .ctl_segment     (8'd0),
    .ctl_freeze      (1'b0),
    .ctl_last_offset (8'd0),
    .ctl_halt        (1'b0),
    .tu_valid        (),
    .tu_hits         (),
    .tu_first_valid  (),
    .tu_first_pos    (),
    .tu_first_value  (),
    .tu_second_valid (),
    .tu_second_pos   (),
    .tu_last_pos     (),
    .tu_last_value   (),
    .ring_armed      (),
    .ring_addr       (),
    .ring_count      (),
    .ring_wrapped    (),
    .ring_stopped    (),
    .rdo_read        (1'b0),
    .rdo_addr        (8'd0),
    .rdo_data        ()
  );

  scan_shift #(.CHAINS(4), .MEMORIES(4)) u_shift (
    .clk      (clk_sample),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Watch every memory's enable
  bind RM_IHPSG13_1P_256x32_c2_bm_bist memory_quiet u_memory_quiet (.*);

  always #(PERIOD / 2) clk_sample = ~clk_sample;

endmodule
