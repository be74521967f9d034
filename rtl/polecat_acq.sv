// polecat-acq top level

module polecat_acq import acq_pkg::*; (
  input  logic         clk_sample,
  input  logic         rst_sample_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic [127:0] adc0_data,
  input  logic         adc0_valid,
  input  logic [127:0] adc1_data,
  input  logic         adc1_valid,
  input  logic [127:0] adc2_data,
  input  logic         adc2_valid,
  input  logic [127:0] adc3_data,
  input  logic         adc3_valid,
  output logic         trig_valid,
  output logic [5:0]   trig_position,
  output logic [31:0]  trig_timestamp,
  output logic [127:0] rd_data,
  output logic         rd_valid,
  output logic         rd_last,
  input  logic         rd_ready,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // Resets
  logic rst_sample_sync_n;
  logic rst_reg_sync_n;
  logic [3:0] slice_rst_n;

  // Active configuration
  logic [1:0]  chan_mode;
  logic [1:0]  format;
  logic [4:0]  decimation;
  logic [4:0]  slice_ratio;
  logic [3:0]  seg_log2;
  logic [7:0]  pretrigger;
  logic [7:0]  posttrigger;
  source_cfg_t source;
  unit_cfg_t [3:0][TRIGGER_UNITS-1:0] unit_cfg;
  logic        cfg_valid;
  logic [5:0]  cfg_addr;
  logic [3:0][31:0] cfg_data;

  // Commands and status
  logic       cmd_arm;
  logic       cmd_abort;
  logic       loading;
  logic [2:0] seq_state;
  logic [5:0] seg_done;
  logic       step_error;
  logic       gap;

  // Samples to the slices
  logic [3:0][127:0] smp_data;
  logic              smp_valid;

  // Word summaries and ring tags from the slices
  logic [3:0]                         tu_valid;
  logic [3:0][16*TRIGGER_UNITS-1:0]   tu_hits;
  logic [3:0][TRIGGER_UNITS-1:0]      tu_first_valid;
  logic [3:0][4*TRIGGER_UNITS-1:0]    tu_first_pos;
  logic [3:0][TRIGGER_UNITS-1:0]      tu_first_value;
  logic [3:0][TRIGGER_UNITS-1:0]      tu_second_valid;
  logic [3:0][4*TRIGGER_UNITS-1:0]    tu_second_pos;
  logic [3:0][4*TRIGGER_UNITS-1:0]    tu_last_pos;
  logic [3:0][TRIGGER_UNITS-1:0]      tu_last_value;
  logic [3:0]                         ring_armed;
  logic [3:0][7:0]                    ring_addr;
  logic [3:0][15:0]                   ring_count;
  logic [3:0]                         ring_wrapped;
  logic [3:0]                         ring_stopped;

  // Slice control and readout
  logic [3:0]        ctl_arm;
  logic [3:0][7:0]   ctl_segment;
  logic [3:0]        ctl_freeze;
  logic [3:0][7:0]   ctl_last_offset;
  logic [3:0]        ctl_halt;
  logic [3:0]        rdo_read;
  logic [3:0][7:0]   rdo_addr;
  logic [3:0][127:0] rdo_data;

  // Trigger events
  logic        seq_wait;
  logic [7:0]  seq_segment;
  logic        seq_restart;
  logic [31:0] timestamp;
  logic        event_valid;
  logic [7:0]  event_addr;
  logic [7:0]  trig_addr;
  logic [15:0] trig_count;
  logic        trig_wrapped;

  // Segment table and readout
  logic        table_write;
  logic [4:0]  table_write_index;
  logic [31:0] table_write_entry;
  logic [31:0] table_write_timestamp;
  logic        table_read;
  logic [4:0]  table_read_index;
  logic        table_valid;
  logic [31:0] table_entry;
  logic [31:0] table_timestamp;
  logic        readout_start;
  logic        readout_run;
  logic        readout_done;

  // Synchronize the reset of each domain
  reset_sync u_reset_sync_sample (
    .clk      (clk_sample),
    .rst_in_n (rst_sample_n),
    .test_mode(test_mode),
    .rst_out_n(rst_sample_sync_n)
  );

  reset_sync u_reset_sync_reg (
    .clk      (clk_reg),
    .rst_in_n (rst_reg_n),
    .test_mode(test_mode),
    .rst_out_n(rst_reg_sync_n)
  );

  reset_dist u_reset_dist (
    .clk_sample (clk_sample),
    .rst_n      (rst_sample_sync_n),
    .raw_rst_n  (rst_sample_n),
    .test_mode  (test_mode),
    .slice_rst_n(slice_rst_n)
  );

  acq_config u_config (
    .clk_reg     (clk_reg),
    .rst_reg_n   (rst_reg_sync_n),
    .clk_sample  (clk_sample),
    .rst_sample_n(rst_sample_sync_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .chan_mode   (chan_mode),
    .format      (format),
    .decimation  (decimation),
    .slice_ratio (slice_ratio),
    .seg_log2    (seg_log2),
    .pretrigger  (pretrigger),
    .posttrigger (posttrigger),
    .source      (source),
    .unit_cfg    (unit_cfg),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cmd_arm     (cmd_arm),
    .cmd_abort   (cmd_abort),
    .loading     (loading),
    .seq_state   (seq_state),
    .seg_done    (seg_done),
    .step_error  (step_error),
    .gap         (gap)
  );

  acq_crossbar u_crossbar (
    .clk_sample(clk_sample),
    .rst_n     (rst_sample_sync_n),
    .chan_mode (chan_mode),
    .adc0_data (adc0_data),
    .adc1_data (adc1_data),
    .adc2_data (adc2_data),
    .adc3_data (adc3_data),
    .adc0_valid(adc0_valid),
    .adc1_valid(adc1_valid),
    .adc2_valid(adc2_valid),
    .adc3_valid(adc3_valid),
    .smp_data  (smp_data),
    .smp_valid (smp_valid)
  );

  // Channel slices
  acq_slice u_slice_0 (
    .clk_sample     (clk_sample),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .smp_data       (smp_data[0]),
    .smp_valid      (smp_valid),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data[0]),
    .ctl_arm        (ctl_arm[0]),
    .ctl_segment    (ctl_segment[0]),
    .ctl_freeze     (ctl_freeze[0]),
    .ctl_last_offset(ctl_last_offset[0]),
    .ctl_halt       (ctl_halt[0]),
    .tu_valid       (tu_valid[0]),
    .tu_hits        (tu_hits[0]),
    .tu_first_valid (tu_first_valid[0]),
    .tu_first_pos   (tu_first_pos[0]),
    .tu_first_value (tu_first_value[0]),
    .tu_second_valid(tu_second_valid[0]),
    .tu_second_pos  (tu_second_pos[0]),
    .tu_last_pos    (tu_last_pos[0]),
    .tu_last_value  (tu_last_value[0]),
    .ring_armed     (ring_armed[0]),
    .ring_addr      (ring_addr[0]),
    .ring_count     (ring_count[0]),
    .ring_wrapped   (ring_wrapped[0]),
    .ring_stopped   (ring_stopped[0]),
    .rdo_read       (rdo_read[0]),
    .rdo_addr       (rdo_addr[0]),
    .rdo_data       (rdo_data[0])
  );

  acq_slice u_slice_1 (
    .clk_sample     (clk_sample),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .smp_data       (smp_data[1]),
    .smp_valid      (smp_valid),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data[1]),
    .ctl_arm        (ctl_arm[1]),
    .ctl_segment    (ctl_segment[1]),
    .ctl_freeze     (ctl_freeze[1]),
    .ctl_last_offset(ctl_last_offset[1]),
    .ctl_halt       (ctl_halt[1]),
    .tu_valid       (tu_valid[1]),
    .tu_hits        (tu_hits[1]),
    .tu_first_valid (tu_first_valid[1]),
    .tu_first_pos   (tu_first_pos[1]),
    .tu_first_value (tu_first_value[1]),
    .tu_second_valid(tu_second_valid[1]),
    .tu_second_pos  (tu_second_pos[1]),
    .tu_last_pos    (tu_last_pos[1]),
    .tu_last_value  (tu_last_value[1]),
    .ring_armed     (ring_armed[1]),
    .ring_addr      (ring_addr[1]),
    .ring_count     (ring_count[1]),
    .ring_wrapped   (ring_wrapped[1]),
    .ring_stopped   (ring_stopped[1]),
    .rdo_read       (rdo_read[1]),
    .rdo_addr       (rdo_addr[1]),
    .rdo_data       (rdo_data[1])
  );

  acq_slice u_slice_2 (
    .clk_sample     (clk_sample),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .smp_data       (smp_data[2]),
    .smp_valid      (smp_valid),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data[2]),
    .ctl_arm        (ctl_arm[2]),
    .ctl_segment    (ctl_segment[2]),
    .ctl_freeze     (ctl_freeze[2]),
    .ctl_last_offset(ctl_last_offset[2]),
    .ctl_halt       (ctl_halt[2]),
    .tu_valid       (tu_valid[2]),
    .tu_hits        (tu_hits[2]),
    .tu_first_valid (tu_first_valid[2]),
    .tu_first_pos   (tu_first_pos[2]),
    .tu_first_value (tu_first_value[2]),
    .tu_second_valid(tu_second_valid[2]),
    .tu_second_pos  (tu_second_pos[2]),
    .tu_last_pos    (tu_last_pos[2]),
    .tu_last_value  (tu_last_value[2]),
    .ring_armed     (ring_armed[2]),
    .ring_addr      (ring_addr[2]),
    .ring_count     (ring_count[2]),
    .ring_wrapped   (ring_wrapped[2]),
    .ring_stopped   (ring_stopped[2]),
    .rdo_read       (rdo_read[2]),
    .rdo_addr       (rdo_addr[2]),
    .rdo_data       (rdo_data[2])
  );

  acq_slice u_slice_3 (
    .clk_sample     (clk_sample),
    .rst_n          (slice_rst_n[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .smp_data       (smp_data[3]),
    .smp_valid      (smp_valid),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data[3]),
    .ctl_arm        (ctl_arm[3]),
    .ctl_segment    (ctl_segment[3]),
    .ctl_freeze     (ctl_freeze[3]),
    .ctl_last_offset(ctl_last_offset[3]),
    .ctl_halt       (ctl_halt[3]),
    .tu_valid       (tu_valid[3]),
    .tu_hits        (tu_hits[3]),
    .tu_first_valid (tu_first_valid[3]),
    .tu_first_pos   (tu_first_pos[3]),
    .tu_first_value (tu_first_value[3]),
    .tu_second_valid(tu_second_valid[3]),
    .tu_second_pos  (tu_second_pos[3]),
    .tu_last_pos    (tu_last_pos[3]),
    .tu_last_value  (tu_last_value[3]),
    .ring_armed     (ring_armed[3]),
    .ring_addr      (ring_addr[3]),
    .ring_count     (ring_count[3]),
    .ring_wrapped   (ring_wrapped[3]),
    .ring_stopped   (ring_stopped[3]),
    .rdo_read       (rdo_read[3]),
    .rdo_addr       (rdo_addr[3]),
    .rdo_data       (rdo_data[3])
  );

  // Scan chains 16 to 19 are stitched into the top by the flow
  assign scan_out[19:16] = 4'd0;

  /* verilator lint_off PINCONNECTEMPTY */
  trig_combiner u_combiner (
    .clk_sample     (clk_sample),
    .rst_n          (rst_sample_sync_n),
    .scan_en        (scan_en),
    .settings_load  (loading),
    .chan_mode      (chan_mode),
    .unit_cfg       (unit_cfg),
    .source         (source),
    .seg_log2       (seg_log2),
    .pretrigger     (pretrigger),
    .tu_valid       (tu_valid),
    .tu_hits        (tu_hits),
    .tu_first_valid (tu_first_valid),
    .tu_first_pos   (tu_first_pos),
    .tu_first_value (tu_first_value),
    .tu_second_valid(tu_second_valid),
    .tu_second_pos  (tu_second_pos),
    .tu_last_pos    (tu_last_pos),
    .tu_last_value  (tu_last_value),
    .ring_armed     (ring_armed[0]),
    .ring_addr      (ring_addr[0]),
    .ring_count     (ring_count[0]),
    .ring_wrapped   (ring_wrapped[0]),
    .seq_wait       (seq_wait),
    .seq_segment    (seq_segment),
    .seq_restart    (seq_restart),
    .timestamp      (timestamp),
    .event_valid    (event_valid),
    .event_addr     (event_addr),
    .event_count    (),
    .event_wrapped  (),
    .trig_valid     (trig_valid),
    .trig_position  (trig_position),
    .trig_timestamp (trig_timestamp),
    .trig_addr      (trig_addr),
    .trig_count     (trig_count),
    .trig_wrapped   (trig_wrapped)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  acq_timestamp u_timestamp (
    .clk_sample(clk_sample),
    .rst_n     (rst_sample_sync_n),
    .timestamp (timestamp)
  );

  acq_sequencer u_sequencer (
    .clk_sample     (clk_sample),
    .rst_n          (rst_sample_sync_n),
    .seg_log2       (seg_log2),
    .posttrigger    (posttrigger),
    .cmd_arm        (cmd_arm),
    .cmd_abort      (cmd_abort),
    .seq_state      (seq_state),
    .seg_done       (seg_done),
    .step_error     (step_error),
    .gap            (gap),
    .seq_wait       (seq_wait),
    .seq_segment    (seq_segment),
    .seq_restart    (seq_restart),
    .event_valid    (event_valid),
    .event_addr     (event_addr),
    .trig_valid     (trig_valid),
    .trig_position  (trig_position),
    .trig_timestamp (trig_timestamp),
    .trig_addr      (trig_addr),
    .trig_count     (trig_count),
    .trig_wrapped   (trig_wrapped),
    .table_write    (table_write),
    .table_index    (table_write_index),
    .table_entry    (table_write_entry),
    .table_timestamp(table_write_timestamp),
    .ring_armed     (ring_armed),
    .ring_addr      (ring_addr),
    .ring_count     (ring_count),
    .ring_wrapped   (ring_wrapped),
    .ring_stopped   (ring_stopped),
    // Slice 1's valid stands for all four slices, which take one valid and run in step
    .summary_valid  (tu_valid[1]),
    .ctl_arm        (ctl_arm),
    .ctl_segment    (ctl_segment),
    .ctl_freeze     (ctl_freeze),
    .ctl_last_offset(ctl_last_offset),
    .ctl_halt       (ctl_halt),
    .readout_start  (readout_start),
    .readout_run    (readout_run),
    .readout_done   (readout_done)
  );

  seg_table u_seg_table (
    .clk_sample     (clk_sample),
    .rst_n          (rst_sample_sync_n),
    .scan_en        (scan_en),
    .write_enable   (table_write),
    .write_index    (table_write_index),
    .write_entry    (table_write_entry),
    .write_timestamp(table_write_timestamp),
    .read_enable    (table_read),
    .read_index     (table_read_index),
    .read_valid     (table_valid),
    .read_entry     (table_entry),
    .read_timestamp (table_timestamp)
  );

  readout_engine u_readout (
    .clk_sample     (clk_sample),
    .rst_n          (rst_sample_sync_n),
    .scan_en        (scan_en),
    .chan_mode      (chan_mode),
    .format         (format),
    .decimation     (decimation),
    .slice_ratio    (slice_ratio),
    .seg_log2       (seg_log2),
    .pretrigger     (pretrigger),
    .posttrigger    (posttrigger),
    .run            (readout_run),
    .start          (readout_start),
    .done           (readout_done),
    .table_read     (table_read),
    .table_index    (table_read_index),
    .table_valid    (table_valid),
    .table_entry    (table_entry),
    .table_timestamp(table_timestamp),
    .rdo_read       (rdo_read),
    .rdo_addr       (rdo_addr),
    .rdo_data       (rdo_data),
    .rd_data        (rd_data),
    .rd_valid       (rd_valid),
    .rd_last        (rd_last),
    .rd_ready       (rd_ready)
  );

`ifndef SYNTHESIS
  // Count the words since the last arm
  logic [8:0] words_since_arm;

  always_ff @(posedge clk_sample or negedge rst_sample_sync_n) begin
    if (!rst_sample_sync_n) begin
      words_since_arm <= '0;
    end else if (seq_restart) begin
      words_since_arm <= '0;
    end else if (tu_valid[1] && words_since_arm != '1) begin
      words_since_arm <= words_since_arm + 9'd1;
    end
  end

  // Check that no trigger is accepted before the pretrigger words after an arm
  property pretrigger_kept;
    @(posedge clk_sample) disable iff (!rst_sample_sync_n)
      (event_valid && seq_wait && !cmd_abort) |-> words_since_arm >= {1'b0, pretrigger};
  endproperty

  assert property (pretrigger_kept)
    else $error("trigger accepted %0d words after the arm, before the pretrigger of %0d", words_since_arm, pretrigger);
`endif

endmodule
