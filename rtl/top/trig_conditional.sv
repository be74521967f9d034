// Conditional hits of one lane

module trig_conditional import acq_pkg::*; (
  input  logic [2:0] kind,
  input  logic polarity,
  input  logic [15:0] width_a,
  input  logic [15:0] width_b,
  input  logic [15:0] hits,
  input  logic first_valid,
  input  logic [3:0] first_pos,
  input  logic first_value,
  input  logic second_valid,
  input  logic [3:0] second_pos,
  input  logic entry_state,
  input  logic [15:0] entry_run,
  output logic [15:0] full_hits
);

  logic change_first;
  logic edge_first;
  logic long_valid;
  logic [3:0] long_pos;
  logic [16:0] limit_a;
  logic [16:0] limit_b;
  logic long_below_a;
  logic long_above_b;
  logic long_width_ok;
  logic long_hit;
  logic short_valid;
  logic [3:0] short_width;
  logic short_below_a;
  logic short_above_b;
  logic short_width_ok;
  logic short_hit;
  logic hit_first;
  logic hit_second;

  // Compare run + step with a limit: 10 above, 01 below, 00 equal.
  // The upper bits are compared for both values of the low carry, which keeps the add off the path.
  function automatic logic [1:0] compare_width(input logic [15:0] run, input logic [3:0] step, input logic [16:0] limit);
    logic [4:0] low;
    logic [12:0] high;
    logic [12:0] limit_high;
    logic high_below;
    logic high_equal;
    logic high_above;
    low        = {1'b0, run[3:0]} + {1'b0, step};
    high       = {1'b0, run[15:4]};
    limit_high = limit[16:4];
    if (low[4]) begin
      high_below = limit_high != '0 && high < limit_high - 13'd1;
      high_equal = high == limit_high - 13'd1;
      high_above = high >= limit_high;
    end else begin
      high_below = high < limit_high;
      high_equal = high == limit_high;
      high_above = high > limit_high;
    end
    if (high_above || (high_equal && low[3:0] > limit[3:0])) begin
      return 2'b10;
    end else if (high_below || (high_equal && low[3:0] < limit[3:0])) begin
      return 2'b01;
    end
    return 2'b00;
  endfunction

  // Check for a change at the first level
  assign change_first = first_valid && entry_state != first_value;

  // Judge the edge at the first level
  always_comb begin
    case (kind)
      TYPE_RISING: edge_first = change_first && first_value;
      TYPE_FALLING: edge_first = change_first && !first_value;
      TYPE_EDGE: edge_first = change_first;
      default: edge_first = 1'b0;
    endcase
  end

  // The run that enters the word ends at the first change, or at the second where the first is none
  assign long_valid = change_first || second_valid;
  assign long_pos   = change_first ? first_pos : second_pos;

  // Compare the unsaturated width, so a width_b of 65535 also takes the saturated widths
  assign limit_a = {1'b0, width_a};
  assign limit_b = {&width_b, width_b};

  assign long_below_a = compare_width(entry_run, long_pos, limit_a) == 2'b01;
  assign long_above_b = compare_width(entry_run, long_pos, limit_b) == 2'b10;

  // A run that starts at the first change and ends at the second is shorter than a word
  assign short_valid = change_first && second_valid;
  assign short_width = second_pos - first_pos;

  assign short_below_a = width_a[15:4] != '0 || short_width < width_a[3:0];
  assign short_above_b = width_b[15:4] == '0 && short_width > width_b[3:0];

  // Test the widths against the type
  always_comb begin
    case (kind)
      TYPE_GLITCH: begin
        long_width_ok  = long_below_a;
        short_width_ok = short_below_a;
      end
      TYPE_WIDTH: begin
        long_width_ok  = !long_below_a && !long_above_b;
        short_width_ok = !short_below_a && !short_above_b;
      end
      default: begin
        long_width_ok  = 1'b0;
        short_width_ok = 1'b0;
      end
    endcase
  end

  // Keep pulses of the configured value
  assign long_hit  = long_width_ok && long_valid && entry_state == !polarity;
  assign short_hit = short_width_ok && short_valid && first_value == !polarity;

  // Mark the first and second changes that hit
  assign hit_first  = edge_first || (long_hit && change_first);
  assign hit_second = short_hit || (long_hit && !change_first);

  // Add them to the hits the slice decided
  always_comb begin
    full_hits = hits;
    if (hit_first) begin
      full_hits[first_pos] = 1'b1;
    end
    if (hit_second) begin
      full_hits[second_pos] = 1'b1;
    end
  end

endmodule
