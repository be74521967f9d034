// Slice configuration bus driver

module cfg_loader import acq_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic [1:0] chan_mode,
  input  logic [1:0] format,
  input  logic [4:0] slice_ratio,
  input  logic [3:0] seg_log2,
  input  unit_cfg_t [3:0][TRIGGER_UNITS-1:0] unit_cfg,
  output logic done,
  output logic cfg_valid,
  output logic [5:0] cfg_addr,
  output logic [3:0][31:0] cfg_data
);

  localparam logic [5:0] LAST_ADDR = 6'(4 * TRIGGER_UNITS + 6);

  logic       sending;
  logic [5:0] send_addr;
  logic [5:0] next_addr;
  logic [2:0] unit_index;

  // Step through addresses 0, 1, then three words per unit
  always_comb begin
    if (send_addr == 6'd1) begin
      next_addr = 6'd8;
    end else if (send_addr[1:0] == 2'd2) begin
      next_addr = send_addr + 6'd2;
    end else begin
      next_addr = send_addr + 6'd1;
    end
  end

  assign unit_index = 3'(send_addr[5:2] - 4'd2);

  // Form each channel's word for this address
  logic [3:0][31:0] channel_word;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      unit_cfg_t unit;
      unit = '0;
      for (int u = 0; u < TRIGGER_UNITS; u++) begin
        if (unit_index == 3'(u)) begin
          unit = unit_cfg[c][u];
        end
      end
      case (send_addr[1:0])
        2'd0:    channel_word[c] = {16'd0, unit.upper, unit.lower};
        2'd1:    channel_word[c] = {27'd0, unit.polarity, 1'b0, unit.kind};
        default: channel_word[c] = {unit.width_b, unit.width_a};
      endcase
    end
  end

  // Give every slice the units of its own channel
  logic [3:0][1:0]  slice_channel;
  logic [3:0][31:0] slice_word;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (chan_mode)
        MODE_ONE: slice_channel[k] = 2'd0;
        MODE_TWO: slice_channel[k] = 2'(k >> 1);
        default:  slice_channel[k] = 2'(k);
      endcase
      if (send_addr == 6'd0) begin
        slice_word[k] = {22'd0, format, 3'd0, slice_ratio};
      end else if (send_addr == 6'd1) begin
        slice_word[k] = {28'd0, seg_log2};
      end else begin
        slice_word[k] = channel_word[slice_channel[k]];
      end
    end
  end

  // Send one word per cycle
  logic word_clk;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (sending),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr <= '0;
      cfg_data <= '0;
    end else if (sending) begin
      cfg_addr <= send_addr;
      cfg_data <= slice_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending   <= 1'b0;
      send_addr <= '0;
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= sending;

      if (start) begin
        sending   <= 1'b1;
        send_addr <= '0;
      end else if (sending) begin
        sending   <= send_addr != LAST_ADDR;
        send_addr <= next_addr;
      end
    end
  end

  assign done = cfg_valid && !sending;

endmodule
