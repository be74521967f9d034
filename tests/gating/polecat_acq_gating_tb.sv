// polecat-acq clock gating testbench

module polecat_acq_gating_tb;

  import acq_model_pkg::*;
  import sample_history_pkg::*;
  import trigger_model_pkg::*;
  import acq_tb_pkg::*;
  import gating_tests_pkg::*;

  acq_tb_if pins ();

  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  polecat_acq dut (
    .clk_sample     (pins.clk_sample),
    .rst_sample_n   (pins.rst_sample_n),
    .clk_reg        (pins.clk_reg),
    .rst_reg_n      (pins.rst_reg_n),
    .adc0_data      (pins.adc0_data),
    .adc0_valid     (pins.adc0_valid),
    .adc1_data      (pins.adc1_data),
    .adc1_valid     (pins.adc1_valid),
    .adc2_data      (pins.adc2_data),
    .adc2_valid     (pins.adc2_valid),
    .adc3_data      (pins.adc3_data),
    .adc3_valid     (pins.adc3_valid),
    .trig_valid     (pins.trig_valid),
    .trig_position  (pins.trig_position),
    .trig_timestamp (pins.trig_timestamp),
    .rd_data        (pins.rd_data),
    .rd_valid       (pins.rd_valid),
    .rd_last        (pins.rd_last),
    .rd_ready       (pins.rd_ready),
    .reg_req        (pins.reg_req),
    .reg_write      (pins.reg_write),
    .reg_addr       (pins.reg_addr),
    .reg_wdata      (pins.reg_wdata),
    .reg_ack        (pins.reg_ack),
    .reg_rdata      (pins.reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (pins.test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  adc_driver u_adc (
    .clk_sample   (pins.clk_sample),
    .rst_sample_n (pins.rst_sample_n),
    .adc0_data    (pins.adc0_data),
    .adc0_valid   (pins.adc0_valid),
    .adc1_data    (pins.adc1_data),
    .adc1_valid   (pins.adc1_valid),
    .adc2_data    (pins.adc2_data),
    .adc2_valid   (pins.adc2_valid),
    .adc3_data    (pins.adc3_data),
    .adc3_valid   (pins.adc3_valid)
  );

  readout_monitor u_readout (
    .clk_sample   (pins.clk_sample),
    .rst_sample_n (pins.rst_sample_n),
    .rd_data      (pins.rd_data),
    .rd_valid     (pins.rd_valid),
    .rd_last      (pins.rd_last),
    .rd_ready     (pins.rd_ready)
  );

  trigger_monitor u_trigger (
    .clk_sample     (pins.clk_sample),
    .rst_sample_n   (pins.rst_sample_n),
    .test_mode      (pins.test_mode),
    .trig_valid     (pins.trig_valid),
    .trig_position  (pins.trig_position),
    .trig_timestamp (pins.trig_timestamp)
  );

  gating_tests tests;

  // Sample clock from +period_ns
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    pins.clk_sample = 1'b0;
    forever begin
      #(period_ns / 2.0 * 1ns);
      cycle++;
      pins.clk_sample = 1'b1;
      #(period_ns / 2.0 * 1ns);
      pins.clk_sample = 1'b0;
    end
  end

  // Register clock, 20 ns, started off the sample clock's phase
  initial begin
    pins.clk_reg = 1'b0;
    #7.3ns;
    forever begin
      reg_cycle++;
      pins.clk_reg = 1'b1;
      #10ns;
      pins.clk_reg = 1'b0;
      #10ns;
    end
  end

  // Register port rules: no ack in reset or without a request
  always @(posedge pins.clk_reg) begin
    if (pins.reg_ack && !pins.rst_reg_n) fail("reg_ack while rst_reg_n is low");
    if (pins.reg_ack && !pins.reg_req) fail("reg_ack without reg_req");
  end

  // Stop a run that hangs
  initial begin
    longint limit_us;
    limit_us = 600;
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1us);
    fail($sformatf("watchdog: run still busy after %0d us", limit_us));
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // End a failing run soon after its first error
  initial begin
    wait (errors > 0);
    #(200 * period_ns * 1ns);
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    pins.rst_sample_n = 1'b0;
    pins.rst_reg_n = 1'b0;
    pins.test_mode = 1'b0;
    pins.reg_req = 1'b0;
    pins.reg_write = 1'b0;
    pins.reg_addr = '0;
    pins.reg_wdata = '0;
    history = new();
    trigger_units = acq_pkg::TRIGGER_UNITS;
    triggers = new(trigger_units);
    applied = default_settings();
    tests = new(pins);
    if (!$value$plusargs("test=%s", test_name)) test_name = "abort_wait";
    note($sformatf("test %s, sample clock %0.3f ns, %0d trigger units", test_name, period_ns, trigger_units));

    // Power-on reset of both domains
    background = BACKGROUND_CONSTANT;
    background_level = 0;
    #1ns;
    fork
      tests.sample_reset(8);
      begin
        tests.reg_clocks(3);
        #3ns;
        pins.rst_reg_n = 1'b1;
      end
    join
    tests.wait_state(STATE_IDLE);

    tests.run_case(test_name);

    if (worst_latency >= 0) $display("FIGURE trigger_latency_cycles %0d", worst_latency);
    if (snapshot_age_max >= 0.0) $display("FIGURE snapshot_age_reg_cycles %0.2f", snapshot_age_max);
    if (arms_checked > 0 || snapshots_checked > 0) begin
      note($sformatf("bound checks: %0d arms, %0d recorded clocks, %0d ring reads, %0d slice resets, %0d snapshot ages",
                     arms_checked, arm_clocks_checked, ring_reads_checked, resets_checked, snapshots_checked));
    end
    note($sformatf("%0d triggers checked, %0d valid clocks driven", triggers_checked, history.count()));
    note($sformatf("%0d STATUS reads checked for a gap flag without an invalid clock", gap_reads_checked));
    note($sformatf("first triggers after an ARM: %0d held to the pretrigger count, %0d to the ARM's arrival",
                   first_triggers_checked, exact_arms_checked));
    if (inner_watched) note($sformatf("%0d ABORT arrivals, %0d slice cycles of a halted ring watched",
                                      abort_arrivals, stopped_cycles_checked));
    if (inner_watched) begin
      foreach (record_gate_closes[path]) note($sformatf("%s: recording gate closed %0d times", path, record_gate_closes[path]));
      note($sformatf("%0d slice cycles of a closed recording gate watched", record_gate_cycles_checked));
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
