// Readout engine

module readout_engine (
  input  logic              clk_sample,
  input  logic              rst_n,
  input  logic              scan_en,

  // Active configuration
  input  logic [1:0]        chan_mode,
  input  logic [1:0]        format,
  input  logic [4:0]        decimation,
  input  logic [4:0]        slice_ratio,
  input  logic [3:0]        seg_log2,
  input  logic [7:0]        pretrigger,
  input  logic [7:0]        posttrigger,

  // Sequencer
  input  logic              run,
  input  logic              start,
  output logic              done,

  // Segment table lookup
  output logic              table_read,
  output logic [4:0]        table_index,
  input  logic              table_valid,
  input  logic [31:0]       table_entry,
  input  logic [31:0]       table_timestamp,

  // Slice readout ports, one register per slice
  output logic [3:0]        rdo_read,
  output logic [3:0][7:0]   rdo_addr,
  input  logic [3:0][127:0] rdo_data,

  // Stream port
  output logic [127:0]      rd_data,
  output logic              rd_valid,
  output logic              rd_last,
  input  logic              rd_ready
);

  // Cycles from rdo_read to rdo_data at the slice pins
  localparam int READ_LATENCY = 4;

  // Size the output queue so that a second read can go out while the buffer still holds
  // READ_LATENCY - 2 beats, which keeps the stream at one beat per clock
  localparam int QUEUE_DEPTH = READ_LATENCY - 1;
  localparam int FREE_WIDTH  = $clog2(QUEUE_DEPTH + 1);

  localparam logic [1:0] ISSUE_IDLE    = 2'd0;
  localparam logic [1:0] ISSUE_WAIT    = 2'd1;
  localparam logic [1:0] ISSUE_READ    = 2'd2;

  localparam logic [1:0] TABLE_EMPTY   = 2'd0;
  localparam logic [1:0] TABLE_PENDING = 2'd1;
  localparam logic [1:0] TABLE_HELD    = 2'd2;

  // Record layout
  logic [7:0]   offset_mask;
  logic [7:0]   segment_step;
  logic [8:0]   record_words;
  logic [4:0]   last_segment;

  // Segment table side
  logic [1:0]   table_state;
  logic [4:0]   table_segment;
  logic [4:0]   fetch_segment;
  logic         fetch_active;

  // Read issue side
  logic [1:0]   issue_state;
  logic [1:0]   issue_next;
  logic         record_begin;
  logic [4:0]   issue_segment;
  logic [7:0]   base;
  logic [7:0]   offset;
  logic [8:0]   words_left;
  logic         issue;
  logic         issue_last;
  logic         issue_final;
  logic         read_active;
  logic         read_last;
  logic         read_final;
  logic [1:0]   inflight;
  logic [3:0]   needed;
  logic         guaranteed;

  // Slice data arrival
  logic [READ_LATENCY-2:0] arrive;
  logic [READ_LATENCY-2:0] arrive_last;
  logic [READ_LATENCY-2:0] arrive_final;
  logic         pins_full;
  logic         pins_last;
  logic         pins_final;

  // Reorder buffer side
  logic         next_is_header;
  logic [2:0]   rob_count;
  logic [1:0]   rob_beat;
  logic         rob_is_header;
  logic         rob_last;
  logic         rob_final;
  logic         rob_free;
  logic         rob_pop;
  logic         load_header;
  logic         load_word;
  logic [127:0] beat_data;
  logic [127:0] header;
  logic [127:0] push_data;
  logic [FREE_WIDTH-1:0] free;

  // Stop the readout's clock outside READOUT
  logic readout_clk;

  clock_gate u_clock_gate (
    .clk         (clk_sample),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  // Derive the segment and record sizes
  assign offset_mask   = 8'hFF >> seg_log2;
  assign segment_step  = 8'(9'h100 >> seg_log2);
  assign record_words  = {1'b0, pretrigger} + {1'b0, posttrigger} + 9'd1;
  assign last_segment  = 5'((6'd1 << seg_log2) - 6'd1);

  // Fetch each segment's table entry once its header slot is free
  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_state   <= TABLE_EMPTY;
      table_segment <= 5'd0;
      fetch_segment <= 5'd0;
      fetch_active  <= 1'b0;
      table_read    <= 1'b0;
    end else begin
      table_read <= 1'b0;
      if (start) begin
        fetch_segment <= 5'd0;
        fetch_active  <= 1'b1;
      end else if (fetch_active & (table_state == TABLE_EMPTY)) begin
        table_read    <= 1'b1;
        table_state   <= TABLE_PENDING;
        table_segment <= fetch_segment;
        fetch_segment <= fetch_segment + 5'd1;
        fetch_active  <= (fetch_segment != last_segment);
      end else if ((table_state == TABLE_PENDING) & table_valid) begin
        table_state <= TABLE_HELD;
      end else if (rob_pop & rob_is_header) begin
        table_state <= TABLE_EMPTY;
      end
    end
  end

  assign table_index = table_segment;

  // Allow a second read only if the first one is sure to be in the buffer before
  // the second one's data replaces it at the slice pins
  assign needed     = {1'b0, rob_count} + {3'd0, next_is_header};
  assign guaranteed = (needed <= 4'(free)) & (~next_is_header | (table_state == TABLE_HELD));
  assign issue      = (issue_state == ISSUE_READ) & ~read_active
                    & ((inflight == 2'd0) | ((inflight == 2'd1) & guaranteed));
  assign issue_last  = (words_left == 9'd1);
  assign issue_final = issue_last & (issue_segment == last_segment);

  // Begin a record once its segment's table entry is held
  assign record_begin = (issue_state == ISSUE_WAIT) & (table_state == TABLE_HELD)
                      & (table_segment == issue_segment);

  // Walk the record addresses of each segment
  always_comb begin
    issue_next = issue_state;
    if (start) begin
      issue_next = ISSUE_WAIT;
    end else if (record_begin) begin
      issue_next = ISSUE_READ;
    end else if (issue & issue_final) begin
      issue_next = ISSUE_IDLE;
    end else if (issue & issue_last) begin
      issue_next = ISSUE_WAIT;
    end
  end

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_state   <= ISSUE_IDLE;
      issue_segment <= 5'd0;
      base          <= 8'd0;
      offset        <= 8'd0;
      words_left    <= 9'd0;
    end else begin
      issue_state <= issue_next;

      if (start) begin
        issue_segment <= 5'd0;
        base          <= 8'd0;
      end else if (issue & issue_last & ~issue_final) begin
        issue_segment <= issue_segment + 5'd1;
        base          <= base + segment_step;
      end

      if (~start & (record_begin | issue)) begin
        offset     <= (record_begin ? table_entry[7:0] - pretrigger : offset + 8'd1) & offset_mask;
        words_left <= record_begin ? record_words : words_left - 9'd1;
      end
    end
  end

  // Read all four slices at one address
  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdo_read    <= '0;
      rdo_addr    <= '0;
      read_active <= 1'b0;
      read_last   <= 1'b0;
      read_final  <= 1'b0;
    end else begin
      rdo_read    <= {4{issue}};
      read_active <= issue;
      if (issue) begin
        rdo_addr   <= {4{base | offset}};
        read_last  <= issue_last;
        read_final <= issue_final;
      end
    end
  end

  // Follow each read to its data at the slice pins
  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive       <= '0;
      arrive_last  <= '0;
      arrive_final <= '0;
      pins_full    <= 1'b0;
      pins_last    <= 1'b0;
      pins_final   <= 1'b0;
    end else begin
      arrive       <= (READ_LATENCY-1)'({arrive, read_active});
      arrive_last  <= (READ_LATENCY-1)'({arrive_last, read_last});
      arrive_final <= (READ_LATENCY-1)'({arrive_final, read_final});
      if (arrive[READ_LATENCY-2]) begin
        pins_full  <= 1'b1;
        pins_last  <= arrive_last[READ_LATENCY-2];
        pins_final <= arrive_final[READ_LATENCY-2];
      end else if (load_word) begin
        pins_full <= 1'b0;
      end
    end
  end

  // Count reads not yet in the buffer
  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      inflight <= 2'd0;
    end else begin
      inflight <= inflight + 2'(issue) - 2'(load_word);
    end
  end

  // Fill the buffer with the header, then the words, in stream order. The header
  // waits for the first word of its segment so that no gap follows it.
  assign rob_pop     = (rob_count != 3'd0) & (free != '0);
  assign rob_free    = (rob_count == 3'd0) | ((rob_count == 3'd1) & rob_pop);
  assign load_header = rob_free & next_is_header & (table_state == TABLE_HELD)
                     & (pins_full | arrive[READ_LATENCY-2]);
  assign load_word   = rob_free & ~next_is_header & pins_full;

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_is_header <= 1'b0;
      rob_count      <= 3'd0;
      rob_beat       <= 2'd0;
      rob_is_header  <= 1'b0;
      rob_last       <= 1'b0;
      rob_final      <= 1'b0;
    end else begin
      if (start) begin
        next_is_header <= 1'b1;
      end else if (load_header | load_word) begin
        next_is_header <= load_word & pins_last & ~pins_final;
      end

      if (load_header | load_word) begin
        rob_is_header <= load_header;
      end

      if (load_header) begin
        rob_count <= 3'd1;
        rob_beat  <= 2'd0;
      end else if (load_word) begin
        rob_count <= 3'd4;
        rob_beat  <= 2'd0;
        rob_last  <= pins_last;
        rob_final <= pins_final;
      end else if (rob_pop) begin
        rob_count <= rob_count - 3'd1;
        rob_beat  <= rob_beat + 2'd1;
      end
    end
  end

  rd_reorder u_reorder (
    .clk_sample (clk_sample),
    .readout_clk(readout_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .configure  (start),
    .chan_mode  (chan_mode),
    .format     (format),
    .slice_ratio(slice_ratio),
    .capture    (pins_full),
    .load       (load_word),
    .slice_data (rdo_data),
    .beat       (rob_beat),
    .beat_data  (beat_data)
  );

  // Assemble the segment header
  always_comb begin
    header           = '0;
    header[7:0]      = pretrigger;
    header[15:8]     = pretrigger + posttrigger;
    header[23:16]    = {3'd0, table_segment};
    header[31:24]    = 8'hA5;
    header[63:32]    = table_entry;
    header[95:64]    = table_timestamp;
    header[97:96]    = chan_mode;
    header[101:100]  = format;
    header[108:104]  = decimation;
    header[115:112]  = seg_log2;
  end

  assign push_data = rob_is_header ? header : beat_data;

  rd_output #(
    .DEPTH     (QUEUE_DEPTH)
  ) u_output (
    .clk_sample (clk_sample),
    .readout_clk(readout_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .run        (run),
    .push       (rob_pop),
    .push_data  (push_data),
    .push_last  (rob_last & ~rob_is_header & (rob_beat == 2'd3)),
    .push_final (rob_final & ~rob_is_header & (rob_beat == 2'd3)),
    .free       (free),
    .rd_data    (rd_data),
    .rd_valid   (rd_valid),
    .rd_last    (rd_last),
    .rd_ready   (rd_ready),
    .done       (done)
  );

  // Never read a slice on two consecutive cycles
  /* verilator lint_off SYNCASYNCNET */
  for (genvar k = 0; k < 4; k++) begin : g_read_check
    assert property (@(posedge clk_sample) disable iff (!rst_n) !(rdo_read[k] & $past(rdo_read[k])));
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
