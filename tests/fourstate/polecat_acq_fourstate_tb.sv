// Four-state reset check of the top level

`timescale 1ns/1ps

module polecat_acq_fourstate_tb;

  import fourstate_pkg::*;

  // Register addresses and fields
  localparam logic [15:0] ADDR_ID       = 16'h000;
  localparam logic [15:0] ADDR_CONTROL  = 16'h001;
  localparam logic [15:0] ADDR_SEGMENTS = 16'h002;
  localparam logic [15:0] ADDR_RECORD   = 16'h003;
  localparam logic [15:0] ADDR_SOURCE   = 16'h004;
  localparam logic [15:0] ADDR_COMMAND  = 16'h008;
  localparam logic [15:0] ADDR_RESULT   = 16'h009;
  localparam logic [15:0] ADDR_STATUS   = 16'h00A;
  localparam logic [15:0] ADDR_TRIGGER  = 16'h101;
  localparam logic [31:0] ID_VALUE      = {16'h5043, 8'h02, 8'(acq_pkg::TRIGGER_UNITS)};

  // Record of 2 + 1 + 6 words, one header beat and four beats a word
  localparam int PRETRIGGER  = 2;
  localparam int POSTTRIGGER = 6;
  localparam int BEATS       = 1 + 4 * (PRETRIGGER + 1 + POSTTRIGGER);

  // Clocks, and resets held for five register clock cycles
  localparam realtime SAMPLE_PERIOD = 6.45;
  localparam realtime REG_PERIOD    = 20.0;
  localparam realtime RESET_TIME    = 100.0;

  logic         clk_sample = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_sample_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic [127:0] adc_data [4];
  logic [3:0]   adc_valid = '0;
  logic         trig_valid;
  logic [5:0]   trig_position;
  logic [31:0]  trig_timestamp;
  logic [127:0] rd_data;
  logic         rd_valid;
  logic         rd_last;
  logic         rd_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  // Start the converter buses low
  initial begin
    for (int c = 0; c < 4; c++) begin
      adc_data[c] = '0;
    end
  end

  polecat_acq dut (
    .clk_sample     (clk_sample),
    .rst_sample_n   (rst_sample_n),
    .clk_reg        (clk_reg),
    .rst_reg_n      (rst_reg_n),
    .adc0_data      (adc_data[0]),
    .adc0_valid     (adc_valid[0]),
    .adc1_data      (adc_data[1]),
    .adc1_valid     (adc_valid[1]),
    .adc2_data      (adc_data[2]),
    .adc2_valid     (adc_valid[2]),
    .adc3_data      (adc_data[3]),
    .adc3_valid     (adc_valid[3]),
    .trig_valid     (trig_valid),
    .trig_position  (trig_position),
    .trig_timestamp (trig_timestamp),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .rd_last        (rd_last),
    .rd_ready       (rd_ready),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Watch the control outputs, and the data outputs where they are defined
  known_watch #(.NAME("trig_valid")) u_trig_valid (
    .clk(clk_sample), .enable(1'b1), .value(trig_valid));
  known_watch #(.NAME("trig_position"), .WIDTH(6)) u_trig_position (
    .clk(clk_sample), .enable(1'b1), .value(trig_position));
  known_watch #(.NAME("trig_timestamp"), .WIDTH(32)) u_trig_timestamp (
    .clk(clk_sample), .enable(1'b1), .value(trig_timestamp));
  known_watch #(.NAME("rd_valid")) u_rd_valid (
    .clk(clk_sample), .enable(1'b1), .value(rd_valid));
  known_watch #(.NAME("rd_last")) u_rd_last (
    .clk(clk_sample), .enable(1'b1), .value(rd_last));
  known_watch #(.NAME("rd_data while rd_valid"), .WIDTH(128)) u_rd_data (
    .clk(clk_sample), .enable(rd_valid), .value(rd_data));
  known_watch #(.NAME("reg_ack")) u_reg_ack (
    .clk(clk_reg), .enable(1'b1), .value(reg_ack));
  known_watch #(.NAME("reg_rdata while reg_ack"), .WIDTH(32)) u_reg_rdata (
    .clk(clk_reg), .enable(reg_ack), .value(reg_rdata));
  known_watch #(.NAME("scan_out"), .WIDTH(20)) u_scan_out (
    .clk(clk_sample), .enable(1'b1), .value(scan_out));

  // Watch every memory and clock gate
  bind RM_IHPSG13_1P_256x32_c2_bm_bist memory_watch u_memory_watch (.*);
  bind sg13g2_slgcp_1 gate_watch u_gate_watch (.*);

  // Run the clocks with unrelated phases
  always #(SAMPLE_PERIOD / 2) clk_sample = ~clk_sample;

  initial begin
    #(REG_PERIOD / 3);
    forever #(REG_PERIOD / 2) clk_reg = ~clk_reg;
  end

  // Count triggers and readout beats
  int triggers;
  int beats;
  int lasts;

  always @(posedge clk_sample) begin
    if (trig_valid === 1'b1) begin
      triggers++;
      $display("fourstate: trigger at position %0d, timestamp %0d", trig_position, trig_timestamp);
    end
    if (rd_valid === 1'b1 && rd_ready === 1'b1) begin
      beats++;
      if (rd_last === 1'b1) begin
        lasts++;
      end
    end
  end

  // Hold rd_ready low one clock in four, to exercise the output queue
  int ready_count;

  always @(posedge clk_sample) begin
    ready_count <= ready_count + 1;
    rd_ready    <= (ready_count % 4) != 3;
  end

  // One register access, held until reg_ack
  int accesses;
  int timeouts;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    int waited;
    @(posedge clk_reg);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= wdata;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    rdata = reg_rdata;
    accesses++;
    if (reg_ack !== 1'b1) begin
      timeouts++;
      $display("fourstate: no reg_ack for address 0x%03h", address);
    end
    reg_req   <= 1'b0;
    reg_write <= 1'b0;
    @(posedge clk_reg);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, address, wdata, unused);
  endtask

  // Read STATUS until the state and the loaded flag match, at most a number of reads
  task automatic wait_status(input logic [2:0] state, input int limit, output logic [31:0] status);
    for (int i = 0; i < limit; i++) begin
      access(1'b0, ADDR_STATUS, '0, status);
      if (status[2:0] === state && status[3] === 1'b1) begin
        break;
      end
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] status;
    bit          unknown_start;

    // Note that the run starts unknown, before the first clock edge
    $display("fourstate: top from unknown state, resets held for %0.1f ns", RESET_TIME);
    #1;
    unknown_start = $isunknown(trig_valid) && $isunknown(rd_valid);

    // Hold both resets with the clocks running, and release them apart
    #(RESET_TIME - 1);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_sample);
    rst_sample_n = 1'b1;
    checking = 1'b1;
    $display("fourstate: resets released at %0.2f ns", $realtime);
    result(unknown_start, "outputs unknown before the first clock edge", "four-state start");

    // Wait for the reload, and read the identity
    wait_status(3'd0, 40, status);
    result(status[3] === 1'b1, "configuration loaded after reset", $sformatf("STATUS 0x%08h", status));
    result(status[5] === 1'b0, "gap flag clear after reset", $sformatf("STATUS 0x%08h", status));
    access(1'b0, ADDR_ID, '0, data);
    result(data === ID_VALUE, "ID register", $sformatf("0x%08h", data));

    // Configure four channels, a short record and a rising edge on channel 0 unit 0, then apply
    write(ADDR_CONTROL, 32'h0000_0002);
    write(ADDR_SEGMENTS, 32'h0000_0000);
    write(ADDR_RECORD, {8'd0, 8'(POSTTRIGGER), 8'd0, 8'(PRETRIGGER)});
    write(ADDR_SOURCE, 32'h0000_0000);
    write(ADDR_TRIGGER, 32'h0000_0001);
    write(ADDR_COMMAND, 32'h0000_0001);
    access(1'b0, ADDR_RESULT, '0, data);
    result(data === 32'h0000_0001, "APPLY taken", $sformatf("RESULT 0x%08h", data));
    wait_status(3'd0, 40, status);

    // Stream low samples on every converter and arm
    @(posedge clk_sample);
    adc_valid <= 4'hf;
    write(ADDR_COMMAND, 32'h0000_0002);
    access(1'b0, ADDR_RESULT, '0, data);
    result(data === 32'h0000_0002, "ARM taken", $sformatf("RESULT 0x%08h", data));
    wait_status(3'd2, 40, status);
    $display("fourstate: waiting for a trigger at %0.2f ns", $realtime);

    // Step converter 0 up for a rising edge at position 0
    repeat (30) @(posedge clk_sample);
    adc_data[0] <= {16{8'hff}};

    // Wait for the readout to end
    for (int i = 0; i < 2000 && lasts == 0; i++) begin
      @(posedge clk_sample);
    end
    repeat (10) @(posedge clk_sample);
    result(triggers == 1, "one trigger", $sformatf("%0d seen", triggers));
    result(beats == BEATS && lasts == 1, "readout beats",
           $sformatf("%0d beats and %0d rd_last, expected %0d and 1", beats, lasts, BEATS));
    wait_status(3'd0, 40, status);
    result(status[2:0] === 3'd0 && status[13:8] === 6'd1, "idle after one segment",
           $sformatf("STATUS 0x%08h", status));
    result(timeouts == 0, "register accesses acknowledged",
           $sformatf("%0d accesses, %0d without reg_ack", accesses, timeouts));

    // Idle for a while, then report
    adc_valid <= '0;
    repeat (40) @(posedge clk_sample);
    $display("fourstate: %0d sample clocks after reset, reporting",
             int'(($realtime - RESET_TIME) / SAMPLE_PERIOD));
    -> report;
    #1;
    report_cells();
    summary("polecat_acq");
    $finish;
  end

endmodule
