// Acquisition channel slice

module acq_slice
#(
  parameter int TRIGGER_UNITS = acq_pkg::TRIGGER_UNITS
) (
  input  logic                         clk_sample,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [3:0]                   scan_in,
  output logic [3:0]                   scan_out,
  input  logic [127:0]                 smp_data,
  input  logic                         smp_valid,
  input  logic                         cfg_valid,
  input  logic [5:0]                   cfg_addr,
  input  logic [31:0]                  cfg_data,
  input  logic                         ctl_arm,
  input  logic [7:0]                   ctl_segment,
  input  logic                         ctl_freeze,
  input  logic [7:0]                   ctl_last_offset,
  input  logic                         ctl_halt,
  output logic                         tu_valid,
  output logic [16*TRIGGER_UNITS-1:0]  tu_hits,
  output logic [TRIGGER_UNITS-1:0]     tu_first_valid,
  output logic [4*TRIGGER_UNITS-1:0]   tu_first_pos,
  output logic [TRIGGER_UNITS-1:0]     tu_first_value,
  output logic [TRIGGER_UNITS-1:0]     tu_second_valid,
  output logic [4*TRIGGER_UNITS-1:0]   tu_second_pos,
  output logic [4*TRIGGER_UNITS-1:0]   tu_last_pos,
  output logic [TRIGGER_UNITS-1:0]     tu_last_value,
  output logic                         ring_armed,
  output logic [7:0]                   ring_addr,
  output logic [15:0]                  ring_count,
  output logic                         ring_wrapped,
  output logic                         ring_stopped,
  input  logic                         rdo_read,
  input  logic [7:0]                   rdo_addr,
  output logic [127:0]                 rdo_data
);

  logic [127:0]                  samples;
  logic                          samples_valid;
  logic                          stage_valid;
  logic [4:0]                    ratio;
  logic [1:0]                    format;
  logic [2:0]                    seg_log2;
  logic [7:0]                    segment_mask;
  logic [15:0]                   word_mask;
  logic [11:0]                   group_mask;
  logic [2:0]                    block_log2;
  acq_pkg::unit_cfg_t [TRIGGER_UNITS-1:0] unit_config;
  logic                          word_done;
  logic                          halt;
  logic [127:0]                  decimated;
  logic                          word_ready;
  logic                          write_enable;
  logic [7:0]                    write_addr;
  logic [127:0]                  write_data;
  logic                          record_enable;
  logic                          record_clk;

  // Leave the chains to scan insertion
  assign scan_out = '0;

  // Register the sample pins
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      samples       <= '0;
      samples_valid <= 1'b0;
    end else begin
      samples       <= smp_data;
      samples_valid <= smp_valid;
    end
  end

  // Carry the valid to stages 4 and 5
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      tu_valid    <= 1'b0;
    end else begin
      stage_valid <= samples_valid;
      tu_valid    <= stage_valid;
    end
  end

  // Decode the configuration bus
  slice_config #(
    .TRIGGER_UNITS (TRIGGER_UNITS)
  ) u_config (
    .clk_sample   (clk_sample),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .ratio        (ratio),
    .format       (format),
    .seg_log2     (seg_log2),
    .segment_mask (segment_mask),
    .word_mask    (word_mask),
    .group_mask   (group_mask),
    .block_log2   (block_log2),
    .unit_config  (unit_config)
  );

  // Place the trigger units
  for (genvar u = 0; u < TRIGGER_UNITS; u++) begin : g_unit
    trig_unit u_unit (
      .clk_sample    (clk_sample),
      .rst_n         (rst_n),
      .test_mode     (test_mode),
      .unit_config   (unit_config[u]),
      .samples       (samples),
      .samples_valid (samples_valid),
      .stage_valid   (stage_valid),
      .summary_valid (tu_valid),
      .hits          (tu_hits[16*u +: 16]),
      .first_valid   (tu_first_valid[u]),
      .first_pos     (tu_first_pos[4*u +: 4]),
      .first_value   (tu_first_value[u]),
      .second_valid  (tu_second_valid[u]),
      .second_pos    (tu_second_pos[4*u +: 4]),
      .last_pos      (tu_last_pos[4*u +: 4]),
      .last_value    (tu_last_value[u])
    );
  end

  // Assign, decimate, pack and store the words
  slice_ring u_ring (
    .clk_sample      (clk_sample),
    .rst_n           (rst_n),
    .seg_log2        (seg_log2),
    .segment_mask    (segment_mask),
    .word_mask       (word_mask),
    .ctl_arm         (ctl_arm),
    .ctl_segment     (ctl_segment),
    .ctl_freeze      (ctl_freeze),
    .ctl_last_offset (ctl_last_offset),
    .ctl_halt        (ctl_halt),
    .stage_valid     (stage_valid),
    .word_ready      (word_ready),
    .ring_armed      (ring_armed),
    .ring_addr       (ring_addr),
    .ring_count      (ring_count),
    .ring_wrapped    (ring_wrapped),
    .ring_stopped    (ring_stopped),
    .word_done       (word_done),
    .halt            (halt),
    .record_enable   (record_enable)
  );

  // Clock the decimator and the write data only while a segment records
  clock_gate u_record_gate (
    .clk         (clk_sample),
    .enable      (record_enable),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  slice_decimator u_decimator (
    .record_clk    (record_clk),
    .rst_n         (rst_n),
    .ratio         (ratio),
    .format        (format),
    .group_mask    (group_mask),
    .samples       (samples),
    .record_enable (record_enable),
    .store         (ring_armed),
    .count         (ring_count[11:0]),
    .decimated     (decimated)
  );

  slice_packer u_packer (
    .clk_sample   (clk_sample),
    .record_clk   (record_clk),
    .rst_n        (rst_n),
    .ratio        (ratio),
    .format       (format),
    .group_mask   (group_mask),
    .block_log2   (block_log2),
    .store        (ring_armed),
    .count        (ring_count),
    .addr         (ring_addr),
    .word_done    (word_done),
    .halt         (halt),
    .decimated    (decimated),
    .word_ready   (word_ready),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data)
  );

  slice_memory u_memory (
    .clk_sample   (clk_sample),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .ring_stopped (ring_stopped),
    .rdo_read     (rdo_read),
    .rdo_addr     (rdo_addr),
    .rdo_data     (rdo_data)
  );

endmodule
