// Register block

module reg_block import acq_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic sample_up,

  // register port
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // command handshake
  output logic cmd_req,
  output logic [3:0] cmd_bits,
  input  logic cmd_ack,
  input  logic [5:0] cmd_result,

  // status handshake
  output logic status_req,
  input  logic status_ack,
  input  logic [42:0] status_snapshot,

  // shadow registers
  output logic [1:0] shadow_chan_mode,
  output logic [1:0] shadow_format,
  output logic [4:0] shadow_decimation,
  output logic [3:0] shadow_seg_log2,
  output logic [7:0] shadow_pretrigger,
  output logic [7:0] shadow_posttrigger,
  output source_cfg_t shadow_source,
  output unit_cfg_t [3:0][TRIGGER_UNITS-1:0] shadow_unit_cfg
);

  localparam logic [15:0] ADDR_ID        = 16'h000;
  localparam logic [15:0] ADDR_CONTROL   = 16'h001;
  localparam logic [15:0] ADDR_SEGMENTS  = 16'h002;
  localparam logic [15:0] ADDR_RECORD    = 16'h003;
  localparam logic [15:0] ADDR_SOURCE    = 16'h004;
  localparam logic [15:0] ADDR_COMMAND   = 16'h008;
  localparam logic [15:0] ADDR_RESULT    = 16'h009;
  localparam logic [15:0] ADDR_STATUS    = 16'h00A;
  localparam logic [15:0] ADDR_EFFECTIVE = 16'h00B;
  localparam logic [15:0] ADDR_CLAMPS    = 16'h00C;

  localparam logic [31:0] ID_VALUE = {16'h5043, 8'h02, 8'(TRIGGER_UNITS)};
  localparam logic [31:0] RESULT_IN_RESET = 32'h0001_0000;
  localparam logic [3:0] RELOAD_BITS = 4'b1001;

  // Snapshot of a sample domain just out of reset (pretrigger 128, posttrigger 127)
  localparam logic [42:0] SNAPSHOT_IN_RESET = {1'b0, 6'd0, 5'd0, 4'd0, 8'd127, 8'd128, 11'd0};

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_COMMAND,
    PORT_STATUS_START,
    PORT_STATUS_END
  } port_state_t;

  port_state_t port_state;
  logic        restore;
  logic        reload_pending;
  logic [31:0] result;
  logic [42:0] status_copy;
  logic        status_known;
  logic [31:0] read_data;

  // Decode the address
  logic       is_command;
  logic       is_status;
  logic       is_unit;
  logic       is_shadow;
  logic [1:0] unit_channel;
  logic [2:0] unit_index;
  logic [1:0] unit_field;

  assign unit_channel = reg_addr[6:5];
  assign unit_index   = reg_addr[4:2];
  assign unit_field   = reg_addr[1:0];

  assign is_command = reg_addr == ADDR_COMMAND;
  assign is_status  = reg_addr == ADDR_STATUS
                   || reg_addr == ADDR_EFFECTIVE
                   || reg_addr == ADDR_CLAMPS;
  assign is_unit    = reg_addr[15:7] == 9'h002
                   && {1'b0, unit_index} < 4'(TRIGGER_UNITS)
                   && unit_field != 2'd3;
  assign is_shadow  = reg_addr == ADDR_CONTROL
                   || reg_addr == ADDR_SEGMENTS
                   || reg_addr == ADDR_RECORD
                   || reg_addr == ADDR_SOURCE
                   || is_unit;

  // Note the end of reset as data for the flops without reset
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Delay the view of the sample domain's reset by one cycle, so that STATUS[16] changes in
  // the same cycle as the snapshot copy it goes with
  logic sample_up_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_up_seen <= 1'b0;
    end else begin
      sample_up_seen <= sample_up;
    end
  end

  // Qualify the port and both handshakes
  logic access;
  logic command_busy;
  logic shadow_write;
  logic command_start;
  logic reload_start;
  logic status_start;
  logic status_capture;

  assign access         = running && port_state == PORT_IDLE && reg_req && !reg_ack;
  assign command_busy   = cmd_req || cmd_ack;
  assign shadow_write   = access && reg_write && is_shadow && !command_busy && !restore;
  assign reload_start   = running && sample_up && reload_pending && !command_busy && !restore;
  assign command_start  = access && reg_write && is_command && sample_up
                       && !reload_pending && !command_busy && !restore;
  assign status_start   = running && sample_up && !status_req && !status_ack;
  assign status_capture = sample_up && status_req && status_ack;

  // Run the command handshake
  // These flops have no asynchronous reset: a handshake in flight when the
  // register domain enters reset runs to its end, so the sample domain never
  // sees the request or the shadows move early.
  always_ff @(posedge clk) begin
    if (!sample_up) begin
      cmd_req <= 1'b0;
    end else if (cmd_req) begin
      cmd_req <= !cmd_ack;
    end else begin
      cmd_req <= reload_start || command_start;
    end

    if (reload_start || command_start) begin
      cmd_bits <= reload_start ? RELOAD_BITS : {1'b0, reg_wdata[2:0]};
    end

    reload_pending <= !sample_up || (reload_pending && !(cmd_req && cmd_ack && cmd_bits[3]));
    restore        <= (!running || restore) && command_busy;
  end

  // Run the status handshake
  always_ff @(posedge clk) begin
    if (!sample_up) begin
      status_req <= 1'b0;
    end else if (status_req) begin
      status_req <= !status_ack;
    end else begin
      status_req <= status_start;
    end
  end

  // Hold the shadow registers
  // They have no asynchronous reset. A register domain reset returns them to
  // their defaults only once no handshake is in progress.
  logic        clear_shadows;
  logic [8:0]  control_q;
  logic [15:0] record_q;
  source_cfg_t source_wdata;

  assign clear_shadows = (!running || restore) && !command_busy;

  reg_shadow #(.WIDTH(9), .DEFAULT('0)) u_control (
    .clk       (clk),
    .test_mode (test_mode),
    .clear     (clear_shadows),
    .write     (shadow_write && reg_addr == ADDR_CONTROL),
    .wdata     ({reg_wdata[12:8], reg_wdata[5:4], reg_wdata[1:0]}),
    .q         (control_q)
  );

  assign shadow_decimation = control_q[8:4];
  assign shadow_format     = control_q[3:2];
  assign shadow_chan_mode  = control_q[1:0];

  reg_shadow #(.WIDTH(4), .DEFAULT('0)) u_segments (
    .clk       (clk),
    .test_mode (test_mode),
    .clear     (clear_shadows),
    .write     (shadow_write && reg_addr == ADDR_SEGMENTS),
    .wdata     (reg_wdata[3:0]),
    .q         (shadow_seg_log2)
  );

  reg_shadow #(.WIDTH(16), .DEFAULT({8'd127, 8'd128})) u_record (
    .clk       (clk),
    .test_mode (test_mode),
    .clear     (clear_shadows),
    .write     (shadow_write && reg_addr == ADDR_RECORD),
    .wdata     ({reg_wdata[23:16], reg_wdata[7:0]}),
    .q         (record_q)
  );

  assign shadow_posttrigger = record_q[15:8];
  assign shadow_pretrigger  = record_q[7:0];

  assign source_wdata.a_channel   = reg_wdata[1:0];
  assign source_wdata.a_unit      = reg_wdata[6:4];
  assign source_wdata.b_channel   = reg_wdata[9:8];
  assign source_wdata.b_unit      = reg_wdata[14:12];
  assign source_wdata.sequence_en = reg_wdata[16];

  reg_shadow #(.WIDTH($bits(source_cfg_t)), .DEFAULT('0)) u_source (
    .clk       (clk),
    .test_mode (test_mode),
    .clear     (clear_shadows),
    .write     (shadow_write && reg_addr == ADDR_SOURCE),
    .wdata     (source_wdata),
    .q         (shadow_source)
  );

  for (genvar c = 0; c < 4; c++) begin : g_channel
    for (genvar u = 0; u < TRIGGER_UNITS; u++) begin : g_unit
      logic        selected;
      logic [15:0] levels_q;
      logic [3:0]  trigger_q;
      logic [31:0] width_q;

      assign selected = shadow_write && is_unit && unit_channel == 2'(c) && unit_index == 3'(u);

      reg_shadow #(.WIDTH(16), .DEFAULT(16'h9070)) u_levels (
        .clk       (clk),
        .test_mode (test_mode),
        .clear     (clear_shadows),
        .write     (selected && unit_field == 2'd0),
        .wdata     (reg_wdata[15:0]),
        .q         (levels_q)
      );

      reg_shadow #(.WIDTH(4), .DEFAULT('0)) u_trigger (
        .clk       (clk),
        .test_mode (test_mode),
        .clear     (clear_shadows),
        .write     (selected && unit_field == 2'd1),
        .wdata     ({reg_wdata[4], reg_wdata[2:0]}),
        .q         (trigger_q)
      );

      reg_shadow #(.WIDTH(32), .DEFAULT('0)) u_width (
        .clk       (clk),
        .test_mode (test_mode),
        .clear     (clear_shadows),
        .write     (selected && unit_field == 2'd2),
        .wdata     (reg_wdata),
        .q         (width_q)
      );

      assign shadow_unit_cfg[c][u] = '{
        upper:    levels_q[15:8],
        lower:    levels_q[7:0],
        kind:     trigger_q[2:0],
        polarity: trigger_q[3],
        width_a:  width_q[15:0],
        width_b:  width_q[31:16]
      };
    end
  end

  // Select the read data
  unit_cfg_t read_unit;

  always_comb begin
    read_unit = '0;
    for (int c = 0; c < 4; c++) begin
      for (int u = 0; u < TRIGGER_UNITS; u++) begin
        if (unit_channel == 2'(c) && unit_index == 3'(u)) begin
          read_unit = shadow_unit_cfg[c][u];
        end
      end
    end
  end

  always_comb begin
    read_data = '0;
    case (reg_addr)
      ADDR_ID:        read_data = ID_VALUE;
      ADDR_CONTROL:   read_data = {19'd0, shadow_decimation, 2'd0, shadow_format, 2'd0, shadow_chan_mode};
      ADDR_SEGMENTS:  read_data = {28'd0, shadow_seg_log2};
      ADDR_RECORD:    read_data = {8'd0, shadow_posttrigger, 8'd0, shadow_pretrigger};
      ADDR_SOURCE:    read_data = {15'd0, shadow_source.sequence_en,
                                   1'b0, shadow_source.b_unit, 2'd0, shadow_source.b_channel,
                                   1'b0, shadow_source.a_unit, 2'd0, shadow_source.a_channel};
      ADDR_RESULT:    read_data = result;
      ADDR_STATUS:    read_data = {15'd0, !sample_up_seen, 2'd0, status_copy[10:5],
                                   2'd0, status_copy[42], status_copy[4:0]};
      ADDR_EFFECTIVE: read_data = {3'd0, status_copy[35:31], 4'd0, status_copy[30:27],
                                   status_copy[26:19], status_copy[18:11]};
      ADDR_CLAMPS:    read_data = {26'd0, status_copy[41:36]};
      default:        read_data = '0;
    endcase
    if (is_unit) begin
      case (unit_field)
        2'd0:    read_data = {16'd0, read_unit.upper, read_unit.lower};
        2'd1:    read_data = {27'd0, read_unit.polarity, 1'b0, read_unit.kind};
        default: read_data = {read_unit.width_b, read_unit.width_a};
      endcase
    end
  end

  // Serve the register port
  port_state_t port_next;
  logic        ack_next;
  logic [31:0] rdata_next;
  logic [31:0] result_next;

  always_comb begin
    port_next   = port_state;
    ack_next    = 1'b0;
    rdata_next  = reg_rdata;
    result_next = result;

    case (port_state)
      PORT_IDLE: begin
        if (access) begin
          if (!reg_write) begin
            if (!(is_shadow && restore) && !(is_status && !status_known)) begin
              ack_next   = 1'b1;
              rdata_next = read_data;
            end
          end else if (is_command) begin
            if (!sample_up) begin
              result_next = RESULT_IN_RESET;
              ack_next    = 1'b1;
            end else if (command_start) begin
              port_next = PORT_COMMAND;
            end
          end else if (is_shadow) begin
            ack_next = shadow_write;
          end else begin
            ack_next = 1'b1;
          end
        end
      end

      PORT_COMMAND: begin
        if (!sample_up) begin
          result_next = RESULT_IN_RESET;
          ack_next    = 1'b1;
          port_next   = PORT_IDLE;
        end else if (cmd_req && cmd_ack) begin
          result_next = {21'd0, cmd_result[5:3], 5'd0, cmd_result[2:0]};
        end else if (!cmd_req && !cmd_ack) begin
          port_next = PORT_STATUS_START;
        end
      end

      // Hold the ack until a status round started after the command has
      // landed, so STATUS, EFFECTIVE and CLAMPS read after it show its effect
      PORT_STATUS_START: begin
        if (!sample_up) begin
          ack_next  = 1'b1;
          port_next = PORT_IDLE;
        end else if (status_start) begin
          port_next = PORT_STATUS_END;
        end
      end

      PORT_STATUS_END: begin
        if (!sample_up || status_capture) begin
          ack_next  = 1'b1;
          port_next = PORT_IDLE;
        end
      end

      default: port_next = PORT_IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state   <= PORT_IDLE;
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
      result       <= '0;
      status_copy  <= SNAPSHOT_IN_RESET;
      status_known <= 1'b0;
    end else begin
      port_state <= port_next;
      reg_ack    <= ack_next;
      reg_rdata  <= rdata_next;
      result     <= result_next;

      // Drop the old snapshot while the sample domain is in reset
      if (!sample_up || status_capture) begin
        status_copy  <= sample_up ? status_snapshot : SNAPSHOT_IN_RESET;
        status_known <= 1'b1;
      end
    end
  end

endmodule
