// Sample-domain configuration

module cfg_sample import acq_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic reg_up,

  // command handshake
  input  logic cmd_req,
  input  logic [3:0] cmd_bits,
  output logic cmd_ack,
  output logic [5:0] cmd_result,

  // status handshake
  input  logic status_req,
  output logic status_ack,
  output logic [42:0] status_snapshot,

  // shadow registers, still while cmd_req is high
  input  logic [1:0] shadow_chan_mode,
  input  logic [1:0] shadow_format,
  input  logic [4:0] shadow_decimation,
  input  logic [3:0] shadow_seg_log2,
  input  logic [7:0] shadow_pretrigger,
  input  logic [7:0] shadow_posttrigger,
  input  source_cfg_t shadow_source,
  input  unit_cfg_t [3:0][TRIGGER_UNITS-1:0] shadow_unit_cfg,

  // active configuration
  output logic [1:0] chan_mode,
  output logic [1:0] format,
  output logic [4:0] decimation,
  output logic [4:0] slice_ratio,
  output logic [3:0] seg_log2,
  output logic [7:0] pretrigger,
  output logic [7:0] posttrigger,
  output source_cfg_t source,
  output unit_cfg_t [3:0][TRIGGER_UNITS-1:0] unit_cfg,

  // slice configuration bus
  output logic cfg_valid,
  output logic [5:0] cfg_addr,
  output logic [3:0][31:0] cfg_data,

  // sequencer
  output logic cmd_arm,
  output logic cmd_abort,
  output logic loading,
  input  logic [2:0] seq_state,
  input  logic [5:0] seg_done,
  input  logic step_error,
  input  logic gap
);

  localparam logic [2:0] STATE_IDLE    = 3'd0;
  localparam logic [2:0] STATE_LOADING = 3'd1;
  localparam logic [2:0] STATE_WAIT    = 3'd2;
  localparam logic [2:0] STATE_POST    = 3'd3;

  localparam unit_cfg_t UNIT_DEFAULT = '{
    upper:    8'h90,
    lower:    8'h70,
    kind:     TYPE_OFF,
    polarity: 1'b0,
    width_a:  16'd0,
    width_b:  16'd0
  };

  logic ready;
  logic prepare;
  logic loaded;
  logic arm_pending;
  logic load_done;

  // Wait after reset until both requests have been seen low
  // The request synchronizers are not reset, so a request raised before this
  // domain's reset is never mistaken for a new one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (!cmd_req && !status_req) begin
      ready <= 1'b1;
    end
  end

  // Capture the command bits once the request is seen
  logic       fetch;
  logic       take;
  logic [3:0] command;

  assign fetch = ready && cmd_req && !cmd_ack && !loading && !take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take    <= 1'b0;
      command <= '0;
    end else begin
      take <= fetch;
      if (fetch) begin
        command <= cmd_bits;
      end
    end
  end

  // Judge the command against the state it arrives in
  logic user_ok;
  logic apply_asked;
  logic arm_asked;
  logic abort_asked;
  logic apply_take;
  logic arm_take;
  logic abort_take;
  logic seq_idle;

  assign user_ok     = command[3] || reg_up;
  assign apply_asked = command[0] && user_ok;
  assign arm_asked   = command[1] && user_ok;
  assign abort_asked = command[2] && user_ok;
  assign seq_idle    = seq_state == STATE_IDLE;
  assign apply_take  = apply_asked && seq_idle;
  assign arm_take    = arm_asked && !apply_take && seq_idle && loaded;
  assign abort_take  = abort_asked && (seq_state == STATE_WAIT || seq_state == STATE_POST);

  // Sequence the command and the loading
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ack     <= 1'b0;
      cmd_arm     <= 1'b0;
      cmd_abort   <= 1'b0;
      loading     <= 1'b0;
      prepare     <= 1'b0;
      loaded      <= 1'b0;
      arm_pending <= 1'b0;
    end else begin
      cmd_arm   <= 1'b0;
      cmd_abort <= 1'b0;
      prepare   <= 1'b0;

      if (take) begin
        cmd_arm     <= arm_take;
        cmd_abort   <= abort_take;
        arm_pending <= arm_asked && apply_take;
        loading     <= apply_take;
        prepare     <= apply_take;
        cmd_ack     <= !apply_take;
      end else if (load_done) begin
        cmd_arm <= arm_pending && seq_idle;
        loading <= 1'b0;
        loaded  <= 1'b1;
        cmd_ack <= 1'b1;
      end else if (cmd_ack && !cmd_req) begin
        cmd_ack <= 1'b0;
      end
    end
  end

  // Record the result for the register domain
  // The result and the snapshot have no reset, so a reset of this domain never
  // changes them while the register domain may be reading them.
  always_ff @(posedge clk) begin
    if (take) begin
      cmd_result <= {abort_asked && !abort_take,
                     arm_asked && !arm_take && !apply_take,
                     apply_asked && !apply_take,
                     abort_take,
                     arm_take,
                     apply_take};
    end else if (load_done) begin
      cmd_result[4] <= arm_pending && !seq_idle;
      cmd_result[1] <= arm_pending && seq_idle;
    end
  end

  // Copy the shadow registers
  logic [1:0] raw_chan_mode;
  logic [1:0] raw_format;
  logic [4:0] raw_decimation;
  logic [3:0] raw_seg_log2;
  logic [7:0] raw_pretrigger;
  logic [7:0] raw_posttrigger;

  logic copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take && apply_take),
    .test_enable (test_mode),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_chan_mode   <= MODE_ONE;
      raw_format      <= FORMAT_SAMPLE;
      raw_decimation  <= 5'd0;
      raw_seg_log2    <= 4'd0;
      raw_pretrigger  <= 8'd128;
      raw_posttrigger <= 8'd127;
      source          <= '0;
      for (int c = 0; c < 4; c++) begin
        for (int u = 0; u < TRIGGER_UNITS; u++) begin
          unit_cfg[c][u] <= UNIT_DEFAULT;
        end
      end
    end else begin
      raw_chan_mode   <= shadow_chan_mode;
      raw_format      <= shadow_format;
      raw_decimation  <= shadow_decimation;
      raw_seg_log2    <= shadow_seg_log2;
      raw_pretrigger  <= shadow_pretrigger;
      raw_posttrigger <= shadow_posttrigger;
      source          <= shadow_source;
      unit_cfg        <= shadow_unit_cfg;
    end
  end

  // Clamp the mode, format, ratio, segments and posttrigger
  logic [1:0] mode_clamped;
  logic [1:0] format_clamped;
  logic [4:0] decimation_clamped;
  logic [4:0] ratio_clamped;
  logic [3:0] seg_clamped;
  logic [7:0] post_limit;
  logic [7:0] post_raised;
  logic [7:0] post_clamped;
  logic [1:0] slices_log2;
  logic [4:0] ratio_reduced;
  logic [5:0] clamps;

  always_comb begin
    mode_clamped   = raw_chan_mode == 2'd3 ? MODE_FOUR : raw_chan_mode;
    format_clamped = raw_format == 2'd3 ? FORMAT_SAMPLE : raw_format;

    if (raw_decimation == 5'd0 && format_clamped != FORMAT_SAMPLE) begin
      decimation_clamped = 5'd1;
    end else if (raw_decimation > 5'd16) begin
      decimation_clamped = 5'd16;
    end else begin
      decimation_clamped = raw_decimation;
    end

    case (mode_clamped)
      MODE_ONE: slices_log2 = 2'd2;
      MODE_TWO: slices_log2 = 2'd1;
      default:  slices_log2 = 2'd0;
    endcase
    ratio_reduced = decimation_clamped - 5'(slices_log2);
    if (decimation_clamped <= 5'd4) begin
      ratio_clamped = decimation_clamped;
    end else if (ratio_reduced < 5'd4) begin
      ratio_clamped = 5'd4;
    end else begin
      ratio_clamped = ratio_reduced;
    end

    seg_clamped  = raw_seg_log2 > 4'd5 ? 4'd5 : raw_seg_log2;
    post_limit   = 8'hFF >> seg_clamped;
    post_raised  = raw_posttrigger < 8'(RING_LAG) ? 8'(RING_LAG) : raw_posttrigger;
    post_clamped = post_raised > post_limit ? post_limit : post_raised;
  end

  // Clamp the pretrigger one cycle later, against the clamped posttrigger
  logic [7:0] pre_limit;
  logic       pre_over;

  assign pre_limit = (8'hFF >> seg_log2) - posttrigger;
  assign pre_over  = raw_pretrigger > pre_limit;

  // Clock the clamped copies only while loading, which covers the two cycles that they
  // take to follow the raw copy
  logic clamp_clk;

  clock_gate u_clamp_gate (
    .clk         (clk),
    .enable      (loading),
    .test_enable (scan_en),
    .gated_clk   (clamp_clk)
  );

  always_ff @(posedge clamp_clk or negedge rst_n) begin
    if (!rst_n) begin
      chan_mode   <= MODE_ONE;
      format      <= FORMAT_SAMPLE;
      decimation  <= 5'd0;
      slice_ratio <= 5'd0;
      seg_log2    <= 4'd0;
      posttrigger <= 8'd127;
      pretrigger  <= 8'd128;
      clamps      <= '0;
    end else begin
      chan_mode   <= mode_clamped;
      format      <= format_clamped;
      decimation  <= decimation_clamped;
      slice_ratio <= ratio_clamped;
      seg_log2    <= seg_clamped;
      posttrigger <= post_clamped;
      pretrigger  <= pre_over ? pre_limit : raw_pretrigger;
      clamps      <= {pre_over,
                      post_clamped != raw_posttrigger,
                      seg_clamped != raw_seg_log2,
                      decimation_clamped != raw_decimation,
                      format_clamped != raw_format,
                      mode_clamped != raw_chan_mode};
    end
  end

  // Send the slices their words
  cfg_loader u_loader (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (prepare),
    .chan_mode   (chan_mode),
    .format      (format),
    .slice_ratio (slice_ratio),
    .seg_log2    (seg_log2),
    .unit_cfg    (unit_cfg),
    .done        (load_done),
    .cfg_valid   (cfg_valid),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data)
  );

  // Answer the status handshake
  logic [2:0]  status_state;
  logic [42:0] status_live;

  assign status_state = loading ? STATE_LOADING : seq_state;
  assign status_live  = {gap, clamps, decimation, seg_log2, posttrigger, pretrigger,
                         seg_done, step_error, loaded, status_state};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
    end else if (status_ack) begin
      status_ack <= status_req;
    end else begin
      status_ack <= ready && status_req;
    end
  end

  always_ff @(posedge clk) begin
    if (ready && status_req && !status_ack) begin
      status_snapshot <= status_live;
    end
  end

`ifndef SYNTHESIS
  // Check that an apply and its load fall in IDLE
  property apply_in_idle;
    @(posedge clk) disable iff (!rst_n)
      ((take && apply_take) || loading) |-> seq_state == STATE_IDLE;
  endproperty

  assert property (apply_in_idle)
    else $error("apply taken or loading with the sequencer in state %0d", seq_state);
`endif

endmodule
