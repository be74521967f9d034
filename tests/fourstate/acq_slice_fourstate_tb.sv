// Four-state reset check of the slice

`timescale 1ns/1ps

module acq_slice_fourstate_tb;

  import fourstate_pkg::*;

  localparam int TRIGGER_UNITS = acq_pkg::TRIGGER_UNITS;

  // Clock of the slice, and a reset held for five register clock cycles
  localparam realtime SAMPLE_PERIOD = 6.45;
  localparam realtime RESET_TIME    = 100.0;

  logic                         clk_sample = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         scan_en = 1'b0;
  logic                         test_mode = 1'b0;
  logic [3:0]                   scan_in = '0;
  logic [3:0]                   scan_out;
  logic [127:0]                 smp_data = '0;
  logic                         smp_valid = 1'b0;
  logic                         cfg_valid = 1'b0;
  logic [5:0]                   cfg_addr = '0;
  logic [31:0]                  cfg_data = '0;
  logic                         ctl_arm = 1'b0;
  logic [7:0]                   ctl_segment = '0;
  logic                         ctl_freeze = 1'b0;
  logic [7:0]                   ctl_last_offset = '0;
  logic                         ctl_halt = 1'b0;
  logic                         tu_valid;
  logic [16*TRIGGER_UNITS-1:0]  tu_hits;
  logic [TRIGGER_UNITS-1:0]     tu_first_valid;
  logic [4*TRIGGER_UNITS-1:0]   tu_first_pos;
  logic [TRIGGER_UNITS-1:0]     tu_first_value;
  logic [TRIGGER_UNITS-1:0]     tu_second_valid;
  logic [4*TRIGGER_UNITS-1:0]   tu_second_pos;
  logic [4*TRIGGER_UNITS-1:0]   tu_last_pos;
  logic [TRIGGER_UNITS-1:0]     tu_last_value;
  logic                         ring_armed;
  logic [7:0]                   ring_addr;
  logic [15:0]                  ring_count;
  logic                         ring_wrapped;
  logic                         ring_stopped;
  logic                         rdo_read = 1'b0;
  logic [7:0]                   rdo_addr = '0;
  logic [127:0]                 rdo_data;
  logic                         rdo_defined = 1'b1;

  acq_slice dut (
    .clk_sample      (clk_sample),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .cfg_valid       (cfg_valid),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .ctl_arm         (ctl_arm),
    .ctl_segment     (ctl_segment),
    .ctl_freeze      (ctl_freeze),
    .ctl_last_offset (ctl_last_offset),
    .ctl_halt        (ctl_halt),
    .tu_valid        (tu_valid),
    .tu_hits         (tu_hits),
    .tu_first_valid  (tu_first_valid),
    .tu_first_pos    (tu_first_pos),
    .tu_first_value  (tu_first_value),
    .tu_second_valid (tu_second_valid),
    .tu_second_pos   (tu_second_pos),
    .tu_last_pos     (tu_last_pos),
    .tu_last_value   (tu_last_value),
    .ring_armed      (ring_armed),
    .ring_addr       (ring_addr),
    .ring_count      (ring_count),
    .ring_wrapped    (ring_wrapped),
    .ring_stopped    (ring_stopped),
    .rdo_read        (rdo_read),
    .rdo_addr        (rdo_addr),
    .rdo_data        (rdo_data)
  );

  // Watch every registered output
  known_watch #(.NAME("tu_valid")) u_tu_valid (
    .clk(clk_sample), .enable(1'b1), .value(tu_valid));
  known_watch #(.NAME("tu_hits"), .WIDTH(16*TRIGGER_UNITS)) u_tu_hits (
    .clk(clk_sample), .enable(1'b1), .value(tu_hits));
  known_watch #(.NAME("tu_first_valid"), .WIDTH(TRIGGER_UNITS)) u_tu_first_valid (
    .clk(clk_sample), .enable(1'b1), .value(tu_first_valid));
  known_watch #(.NAME("tu_first_pos"), .WIDTH(4*TRIGGER_UNITS)) u_tu_first_pos (
    .clk(clk_sample), .enable(1'b1), .value(tu_first_pos));
  known_watch #(.NAME("tu_first_value"), .WIDTH(TRIGGER_UNITS)) u_tu_first_value (
    .clk(clk_sample), .enable(1'b1), .value(tu_first_value));
  known_watch #(.NAME("tu_second_valid"), .WIDTH(TRIGGER_UNITS)) u_tu_second_valid (
    .clk(clk_sample), .enable(1'b1), .value(tu_second_valid));
  known_watch #(.NAME("tu_second_pos"), .WIDTH(4*TRIGGER_UNITS)) u_tu_second_pos (
    .clk(clk_sample), .enable(1'b1), .value(tu_second_pos));
  known_watch #(.NAME("tu_last_pos"), .WIDTH(4*TRIGGER_UNITS)) u_tu_last_pos (
    .clk(clk_sample), .enable(1'b1), .value(tu_last_pos));
  known_watch #(.NAME("tu_last_value"), .WIDTH(TRIGGER_UNITS)) u_tu_last_value (
    .clk(clk_sample), .enable(1'b1), .value(tu_last_value));
  known_watch #(.NAME("ring_armed")) u_ring_armed (
    .clk(clk_sample), .enable(1'b1), .value(ring_armed));
  known_watch #(.NAME("ring_addr"), .WIDTH(8)) u_ring_addr (
    .clk(clk_sample), .enable(1'b1), .value(ring_addr));
  known_watch #(.NAME("ring_count"), .WIDTH(16)) u_ring_count (
    .clk(clk_sample), .enable(1'b1), .value(ring_count));
  known_watch #(.NAME("ring_wrapped")) u_ring_wrapped (
    .clk(clk_sample), .enable(1'b1), .value(ring_wrapped));
  known_watch #(.NAME("ring_stopped")) u_ring_stopped (
    .clk(clk_sample), .enable(1'b1), .value(ring_stopped));
  known_watch #(.NAME("scan_out"), .WIDTH(4)) u_scan_out (
    .clk(clk_sample), .enable(1'b1), .value(scan_out));
  known_watch #(.NAME("rdo_data until a read of an unwritten word"), .WIDTH(128)) u_rdo_data (
    .clk(clk_sample), .enable(rdo_defined), .value(rdo_data));

  // Watch every memory and clock gate
  bind RM_IHPSG13_1P_256x32_c2_bm_bist memory_watch u_memory_watch (.*);
  bind sg13g2_slgcp_1 gate_watch u_gate_watch (.*);

  always #(SAMPLE_PERIOD / 2) clk_sample = ~clk_sample;

  // Send one configuration word
  task automatic configure(input logic [5:0] address, input logic [31:0] data);
    @(posedge clk_sample);
    cfg_valid <= 1'b1;
    cfg_addr  <= address;
    cfg_data  <= data;
    @(posedge clk_sample);
    cfg_valid <= 1'b0;
  endtask

  // Wait for ring_stopped, at most a number of clocks
  task automatic wait_stopped(input int limit, output bit stopped);
    stopped = 1'b0;
    repeat (limit) begin
      @(negedge clk_sample);
      if (ring_stopped === 1'b1) begin
        stopped = 1'b1;
        break;
      end
    end
  endtask

  // Read one ring word and return it once it is on rdo_data
  task automatic read_word(input logic [7:0] address, output logic [127:0] data);
    @(posedge clk_sample);
    rdo_read <= 1'b1;
    rdo_addr <= address;
    @(posedge clk_sample);
    rdo_read <= 1'b0;
    repeat (5) @(posedge clk_sample);
    @(negedge clk_sample);
    data = rdo_data;
  endtask

  initial begin
    logic [7:0]   last_offset;
    logic [127:0] word;
    bit           stopped;
    bit           running;
    bit           unknown_start;
    int           known_reads;

    // Note that the run starts unknown, before the first clock edge
    $display("fourstate: slice from unknown state, reset held for %0.1f ns", RESET_TIME);
    #1;
    unknown_start = $isunknown(tu_valid) && $isunknown(ring_stopped);

    // Hold the reset with the clock running, and release it between edges
    #(RESET_TIME - 1);
    @(negedge clk_sample);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("fourstate: reset released at %0.2f ns", $realtime);
    result(unknown_start, "outputs unknown before the first clock edge", "four-state start");

    // Configure ratio 1, sample format, one segment, unit 0 rising through the default levels
    configure(6'd0, 32'h0000_0000);
    configure(6'd1, 32'h0000_0000);
    configure(6'd8, 32'h0000_9070);
    configure(6'd9, 32'h0000_0001);

    // Stream low samples and arm segment 0
    @(posedge clk_sample);
    smp_valid   <= 1'b1;
    smp_data    <= '0;
    ctl_arm     <= 1'b1;
    ctl_segment <= 8'd0;
    @(posedge clk_sample);
    ctl_arm <= 1'b0;
    repeat (20) @(posedge clk_sample);
    $display("fourstate: armed, ring_addr %0d at %0.2f ns", ring_addr, $realtime);

    // Step the samples up, then run a ramp
    smp_data <= {16{8'hff}};
    repeat (4) @(posedge clk_sample);
    for (int i = 0; i < 12; i++) begin
      for (int p = 0; p < 16; p++) begin
        smp_data[8*p +: 8] <= 8'(16 * i + p);
      end
      @(posedge clk_sample);
    end

    // Freeze eight words after the word in the tag
    @(negedge clk_sample);
    last_offset = ring_addr + 8'd8;
    running = ring_stopped === 1'b0;
    @(posedge clk_sample);
    ctl_freeze      <= 1'b1;
    ctl_last_offset <= last_offset;
    @(posedge clk_sample);
    ctl_freeze <= 1'b0;
    wait_stopped(40, stopped);
    result(running && stopped, "ring stops after a freeze", $sformatf("last offset %0d", last_offset));
    smp_valid <= 1'b0;

    // Read written words, which must be known
    known_reads = 0;
    for (int address = 0; address < 8; address++) begin
      read_word(8'(address), word);
      if (!$isunknown(word)) begin
        known_reads++;
      end
    end
    result(known_reads == 8, "rdo_data known after reads of written words",
           $sformatf("%0d of 8 reads", known_reads));

    // Read a word that was never written, whose unknown value must stay on rdo_data
    rdo_defined = 1'b0;
    read_word(8'd200, word);
    result($isunknown(word), "rdo_data unknown after a read of an unwritten word",
           "the memory starts unknown");

    // Arm again and halt after a few clocks
    @(posedge clk_sample);
    smp_valid   <= 1'b1;
    ctl_arm     <= 1'b1;
    ctl_segment <= 8'd0;
    @(posedge clk_sample);
    ctl_arm <= 1'b0;
    repeat (6) @(posedge clk_sample);
    @(negedge clk_sample);
    running = ring_stopped === 1'b0;
    @(posedge clk_sample);
    ctl_halt <= 1'b1;
    @(posedge clk_sample);
    ctl_halt <= 1'b0;
    wait_stopped(20, stopped);
    result(running && stopped, "ring stops after a halt", "halted while armed");

    // Idle for a while, then report
    smp_valid <= 1'b0;
    repeat (40) @(posedge clk_sample);
    $display("fourstate: %0d clocks after reset, reporting", int'(($realtime - RESET_TIME) / SAMPLE_PERIOD));
    -> report;
    #1;
    report_cells();
    summary("acq_slice");
    $finish;
  end

endmodule
