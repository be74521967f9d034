// Slice configuration registers

module slice_config
#(
  parameter int TRIGGER_UNITS = acq_pkg::TRIGGER_UNITS
) (
  input  logic                          clk_sample,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          cfg_valid,
  input  logic [5:0]                    cfg_addr,
  input  logic [31:0]                   cfg_data,
  output logic [4:0]                    ratio,
  output logic [1:0]                    format,
  output logic [2:0]                    seg_log2,
  output logic [7:0]                    segment_mask,
  output logic [15:0]                   word_mask,
  output logic [11:0]                   group_mask,
  output logic [2:0]                    block_log2,
  output acq_pkg::unit_cfg_t [TRIGGER_UNITS-1:0] unit_config
);

  logic        write_valid;
  logic [5:0]  write_addr;
  logic [31:0] write_data;
  logic [1:0]  format_clamped;
  logic [4:0]  ratio_clamped;
  logic        config_clk;

  // Register the bus pins
  always_ff @(posedge clk_sample or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_addr  <= '0;
      write_data  <= '0;
    end else begin
      write_valid <= cfg_valid;
      write_addr  <= cfg_addr;
      write_data  <= cfg_data;
    end
  end

  // Clock the configuration words only on bus writes
  clock_gate u_config_gate (
    .clk         (clk_sample),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Clamp the ratio and format so that a word always fits one ring address
  always_comb begin
    format_clamped = (write_data[9:8] == 2'd3) ? acq_pkg::FORMAT_SAMPLE : write_data[9:8];
    ratio_clamped  = (write_data[4:0] > 5'd16) ? 5'd16 : write_data[4:0];
    if ((format_clamped != acq_pkg::FORMAT_SAMPLE) && (ratio_clamped == 5'd0)) begin
      ratio_clamped = 5'd1;
    end
  end

  // Write the ring words
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      ratio    <= '0;
      format   <= acq_pkg::FORMAT_SAMPLE;
      seg_log2 <= '0;
    end else begin
      if (write_addr == 6'd0) begin
        ratio  <= ratio_clamped;
        format <= format_clamped;
      end
      if (write_addr == 6'd1) begin
        seg_log2 <= (write_data[3:0] > 4'd5) ? 3'd5 : write_data[2:0];
      end
    end
  end

  // Derive the ring and packer masks
  always_comb begin
    segment_mask = 8'hFF >> seg_log2;
    for (int i = 0; i < 16; i++) begin
      if (format == acq_pkg::FORMAT_SAMPLE) begin
        word_mask[i] = 32'(ratio) > i;
      end else begin
        word_mask[i] = 32'(ratio) > i + 1;
      end
    end
    for (int s = 0; s < 12; s++) begin
      group_mask[s] = 32'(ratio) > s + 4;
    end
    if (ratio > 5'd4) begin
      block_log2 = (format == acq_pkg::FORMAT_SAMPLE) ? 3'd0 : 3'd1;
    end else if (format == acq_pkg::FORMAT_SAMPLE) begin
      block_log2 = 3'(5'd4 - ratio);
    end else begin
      block_log2 = 3'(5'd5 - ratio);
    end
  end

  // Write the unit words
  for (genvar u = 0; u < TRIGGER_UNITS; u++) begin : g_unit
    localparam logic [5:0] Base = 6'(8 + 4 * u);

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        unit_config[u].lower    <= 8'h70;
        unit_config[u].upper    <= 8'h90;
        unit_config[u].kind     <= acq_pkg::TYPE_OFF;
        unit_config[u].polarity <= 1'b0;
        unit_config[u].width_a  <= '0;
        unit_config[u].width_b  <= '0;
      end else begin
        if (write_addr == Base) begin
          unit_config[u].lower <= write_data[7:0];
          unit_config[u].upper <= write_data[15:8];
        end
        if (write_addr == Base + 6'd1) begin
          unit_config[u].kind     <= write_data[2:0];
          unit_config[u].polarity <= write_data[4];
        end
        if (write_addr == Base + 6'd2) begin
          unit_config[u].width_a <= write_data[15:0];
          unit_config[u].width_b <= write_data[31:16];
        end
      end
    end
  end

endmodule
