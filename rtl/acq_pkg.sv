// Shared types of polecat-acq

package acq_pkg;

  // Trigger units in each slice
  localparam int TRIGGER_UNITS = 5;

  // Channel modes
  localparam logic [1:0] MODE_ONE  = 2'd0;
  localparam logic [1:0] MODE_TWO  = 2'd1;
  localparam logic [1:0] MODE_FOUR = 2'd2;

  // Storage formats
  localparam logic [1:0] FORMAT_SAMPLE = 2'd0;
  localparam logic [1:0] FORMAT_HIRES  = 2'd1;
  localparam logic [1:0] FORMAT_PEAK   = 2'd2;

  // Trigger unit types
  localparam logic [2:0] TYPE_OFF     = 3'd0;
  localparam logic [2:0] TYPE_RISING  = 3'd1;
  localparam logic [2:0] TYPE_FALLING = 3'd2;
  localparam logic [2:0] TYPE_EDGE    = 3'd3;
  localparam logic [2:0] TYPE_GLITCH  = 3'd4;
  localparam logic [2:0] TYPE_WIDTH   = 3'd5;

  // Minimum posttrigger words, set by the trigger pipeline
  localparam int RING_LAG = 6;

  typedef struct packed {
    logic [7:0]  upper;
    logic [7:0]  lower;
    logic [2:0]  kind;
    logic        polarity;
    logic [15:0] width_a;
    logic [15:0] width_b;
  } unit_cfg_t;

  typedef struct packed {
    logic [1:0] a_channel;
    logic [2:0] a_unit;
    logic [1:0] b_channel;
    logic [2:0] b_unit;
    logic       sequence_en;
  } source_cfg_t;

endpackage
