// Readout reorder buffer

module rd_reorder (
  input  logic              clk_sample,
  input  logic              readout_clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Layout of the record, taken at the readout start
  input  logic              configure,
  input  logic [1:0]        chan_mode,
  input  logic [1:0]        format,
  input  logic [4:0]        slice_ratio,

  // Words of the four slices at one address, with capture high whenever load can be
  input  logic              capture,
  input  logic              load,
  input  logic [3:0][127:0] slice_data,

  // Beat in time order
  input  logic [1:0]        beat,
  output logic [127:0]      beat_data
);

  localparam logic [1:0] GATHER_SLICE    = 2'd0;
  localparam logic [1:0] GATHER_QUARTERS = 2'd1;
  localparam logic [1:0] GATHER_CHANNEL  = 2'd2;
  localparam logic [1:0] GATHER_CHUNK    = 2'd3;

  localparam logic [2:0] INTERLEAVE_NONE        = 3'd0;
  localparam logic [2:0] INTERLEAVE_QUARTERS_16 = 3'd1;
  localparam logic [2:0] INTERLEAVE_QUARTERS_8  = 3'd2;
  localparam logic [2:0] INTERLEAVE_HALVES_32   = 3'd3;
  localparam logic [2:0] INTERLEAVE_HALVES_16   = 3'd4;
  localparam logic [2:0] INTERLEAVE_HALVES_8    = 3'd5;

  logic [2:0]        chunk_log2;
  logic [1:0]        gather_next;
  logic [2:0]        interleave_next;
  logic [1:0]        gather;
  logic [2:0]        interleave;
  logic [3:0][127:0] buffer;
  logic [127:0]      gathered;
  logic [1:0]        half_slice;
  logic              half_index;

  // Find the bits that one slice stores per clock
  always_comb begin
    if (format == 2'd0) begin
      chunk_log2 = (slice_ratio >= 5'd4) ? 3'd3 : 3'(5'd7 - slice_ratio);
    end else if (slice_ratio == 5'd0) begin
      chunk_log2 = 3'd7;
    end else begin
      chunk_log2 = (slice_ratio >= 5'd4) ? 3'd4 : 3'(5'd8 - slice_ratio);
    end
  end

  // Choose the permutation for the channel mode and chunk width
  always_comb begin
    gather_next     = GATHER_SLICE;
    interleave_next = INTERLEAVE_NONE;
    if (chan_mode == 2'd0) begin
      case (chunk_log2)
        3'd6: gather_next = GATHER_CHUNK;
        3'd5: gather_next = GATHER_QUARTERS;
        3'd4: begin
          gather_next     = GATHER_QUARTERS;
          interleave_next = INTERLEAVE_QUARTERS_16;
        end
        3'd3: begin
          gather_next     = GATHER_QUARTERS;
          interleave_next = INTERLEAVE_QUARTERS_8;
        end
        default: gather_next = GATHER_SLICE;
      endcase
    end else if (chan_mode == 2'd1) begin
      case (chunk_log2)
        3'd6: gather_next = GATHER_CHANNEL;
        3'd5: begin
          gather_next     = GATHER_CHANNEL;
          interleave_next = INTERLEAVE_HALVES_32;
        end
        3'd4: begin
          gather_next     = GATHER_CHANNEL;
          interleave_next = INTERLEAVE_HALVES_16;
        end
        3'd3: begin
          gather_next     = GATHER_CHANNEL;
          interleave_next = INTERLEAVE_HALVES_8;
        end
        default: gather_next = GATHER_SLICE;
      endcase
    end
  end

  always_ff @(posedge readout_clk or negedge rst_n) begin
    if (!rst_n) begin
      gather     <= GATHER_SLICE;
      interleave <= INTERLEAVE_NONE;
    end else if (configure) begin
      gather     <= gather_next;
      interleave <= interleave_next;
    end
  end

  // Hold the 512 bits read at one address. The slice drives rdo_data from a register, so this
  // capture is an ordinary one-cycle path and may sit behind a gate.
  logic buffer_clk;

  clock_gate u_buffer_gate (
    .clk         (clk_sample),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (load) begin
      buffer <= slice_data;
    end
  end

  // Pick the slice pair and the half for two-slice beats
  always_comb begin
    if (gather == GATHER_CHANNEL) begin
      half_slice = {beat[1], 1'b0};
      half_index = beat[0];
    end else begin
      half_slice = {beat[0], 1'b0};
      half_index = beat[1];
    end
  end

  // Gather the 128 bits of this beat
  always_comb begin
    case (gather)
      GATHER_QUARTERS: begin
        for (int s = 0; s < 4; s++) begin
          gathered[32*s +: 32] = buffer[s][32*beat +: 32];
        end
      end
      GATHER_CHANNEL, GATHER_CHUNK: begin
        gathered[63:0]   = buffer[half_slice][64*half_index +: 64];
        gathered[127:64] = buffer[half_slice + 2'd1][64*half_index +: 64];
      end
      default: begin
        gathered = buffer[beat];
      end
    endcase
  end

  // Interleave the gathered chunks in time order
  always_comb begin
    case (interleave)
      INTERLEAVE_QUARTERS_16: begin
        for (int c = 0; c < 8; c++) begin
          beat_data[16*c +: 16] = gathered[32*(c%4) + 16*(c/4) +: 16];
        end
      end
      INTERLEAVE_QUARTERS_8: begin
        for (int c = 0; c < 16; c++) begin
          beat_data[8*c +: 8] = gathered[32*(c%4) + 8*(c/4) +: 8];
        end
      end
      INTERLEAVE_HALVES_32: begin
        for (int c = 0; c < 4; c++) begin
          beat_data[32*c +: 32] = gathered[64*(c%2) + 32*(c/2) +: 32];
        end
      end
      INTERLEAVE_HALVES_16: begin
        for (int c = 0; c < 8; c++) begin
          beat_data[16*c +: 16] = gathered[64*(c%2) + 16*(c/2) +: 16];
        end
      end
      INTERLEAVE_HALVES_8: begin
        for (int c = 0; c < 16; c++) begin
          beat_data[8*c +: 8] = gathered[64*(c%2) + 8*(c/2) +: 8];
        end
      end
      default: begin
        beat_data = gathered;
      end
    endcase
  end

endmodule
