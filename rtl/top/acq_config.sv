// Configuration and register block

module acq_config import acq_pkg::*; (
  input  logic clk_reg,
  input  logic rst_reg_n,
  input  logic clk_sample,
  input  logic rst_sample_n,
  input  logic test_mode,
  input  logic scan_en,

  // register port pins
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // active configuration, clamped
  output logic [1:0] chan_mode,
  output logic [1:0] format,
  output logic [4:0] decimation,
  output logic [4:0] slice_ratio,
  output logic [3:0] seg_log2,
  output logic [7:0] pretrigger,
  output logic [7:0] posttrigger,
  output source_cfg_t source,
  output unit_cfg_t [3:0][TRIGGER_UNITS-1:0] unit_cfg,

  // slice configuration buses
  output logic cfg_valid,
  output logic [5:0] cfg_addr,
  output logic [3:0][31:0] cfg_data,

  // sequencer commands
  output logic cmd_arm,
  output logic cmd_abort,
  output logic loading,
  input  logic [2:0] seq_state,
  input  logic [5:0] seg_done,
  input  logic step_error,
  input  logic gap
);

  logic        cmd_req;
  logic        cmd_req_sample;
  logic [3:0]  cmd_bits;
  logic        cmd_ack;
  logic        cmd_ack_reg;
  logic [5:0]  cmd_result;
  logic        status_req;
  logic        status_req_sample;
  logic        status_ack;
  logic        status_ack_reg;
  logic [42:0] status_snapshot;

  logic [1:0]  shadow_chan_mode;
  logic [1:0]  shadow_format;
  logic [4:0]  shadow_decimation;
  logic [3:0]  shadow_seg_log2;
  logic [7:0]  shadow_pretrigger;
  logic [7:0]  shadow_posttrigger;
  source_cfg_t shadow_source;
  unit_cfg_t [3:0][TRIGGER_UNITS-1:0] shadow_unit_cfg;

  // Carry each domain's reset state into the other
  // The reset synchronizer catches a reset of any length, and the plain
  // synchronizer behind it turns its asynchronous assertion into data.
  logic sample_alive;
  logic sample_up;
  logic reg_alive;
  logic reg_up;

  reset_sync u_sample_reset_view (
    .clk       (clk_reg),
    .rst_in_n  (rst_sample_n),
    .test_mode (test_mode),
    .rst_out_n (sample_alive)
  );

  sync_2ff u_sample_up_sync (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (sample_alive),
    .q     (sample_up)
  );

  reset_sync u_reg_reset_view (
    .clk       (clk_sample),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (reg_alive)
  );

  sync_2ff u_reg_up_sync (
    .clk   (clk_sample),
    .rst_n (1'b1),
    .d     (reg_alive),
    .q     (reg_up)
  );

  // Synchronize both handshakes
  // These synchronizers are never reset, so each side always sees the other's
  // present level, also across its own reset.
  sync_2ff u_cmd_req_sync (
    .clk   (clk_sample),
    .rst_n (1'b1),
    .d     (cmd_req),
    .q     (cmd_req_sample)
  );

  sync_2ff u_cmd_ack_sync (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (cmd_ack),
    .q     (cmd_ack_reg)
  );

  sync_2ff u_status_req_sync (
    .clk   (clk_sample),
    .rst_n (1'b1),
    .d     (status_req),
    .q     (status_req_sample)
  );

  sync_2ff u_status_ack_sync (
    .clk   (clk_reg),
    .rst_n (1'b1),
    .d     (status_ack),
    .q     (status_ack_reg)
  );

  // Register domain
  reg_block u_reg_block (
    .clk                (clk_reg),
    .rst_n              (rst_reg_n),
    .test_mode          (test_mode),
    .sample_up          (sample_up),
    .reg_req            (reg_req),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .cmd_req            (cmd_req),
    .cmd_bits           (cmd_bits),
    .cmd_ack            (cmd_ack_reg),
    .cmd_result         (cmd_result),
    .status_req         (status_req),
    .status_ack         (status_ack_reg),
    .status_snapshot    (status_snapshot),
    .shadow_chan_mode   (shadow_chan_mode),
    .shadow_format      (shadow_format),
    .shadow_decimation  (shadow_decimation),
    .shadow_seg_log2    (shadow_seg_log2),
    .shadow_pretrigger  (shadow_pretrigger),
    .shadow_posttrigger (shadow_posttrigger),
    .shadow_source      (shadow_source),
    .shadow_unit_cfg    (shadow_unit_cfg)
  );

  // Sample domain
  cfg_sample u_cfg_sample (
    .clk                (clk_sample),
    .rst_n              (rst_sample_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .reg_up             (reg_up),
    .cmd_req            (cmd_req_sample),
    .cmd_bits           (cmd_bits),
    .cmd_ack            (cmd_ack),
    .cmd_result         (cmd_result),
    .status_req         (status_req_sample),
    .status_ack         (status_ack),
    .status_snapshot    (status_snapshot),
    .shadow_chan_mode   (shadow_chan_mode),
    .shadow_format      (shadow_format),
    .shadow_decimation  (shadow_decimation),
    .shadow_seg_log2    (shadow_seg_log2),
    .shadow_pretrigger  (shadow_pretrigger),
    .shadow_posttrigger (shadow_posttrigger),
    .shadow_source      (shadow_source),
    .shadow_unit_cfg    (shadow_unit_cfg),
    .chan_mode          (chan_mode),
    .format             (format),
    .decimation         (decimation),
    .slice_ratio        (slice_ratio),
    .seg_log2           (seg_log2),
    .pretrigger         (pretrigger),
    .posttrigger        (posttrigger),
    .source             (source),
    .unit_cfg           (unit_cfg),
    .cfg_valid          (cfg_valid),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .cmd_arm            (cmd_arm),
    .cmd_abort          (cmd_abort),
    .loading            (loading),
    .seq_state          (seq_state),
    .seg_done           (seg_done),
    .step_error         (step_error),
    .gap                (gap)
  );

endmodule
